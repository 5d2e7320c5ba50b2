# ---------------------------------------------------------------------------
# cdc.sdc : clock domain crossings
# ---------------------------------------------------------------------------
# Every crossing here ends in a synchronizer or is held stable by a
# synchronized handshake. Each gets a bound under the faster period, which
# keeps the bits of a Gray pointer within one capture cycle, and no hold check.
set crossing_bound 8.0

# Register request, with address and data held while it is high
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Register request is synchronized, so hold is not checked
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Acknowledge, held read data and interrupt level
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Acknowledge and interrupt are synchronized, so hold is not checked
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Gray write pointer and in-reset status into the decoder side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dec_clk]
# Write pointer and status are synchronized, so hold is not checked
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dec_clk]

# Gray read pointer and in-reset status into the core side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks dec_clk] -to [get_clocks core_clk]
# Read pointer and status are synchronized, so hold is not checked
set_false_path -hold -from [get_clocks dec_clk] -to [get_clocks core_clk]

# Plan select into the synchronizer of branch A
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk_a]
# Plan select is synchronized in clk_a, so hold is not checked
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk_a]

# Plan select into the synchronizer of branch B
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk_b]
# Plan select is synchronized in clk_b, so hold is not checked
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk_b]

# Branch status into the register port synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks reg_clk]
# Branch A status is synchronized in reg_clk, so hold is not checked
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks reg_clk]

# Branch status into the register port synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks reg_clk]
# Branch B status is synchronized in reg_clk, so hold is not checked
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks reg_clk]
