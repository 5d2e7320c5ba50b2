# ---------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins and power grid
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] macros.tcl]

# Physical views
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

read_verilog $::env(NETLIST)
link_design $top

# Scan flops go in ahead of the outline, so that their area sizes the core,
# and ahead of the grid.
source [file join [file dirname [info script]] scan.tcl]
scan_swap

read_sdc $::env(MAIN_SDC)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Core area = (cell area + macro area) / utilization, as a strip of
# aspect_ratio to one, snapped to whole sites and rows.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width  [expr {round($core_area / $core_height / $site_width) * $site_width}]

# The macro rows set a least width; a core widened to it keeps its height and
# runs below the utilization.
foreach row [list $north_row $south_row] {
    set least [expr {[row_width $row] + 2 * $row_edge_gap}]
    if {$core_width < $least} {
        puts [format "Outline: core widened from %.2f to %.2f um for the macro rows" $core_width $least]
        set core_width [expr {ceil($least / $site_width) * $site_width}]
    }
}
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um for %.0f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

if {[llength $frozen_core] == 2} {
    lassign $frozen_core core_width core_height
    puts [format "Outline: frozen core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
        [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

# Die corner at the origin, core inside the ring margin. The margins are
# rounded up to whole sites and rows, so that the rows start at the core edge.
set margin_x   [expr {ceil($core_margin / $site_width - 1e-6) * $site_width}]
set margin_y   [expr {ceil($core_margin / $row_height - 1e-6) * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y \
                    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ---------------------------------------------------------------------------
# Macros, pins and grid
# ---------------------------------------------------------------------------
source $block_dir/floorplan.tcl
source $block_dir/pdn.tcl

# ---------------------------------------------------------------------------
# Checks and results
# ---------------------------------------------------------------------------
set faults [check_macros_legal]
incr faults [check_supplies_connected [list $power_net $ground_net]]
foreach net [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "Error: grid of $net: $message"
        incr faults
    }
}
stop_on_faults floorplan $faults

report_design_area
write_db  $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
