# ---------------------------------------------------------------------------
# eco.tcl : timing repair on the routed block in one mode
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
    -clock $signal_layer_bottom-$signal_layer_top

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min

# The fill makes way for the repair and is laid again after it.
remove_fillers
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -extract_args [list -ext_model_file $rules]
filler_placement $fill_cells
global_connect
detailed_route -output_drc $stage_dir/eco_${mode}_drc.rpt -verbose 1

set faults 0
if {[catch {check_placement -verbose} message]} {
    puts "Error: placement: $message"
    incr faults
}
incr faults [check_supplies_connected [list $power_net $ground_net]]
incr faults [check_constrained]
stop_on_faults "eco in $mode" $faults

extract_parasitics -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $stage_dir/eco_$mode.odb
