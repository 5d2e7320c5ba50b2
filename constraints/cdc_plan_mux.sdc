# ---------------------------------------------------------------------------
# cdc_plan_mux.sdc : hand-over between the plan mux branches
# ---------------------------------------------------------------------------
# Each branch enable is synchronized in the other reference before that
# branch may start, so the two references are never timed together.
set crossing_bound 8.0

# Branch A enable into the branch B synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks clk_b]
# Branch A enable is synchronized in clk_b, so hold is not checked
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]

# Branch B enable into the branch A synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_a]
# Branch B enable is synchronized in clk_a, so hold is not checked
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]
