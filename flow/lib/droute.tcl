# ---------------------------------------------------------------------------
# droute.tcl : fill cells and detailed route
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(MAIN_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Plain fill cells only: decap cells break the Metal1 spacing rule next to
# some neighbours, and fill placed ahead of the route stays clean.
filler_placement $fill_cells
global_connect

detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
set antennas [check_antennas]

# ---------------------------------------------------------------------------
# Checks and results
# ---------------------------------------------------------------------------
set faults 0
if {[catch {check_placement -verbose} message]} {
    puts "Error: placement: $message"
    incr faults
}
incr faults [check_supplies_connected [list $power_net $ground_net]]
stop_on_faults droute $faults

write_db $stage_dir/route.odb
write_def $stage_dir/route.def
