# ---------------------------------------------------------------------------
# clock.tcl : axm_demod core_clk trunk and clock roots
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Clock muxes at the west pins
# ---------------------------------------------------------------------------
# The plan mux and the test muxes stand in a column
# just inside the core beside the clock pins, so that both plan branches and
# the core clock start at the west edge. Placement left them where their loads
# pulled them.
set pin_y 0
set pin_count 0
foreach port $clock_column_pins {
    set box [[$block findBTerm $port] getBBox]
    incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr pin_count
}
set pin_y [expr {$pin_y / $pin_count}]
set column_x [expr {[$core xMin] + round($clock_column_offset / $site_width) * round($site_width * $dbu)}]
set row_height_dbu [expr {round($row_height * $dbu)}]

# Rows of the column, nearest the pins first, alternating above and below
set column_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $column_x || [$box xMax] < $column_x + round(10 * $dbu)} {
        continue
    }
    set origin [lindex [$row getOrigin] 1]
    lappend column_rows [list [expr {abs($origin + $row_height_dbu / 2 - $pin_y)}] $origin [$row getOrient]]
}
set column_rows [lsort -integer -index 0 $column_rows]

# The cells are fixed in place: the tree builder and the repairs would
# otherwise draw the muxes towards their loads.
proc place_in_column {inst} {
    global column_rows column_x
    set row [lindex $column_rows 0]
    set column_rows [lrange $column_rows 1 end]
    $inst setOrient [lindex $row 2]
    $inst setLocation $column_x [lindex $row 1]
    $inst setPlacementStatus FIRM
}

foreach pattern $clock_column_cells {
    foreach cell [get_cells $pattern] {
        place_in_column [$block findInst [get_full_name $cell]]
    }
}

# ---------------------------------------------------------------------------
# Roots
# ---------------------------------------------------------------------------
proc output_net {pattern} {
    set insts [get_cells $pattern]
    if {[llength $insts] != 1} {
        error "clock root $pattern matches [llength $insts] cells"
    }
    set inst [[ord::get_db_block] findInst [get_full_name $insts]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "clock root $pattern drives no net"
}

set core_root [output_net $core_root_cell]
set dec_root  [output_net $dec_root_cell]
set reg_root  [output_net $reg_root_cell]

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# The planned trunk with eight taps is kept as a setting. With the trees
# under its taps built one by one, the gated branches could not be balanced
# against the rest (see the specification, clocks), so the tree is built
# from the root unless core_trunk is set.
set trunk_cells {}
if {$core_trunk} {
    source [file join [file dirname [info script]] trunk.tcl]
}

# ---------------------------------------------------------------------------
# Port clock buffers and the plan branches
# ---------------------------------------------------------------------------
# clk_a, clk_b and scan_clk each pass one matched buffer in the column, and
# the nets from the pins through the plan mux to the test muxes are held, so
# that neither plan branch gets buffers of its own. The two plans then reach
# core_clk through the same cells, and the tree starts at the test mux.
# The buffer's name gets a number appended, hence the patterns.
set port_clock_cells {}
foreach port $buffered_clock_ports {
    set net [[$block findBTerm $port] getNet]
    unset_dont_touch [get_nets [$net getName]]
    insert_buffer -buffer_cell $port_clock_buffer -net [$net getName] \
        -buffer_name clock_port_$port -net_name ${port}_buffered
    lappend port_clock_cells clock_port_${port}*

    place_in_column [$block findInst [get_full_name [get_cells clock_port_${port}*]]]
}

set held_pins {}
foreach port $buffered_clock_ports {
    lappend held_pins [get_ports $port] [get_pins clock_port_${port}*/X]
}
foreach pin $held_clock_pins {
    lappend held_pins [get_pins $pin]
}
foreach pin $held_pins {
    set_dont_touch [get_nets -of_objects $pin]
}
