# ---------------------------------------------------------------------------
# place.tcl : global placement, repair and legal placement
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
# Port buffers
# ---------------------------------------------------------------------------
# Every switching port gets a buffer. buffer_ports passes over inputs that
# are under case analysis in some mode, so those get theirs by hand.
# Clock inputs of other modes are left to the clock tree stage.
foreach port $clock_only_inputs {
    set_dont_touch [get_nets -of_objects [get_ports $port]]
}
buffer_ports -inputs -outputs
foreach pattern $static_inputs {
    foreach port [get_ports $pattern] {
        set name [regsub -all {[^A-Za-z0-9_]+} [get_full_name $port] _]
        set net [get_nets -of_objects $port]
        insert_buffer -buffer_cell $port_buffer -net $net \
            -buffer_name input_$name -net_name ${name}_buffered
    }
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Unit regions of the floorplan steer a first placement by wire length alone.
# The placer takes a region as a fence, and the buffers that timing-driven
# placement adds belong to no region, so the regions go before the timing-
# driven pass. That pass starts from the units' places with a low density
# weight, so that wire length first pulls cells over the region borders. At
# the usual weight the borders stay, for about 10% more wire and three times
# the route overflow.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set row_area  0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set band_utilization [expr {$cell_area / $row_area}]
set place_density    [expr {$band_utilization + $place_density_margin}]
puts [format "Placement: band utilization %.1f%%, target density %.2f" \
    [expr {100 * $band_utilization}] $place_density]

set regions [$block getRegions]
if {[llength $regions] > 0} {
    global_placement -density $place_density
    foreach region $regions {
        foreach inst [$region getRegionInsts] {
            $region removeInst $inst
        }
        odb::dbRegion_destroy $region
    }
    global_placement -timing_driven -incremental -density $place_density \
        -init_density_penalty $region_release_penalty
} else {
    global_placement -timing_driven -density $place_density
}

# Scan chains by location, then a buffer tree on scan_en with the rest
source [file join [file dirname [info script]] scan.tcl]
scan_stitch $stage_dir/scan_chains.tsv

estimate_parasitics -placement
repair_design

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
incr faults [check_macros_legal]
incr faults [check_supplies_connected [list $power_net $ground_net]]
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net} message]} {
        puts "Error: grid of $net: $message"
        incr faults
    }
}
incr faults [check_constrained]
stop_on_faults place $faults

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

write_db      $stage_dir/place.odb
write_def     $stage_dir/place.def
write_verilog $stage_dir/$top.v
