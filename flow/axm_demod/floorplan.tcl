# ---------------------------------------------------------------------------
# floorplan.tcl : axm_demod macro rows and pin edges
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ---------------------------------------------------------------------------
# Macro rows
# ---------------------------------------------------------------------------
# Both rows run west to east with a channel between neighbouring macros. The
# north row hangs from the top core edge in R0, its pins facing down into the
# band; the south row stands on the bottom edge in MX, its pins facing up.
proc place_row {names edge} {
    global core_left core_bottom core_top macro_channel row_edge_gap pin_window
    global halo_side halo_pin_edge window_left window_right site_width
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set x     [expr {$core_left + $row_edge_gap}]
    set previous ""

    foreach name $names {
        if {[info exists pin_window($name)]} {
            set window_left($name)  $x
            set window_right($name) [expr {$x + $pin_window($name)}]
            set x $window_right($name)
            set previous window
            continue
        }

        if {$previous eq "macro"} {
            set x [expr {$x + $macro_channel}]
        }
        # Macros start on the site grid, so that no sliver of a site is left.
        set x [expr {$core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width}]
        set inst   [find_macro $name]
        set width  [microns [[$inst getMaster] getWidth]]
        set height [microns [[$inst getMaster] getHeight]]
        if {$edge eq "north"} {
            set y           [expr {$core_top - $height}]
            set orientation R0
            set halo        [list $halo_side $halo_pin_edge $halo_side 0]
        } else {
            set y           $core_bottom
            set orientation MX
            set halo        [list $halo_side 0 $halo_side $halo_pin_edge]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM

        lassign [lmap value $halo {expr {round($value * $dbu)}}] left bottom right top
        odb::dbBox_create $inst $left $bottom $right $top
        set box [$inst getBBox]
        odb::dbBlockage_create $block \
            [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
            [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]

        set x [expr {$x + $width}]
        set previous macro
    }
}

place_row $north_row north
place_row $south_row south

# No rows, and so no rails, under a macro or its keep-out
cut_rows -halo_width_x $halo_side -halo_width_y $halo_pin_edge

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Each interface keeps a fixed order, so the neighbours can mirror it: single
# signals first, then each bus from its top bit down.
proc ordered_pins {block patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                regexp {\[(\d+)\]$} $name -> bit
                if {![info exists bit]} {
                    set bit 0
                }
                lappend matched [list $name $bit]
                unset bit
            }
        }
        foreach entry [lsort -integer -decreasing -index 1 $matched] {
            lappend names [lindex $entry 0]
        }
    }
    return $names
}

set channelizer_pins [ordered_pins $block {ch_valid ch_sob ch_eob ch_carrier* ch_terminal* ch_data*}]
set decoder_pins     [ordered_pins $block {dec_valid dec_ready dec_desc* dec_llr*}]
set west_pins        [ordered_pins $block {clk_a clk_b rst_core_n dec_clk rst_dec_n reg_clk rst_reg_n \
                                           reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* reg_irq \
                                           scan_clk scan_mode scan_en scan_in* scan_out*}]
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
if {[llength $channelizer_pins] + [llength $decoder_pins] + [llength $west_pins] != $signal_pins} {
    error "floorplan.tcl: a signal pin belongs to no interface"
}

# Pin windows are in die coordinates; a small inset keeps pins off the
# macro corners.
set inset 5.0
set_io_pin_constraint -pin_names $channelizer_pins -region \
    top:[expr {$window_left(channelizer) + $inset}]-[expr {$window_right(channelizer) - $inset}]
set_io_pin_constraint -pin_names $decoder_pins -region \
    bottom:[expr {$window_left(decoder) + $inset}]-[expr {$window_right(decoder) - $inset}]
set_io_pin_constraint -pin_names $west_pins -region left:*

# The plan references stand side by side, so both branches see the same wire.
set_io_pin_constraint -pin_names $channelizer_pins -group -order
set_io_pin_constraint -pin_names $decoder_pins -group -order
set_io_pin_constraint -pin_names $west_pins -group -order

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 30 -min_distance 2 -min_distance_in_tracks

# ---------------------------------------------------------------------------
# Unit regions
# ---------------------------------------------------------------------------
# Each unit gets its share of the rows in data-flow order from the east edge,
# sized at the band's utilization, and its region is the middle of that share
# at the region utilization. The rest of each share stays free for cells of
# no unit, because the placer keeps every other cell out of a region.
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans [list [$box xMin] [$box xMax] [expr {[$box yMax] - [$box yMin]}]]
}

# Row area in um2 between x_west and x_east (dbu)
proc row_area {x_west x_east} {
    global row_spans dbu
    set area 0.0
    foreach span $row_spans {
        lassign $span left right height
        set overlap [expr {min($right, $x_east) - max($left, $x_west)}]
        if {$overlap > 0} {
            set area [expr {$area + double($overlap) * $height}]
        }
    }
    return [expr {$area / $dbu / $dbu}]
}

# The x (dbu) west of x_east that encloses area um2 of rows
proc west_edge {x_east area} {
    global core_x_min
    set low $core_x_min
    set high $x_east
    while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        if {[row_area $middle $x_east] > $area} {
            set low $middle
        } else {
            set high $middle
        }
    }
    return $high
}

set core_x_min [$core xMin]
set core_x_max [$core xMax]
set site_dbu   [expr {round($site_width * $dbu)}]

foreach unit $region_units {
    set unit_area($unit) 0.0
}
set cell_count  0
set named_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set path [split [string map {\\ ""} [$inst getName]] /]
    set unit [lindex $path 0]
    if {![$master isBlock]} {
        incr cell_count
        if {[llength $path] > 1 && [string match u_* $unit]} {
            incr named_count
        }
    }
    if {![$master isBlock] && [info exists unit_area($unit)]} {
        lappend unit_insts($unit) $inst
        set unit_area($unit) [expr {$unit_area($unit) + \
            double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# A flat netlist names only its registers by unit, and regions would then
# tear every unit's registers from its gates.
if {[llength $region_units] > 0 && $named_count < 0.9 * $cell_count} {
    error "floorplan.tcl: only $named_count of $cell_count cells carry a unit name"
}

set total_area 0.0
foreach unit $region_units {
    if {![info exists unit_insts($unit)]} {
        error "floorplan.tcl: no cells of $unit"
    }
    set total_area [expr {$total_area + $unit_area($unit)}]
}
set band_utilization   [expr {$total_area / [row_area $core_x_min $core_x_max]}]
set region_utilization [expr {$band_utilization + $region_margin}]
puts [format "Regions: units %.0f um2, band utilization %.1f%%, regions at %.0f%%" \
    $total_area [expr {100 * $band_utilization}] [expr {100 * $region_utilization}]]

set share_east $core_x_max
foreach unit $region_units {
    set share_area  [expr {$unit_area($unit) / $band_utilization}]
    set region_area [expr {$unit_area($unit) / $region_utilization}]
    set border      [expr {($share_area - $region_area) / 2}]
    set region_east [west_edge $share_east $border]
    set region_west [west_edge $share_east [expr {$border + $region_area}]]
    set region_east [expr {$core_x_min + ($region_east - $core_x_min) / $site_dbu * $site_dbu}]
    set region_west [expr {$core_x_min + ($region_west - $core_x_min) / $site_dbu * $site_dbu}]
    set share_east  [west_edge $share_east $share_area]

    set region [odb::dbRegion_create $block $unit]
    odb::dbBox_create $region $region_west [$core yMin] $region_east [$core yMax]
    foreach inst $unit_insts($unit) {
        $region addInst $inst
    }
    puts [format "Region %-16s %6d cells %8.0f um2  x %7.1f to %7.1f um" $unit \
        [llength $unit_insts($unit)] $unit_area($unit) [microns $region_west] [microns $region_east]]
}
