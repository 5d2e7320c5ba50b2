# ---------------------------------------------------------------------------
# clocks_ports.tcl : decoder and register port clocks
# ---------------------------------------------------------------------------
create_clock -name dec_clk -period 10.0 [get_ports dec_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
