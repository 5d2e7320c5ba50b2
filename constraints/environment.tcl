# ---------------------------------------------------------------------------
# environment.tcl : uncertainty and on-chip variation
# ---------------------------------------------------------------------------
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  0.05               [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Clock drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X \
    [get_ports {clk_a clk_b dec_clk reg_clk scan_clk}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
