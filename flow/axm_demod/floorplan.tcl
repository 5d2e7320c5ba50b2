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
set channelizer_pins {}
set decoder_pins     {}
set west_pins        {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match ch_* $name]} {
        lappend channelizer_pins $name
    } elseif {[regexp {^dec_(valid|ready|llr|desc)} $name]} {
        lappend decoder_pins $name
    } else {
        lappend west_pins $name
    }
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
set_io_pin_constraint -pin_names {clk_a clk_b} -group -order

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance 30 -min_distance 2 -min_distance_in_tracks
