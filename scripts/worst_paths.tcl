# ---------------------------------------------------------------------------
# worst_paths.tcl : worst path of one mode and corner, with wire delays
# ---------------------------------------------------------------------------
# The sign-off reports give no input pins, so a stage's wire delay hides in
# its cell delay. This report of the routed block, on the flow's own
# extraction, shows both.
set corner $::env(FLOW_CORNERS)
set mode   $::env(MODE)
source [file join [file dirname [info script]] .. flow lib common.tcl]

read_db   $::env(STAGE_INPUT)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc  constraints/$mode.sdc
set_propagated_clock [all_clocks]

set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set delay [expr {$corner eq "slow" ? "max" : "min"}]
file mkdir [file join $stage_dir $mode $corner]
report_checks -path_delay $delay -group_path_count 1 -digits 4 \
    -fields {input_pin slew cap fanout} > [file join $stage_dir $mode $corner $check.rpt]
