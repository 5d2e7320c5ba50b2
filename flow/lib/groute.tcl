# ---------------------------------------------------------------------------
# groute.tcl : global route, repair on routed estimates, antennas
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(MAIN_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $dont_use
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top \
    -clock $signal_layer_bottom-$signal_layer_top
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------------------
# Global route and repair
# ---------------------------------------------------------------------------
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_connect

# ---------------------------------------------------------------------------
# Checks and results
# ---------------------------------------------------------------------------
set faults 0
if {[catch {check_placement -verbose} message]} {
    puts "Error: placement: $message"
    incr faults
}
incr faults [check_supplies_connected [list $power_net $ground_net]]
incr faults [check_constrained]
stop_on_faults groute $faults

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $stage_dir/groute.odb
