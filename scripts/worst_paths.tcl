# ---------------------------------------------------------------------------
# worst_paths.tcl : worst paths and slack of one mode and corner
# ---------------------------------------------------------------------------
# The sign-off reports give no input pins, so a stage's wire delay hides in
# its cell delay. This report of the routed block, on the flow's own
# extraction, shows both.
set corner $::env(FLOW_CORNERS)
set mode   $::env(MODE)
source [file join [file dirname [info script]] .. flow lib common.tcl]

set sdc [expr {[info exists ::env(PATHS_SDC)] ? $::env(PATHS_SDC) : "constraints/$mode.sdc"}]

read_db   $::env(STAGE_INPUT)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc  $sdc
set_propagated_clock [all_clocks]

# Port loads set after the parasitics count only once these are read again
read_spef $::env(STAGE_SPEF)

set folder [file join $stage_dir $mode $corner]
file mkdir $folder
report_checks -path_delay max -group_path_count 1 -digits 4 \
    -fields {input_pin slew cap fanout} > [file join $folder setup.rpt]
report_checks -path_delay min -group_path_count 1 -digits 4 \
    -fields {input_pin slew cap fanout} > [file join $folder hold.rpt]

set channel [open [file join $folder summary.txt] w]
puts $channel [format "setup_wns %.4f\nsetup_tns %.4f\nhold_wns %.4f\nhold_tns %.4f" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
close $channel
