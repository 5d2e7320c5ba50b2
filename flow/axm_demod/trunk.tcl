# ---------------------------------------------------------------------------
# trunk.tcl : axm_demod core_clk trunk with eight taps
# ---------------------------------------------------------------------------
# The trunk runs along the middle of the band between the macro rows.
set band_bottom [$core yMin]
set band_top    [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set band_top [expr {min($band_top, [$box yMin])}]
    } else {
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
    }
}
set trunk_y [expr {($band_bottom + $band_top) / 2}]
set core_x0 [$core xMin]
set core_dx [expr {[$core xMax] - [$core xMin]}]

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
# Each node drives its children over equal wires: the centre is fed from the
# west along the spine, and every tap lies 7/16 of the core width of wire
# from the centre.
set root_driver [lindex [lmap iterm [$core_root getITerms] {
    if {[$iterm isOutputSignal]} { set iterm } else { continue }
}] 0]
set root_x [lindex [[$root_driver getInst] getLocation] 0]

set master [[ord::get_db] findMaster $trunk_buffer]
set node_net(root) $core_root
set tap_nets {}
foreach {name parent fraction} $trunk_nodes {
    set inst [odb::dbInst_create $block $master "clock_trunk_$name"]
    if {$fraction < 0} {
        set x $root_x
    } else {
        set x [expr {round($core_x0 + $fraction * $core_dx)}]
    }
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$trunk_y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set node_net($name) [odb::dbNet_create $block "clock_trunk_${name}_out"]
    $node_net($name) setSigType CLOCK
    [$inst findITerm X] connect $node_net($name)
    set node_inst($name) $inst
    set node_parent($name) $parent
    if {[string match tap* $name]} {
        lappend tap_nets $name
    }
}

# ---------------------------------------------------------------------------
# Sinks to taps
# ---------------------------------------------------------------------------
# Every core_clk sink moves to the tap of its eighth of the core.
set sinks {}
foreach iterm [$core_root getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}
set tap_count [llength $tap_nets]
foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set column [expr {int(double($x - $core_x0) / $core_dx * $tap_count)}]
    set column [expr {max(0, min($tap_count - 1, $column))}]
    $iterm disconnect
    $iterm connect $node_net([lindex $tap_nets $column])
}
puts "Clock trunk: [llength $sinks] core_clk sinks on $tap_count taps"

# Trunk inputs last, once the sinks have left the root net
foreach {name parent fraction} $trunk_nodes {
    [$node_inst($name) findITerm A] connect $node_net($parent)
}

# ---------------------------------------------------------------------------
# Trunk wiring rule
# ---------------------------------------------------------------------------
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
set trunk_nets [list [$core_root getName]]
foreach {name parent fraction} $trunk_nodes {
    if {![string match tap* $name]} {
        lappend trunk_nets [$node_net($name) getName]
    }
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}

# ---------------------------------------------------------------------------
# Nets that get a tree
# ---------------------------------------------------------------------------
# The gated branches behind the register clock gates are built first, so that
# the trees under the taps and the dec_clk and reg_clk roots, built after
# them, see their latency and balance against it. The plan mux's own branch
# gates are left alone.
set root_tree_nets {}
foreach name $tap_nets {
    lappend root_tree_nets [$node_net($name) getName]
}
lappend root_tree_nets [$dec_root getName] [$reg_root getName]
set gated_tree_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells} {
        continue
    }
    if {[regexp -- $plan_mux_pattern [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        lappend gated_tree_nets [$net getName]
    }
}
puts "Clock trees: [llength $root_tree_nets] root nets, [llength $gated_tree_nets] gated nets"

set trunk_cells [lmap {name parent fraction} $trunk_nodes {set name clock_trunk_$name}]

