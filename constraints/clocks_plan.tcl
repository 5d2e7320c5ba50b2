# ---------------------------------------------------------------------------
# clocks_plan.tcl : plan references and the core clock
# ---------------------------------------------------------------------------
# $plan selects the live branch of the plan mux (a or b).

set plan_mux  u_clock_reset/u_plan_mux

# Plan references
create_clock -name clk_a -period 8.5106  [get_ports clk_a]
create_clock -name clk_b -period 10.6383 [get_ports clk_b]

# Core clock at the plan mux output
if {$plan eq "a"} {
    set live_clock  clk_a
    set dead_branch B
} else {
    set live_clock  clk_b
    set dead_branch A
}

# One clock at the OR of the gated branches, whatever the branch enables hold
create_generated_clock -name core_clk -combinational \
    -source [get_ports $live_clock] -master_clock $live_clock \
    [get_pins $plan_mux/u_or/X]

# The other plan's branch is gated off while this plan runs
set_case_analysis 0 [get_pins $plan_mux/u_or/$dead_branch]

# Test muxes pass the functional clocks outside shift
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is held low outside shift
set_case_analysis 0 [get_ports scan_en]
