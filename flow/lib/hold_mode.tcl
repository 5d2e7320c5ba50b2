# ---------------------------------------------------------------------------
# hold_mode.tcl : hold repair in a further mode after the tree
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use

# The mode's own clock structure, where the block has one
estimate_parasitics -placement
source [file join [file dirname [info script]] scan.tcl]
if {[file exists $block_dir/${mode}_clock.tcl]} {
    source $block_dir/${mode}_clock.tcl
    detailed_placement
    estimate_parasitics -placement
}

# Shift paths run from one register's output straight into the next one's
# scan input, across the tree's skew, so they need their own hold repair.
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect

set faults 0
if {[catch {check_placement -verbose} message]} {
    puts "Error: placement: $message"
    incr faults
}
incr faults [check_constrained]
stop_on_faults "hold in $mode" $faults

estimate_parasitics -placement
report_design_area
report_worst_slack -min
report_tns -min

write_db $stage_dir/hold_$mode.odb
