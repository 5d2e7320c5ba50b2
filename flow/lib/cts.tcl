# ---------------------------------------------------------------------------
# cts.tcl : clock trees, then timing repair on propagated clocks
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

read_db $::env(STAGE_INPUT)
read_sdc $::env(MAIN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $dont_use
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------------------
# Trunk and trees
# ---------------------------------------------------------------------------
source $block_dir/clock.tcl

set cts_options [list -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
    -max_sink_slew $cts_max_sink_slew -max_skew $cts_max_skew -no_gate_clones]
if {$core_trunk} {
    clock_tree_synthesis -clk_nets $gated_tree_nets {*}$cts_options
    clock_tree_synthesis -clk_nets $root_tree_nets {*}$cts_options
} else {
    clock_tree_synthesis {*}$cts_options
}

foreach name [concat $trunk_cells $port_clock_cells $clock_column_cells] {
    set_dont_touch [get_cells $name]
}
detailed_placement
report_clock_skew

# ---------------------------------------------------------------------------
# Constraints again, now on the built tree
# ---------------------------------------------------------------------------
# Port budgets count from the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(MAIN_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
stop_on_faults cts $faults

estimate_parasitics -placement
report_clock_skew
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db      $stage_dir/cts.odb
write_def     $stage_dir/cts.def
write_verilog $stage_dir/$top.v
