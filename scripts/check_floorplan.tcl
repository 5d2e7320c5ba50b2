# ---------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ---------------------------------------------------------------------------
# Reads CHECK_DEF with the kit's LEFs and the block's flow settings, prints
# one line per item and exits 1 if any item fails.

foreach name {CHECK_DEF CHECK_STAGE BLOCK_DIR TECH_LEF SC_LEF MACRO_LEFS} {
    if {![info exists ::env($name)]} {
        puts "Error: check_floorplan: $name is not set"
        exit 1
    }
}
set stage $::env(CHECK_STAGE)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
source $::env(BLOCK_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Listed misses: rows of signoff/pending whose key names an item of this
# check. Such an item is still run and printed, as OPEN, and a row whose item
# passes must be removed.
set pending [dict create]
set pending_file signoff/pending
if {[info exists ::env(CHECK_PENDING)]} {
    set pending_file $::env(CHECK_PENDING)
}
if {[file exists $pending_file]} {
    set file [open $pending_file]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(check-floorplan/\S+)\s+(.+)$} $line -> key reason]} {
            dict set pending $key $reason
        }
    }
    close $file
}

set passed 0
set failed 0
set open   0
proc item {ok text {key ""}} {
    global passed failed open pending pending_file
    set listed [expr {$key ne "" && [dict exists $pending $key]}]
    if {$ok && $listed} {
        incr failed
        puts "FAIL  $text, but $pending_file still lists $key"
    } elseif {$ok} {
        incr passed
        puts "PASS  $text"
    } elseif {$listed} {
        incr open
        puts "OPEN  $text (pending: [dict get $pending $key])"
    } else {
        incr failed
        puts "FAIL  $text"
    }
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------
# Cells and macros over the core: the target at the floorplan, with room for
# repair buffers once placed.
set utilization_range(floorplan) {0.50 0.54}
set utilization_range(place)     {0.50 0.62}
set utilization_range(route)     {0.50 0.66}

set area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {$area / $core_area}]
lassign $utilization_range($stage) least most
item [expr {$utilization >= $least && $utilization <= $most}] \
    [format "utilization %.3f within %.2f to %.2f at %s" $utilization $least $most $stage] \
    check-floorplan/utilization-$stage

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# North half: R0 with the pin edge (bottom) facing the band. South half: MX
# with the pin edge turned up to the band.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
item [expr {[llength $macros] == 10}] "10 SRAMs placed ([llength $macros] found)"
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    set box  [$inst getBBox]
    set orientation [$inst getOrient]
    if {[$box yMin] > $middle} {
        item [expr {$orientation eq "R0"}] "$name in the north row is R0 ($orientation)"
    } else {
        item [expr {$orientation eq "MX"}] "$name in the south row is MX ($orientation)"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        item 0 "$name has a keep-out"
    } else {
        set facing [expr {$orientation eq "R0" ? [$halo yMin] : [$halo yMax]}]
        item [expr {[$halo xMin] > 0 && [$halo xMax] > 0 && $facing > 0}] \
            "$name has a keep-out on its sides and pin edge"
    }
    set status [$inst getPlacementStatus]
    item [expr {$status in {FIRM LOCKED}}] "$name is fixed ($status)"
}

# ---------------------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------------------
proc pin_side {bterm} {
    global die
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] >= [$die yMax]} { return north }
            if {[$box yMin] <= [$die yMin]} { return south }
            if {[$box xMin] <= [$die xMin]} { return west }
            if {[$box xMax] >= [$die xMax]} { return east }
        }
    }
    return none
}

set misplaced {}
set west_order {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[string match ch_* $name]} {
        set wanted north
    } elseif {[regexp {^dec_(valid|ready|llr|desc)} $name]} {
        set wanted south
    } else {
        set wanted west
    }
    set side [pin_side $bterm]
    if {$side ne $wanted} {
        lappend misplaced "$name ($side, not $wanted)"
    }
    if {$side eq "west"} {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        lappend west_order [list [$box yMin] $name]
    }
}
item [expr {[llength $misplaced] == 0}] "every pin on its edge [lrange $misplaced 0 4]"

set west_names [lmap entry [lsort -integer -index 0 $west_order] {lindex $entry 1}]
set a [lsearch $west_names clk_a]
set b [lsearch $west_names clk_b]
item [expr {$a >= 0 && $b >= 0 && abs($a - $b) == 1}] "clk_a and clk_b adjacent on the west edge"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set tech [ord::get_db_tech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
set low_level [[$tech findLayer Metal1] getRoutingLevel]
set flow_top  [[$tech findLayer $signal_layer_top] getRoutingLevel]
set flow_low  [[$tech findLayer $signal_layer_bottom] getRoutingLevel]
item [expr {$flow_top <= $top_level && $flow_low >= $low_level}] \
    "signal layers $signal_layer_bottom to $signal_layer_top within Metal1 to Metal5"

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
item [expr {[llength $high_pins] == 0}] "signal pins on Metal5 or below [lrange $high_pins 0 4]"

set top_metal2 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
item [expr {$top_metal2 == 0}] "nothing drawn on TopMetal2 ($top_metal2 shapes)"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Each chain is traced from its scan_in port through scan inputs, and
# through buffers that hold repair put in, to its scan_out port. Every flop
# of a chain must sit in the chain's domain, found from its clock root.
source [file join [file dirname [info script]] .. flow lib scan.tcl]

# Loads of a net, seen through buffers and the inverter pairs of repair
proc loads_through_buffers {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate|inv)_} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$current getBTerms] {
            lappend loads $bterm
        }
    }
    return $loads
}

# A net driven by the named port, through buffers
proc driven_by_port {net port} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# The stitch's gate between a chain's last flop and its scan_out, with
# scan_mode on its other input
proc reaches_scan_out {load index} {
    global scan_gate_cell scan_mode_port
    set gate [$load getInst]
    if {[[$gate getMaster] getName] ne $scan_gate_cell || [[$load getMTerm] getName] ne "A"} {
        return 0
    }
    if {![driven_by_port [[$gate findITerm B] getNet] $scan_mode_port]} {
        return 0
    }
    foreach out [loads_through_buffers [[$gate findITerm X] getNet]] {
        if {[string match *dbBTerm* $out] && [$out getName] eq "scan_out\[$index\]"} {
            return 1
        }
    }
    return 0
}

set chains 0
set expected [dict create]
foreach {domain indices} $scan_chains {
    foreach index $indices {
        dict set expected $index $domain
    }
}
set scan_required [expr {$stage ni {floorplan}}]
dict for {index domain} $expected {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        item 0 "chain $index: scan_in\[$index\] is connected"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set foreign 0
    set ending ""
    set seen [dict create]
    while {$ending eq ""} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$index\]"} {
                    set ending "scan_out"
                }
            } elseif {[reaches_scan_out $load $index]} {
                set ending "scan_out"
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                set next [$load getInst]
            }
        }
        if {$ending ne ""} break
        if {$next eq "" || [dict exists $seen [$next getName]]} {
            set ending "broken"
            break
        }
        dict set seen [$next getName] 1
        incr length
        if {[root_domain [clock_root [$next findITerm CLK]]] ne $domain} {
            incr foreign
        }
        set net [[$next findITerm Q] getNet]
    }
    if {$length == 0 && !$scan_required} {
        puts "NOTE  chain $index not stitched yet (not required at $stage)"
        continue
    }
    incr chains
    item [expr {$ending eq "scan_out" && $length > 0}] \
        "chain $index runs from scan_in\[$index\] to scan_out\[$index\] ($length flops, $ending)"
    item [expr {$foreign == 0}] "chain $index keeps to $domain ($foreign flops of another domain)"
}

puts "$passed passed, $failed failed, $open open"
exit [expr {$failed > 0}]
