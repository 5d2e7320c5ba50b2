# ---------------------------------------------------------------------------
# cdc_shift.sdc : crossings between scan_clk and the plan references
# ---------------------------------------------------------------------------
# In shift the register port runs on scan_clk while the plan mux stays on the
# references, so its synchronized select and status cross between them.
set crossing_bound 8.0

# Plan select into the branch synchronizers
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {clk_a clk_b}]
# Plan select is synchronized in each branch, so hold is not checked
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_a clk_b}]

# Branch status into the register port synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {clk_a clk_b}] -to [get_clocks scan_clk]
# Branch status is synchronized, so hold is not checked
set_false_path -hold -from [get_clocks {clk_a clk_b}] -to [get_clocks scan_clk]
