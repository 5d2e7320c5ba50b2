# ---------------------------------------------------------------------------
# clocks_shift.tcl : scan shift clocks
# ---------------------------------------------------------------------------
# scan_clk reaches every clock root through the test muxes.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# The plan mux registers run on the references ahead of the test muxes.
create_clock -name clk_a -period 8.5106  [get_ports clk_a]
create_clock -name clk_b -period 10.6383 [get_ports clk_b]

# Test muxes select scan_clk in shift
set_case_analysis 1 [get_ports scan_mode]
# Every chain shifts
set_case_analysis 1 [get_ports scan_en]
# Resets are held off while the chains shift
set_case_analysis 1 [get_ports {rst_core_n rst_dec_n rst_reg_n}]
