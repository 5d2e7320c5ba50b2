# ---------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ---------------------------------------------------------------------------

# Clock root of a register's clock pin, traced back through clock gates and
# buffers: the name of the test mux or port that drives it.
proc clock_root {iterm} {
    global clock_gate_cells
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return unconnected
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
            return undriven
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $clock_gate_cells $master] >= 0} {
            set iterm [$inst findITerm CLK]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set iterm [$inst findITerm A]
        } else {
            return [$inst getName]
        }
    }
    return loop
}

# Clock domain of a root, from the patterns in scan_domain_roots
proc root_domain {root} {
    global scan_domain_roots
    foreach {domain pattern} $scan_domain_roots {
        if {[string match $pattern $root]} {
            return $domain
        }
    }
    return ""
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# Each plain flop in a scan domain becomes its scan twin, with SCE on the
# scan enable and SCD left open until the chains are stitched.
proc scan_swap {} {
    global scan_flop_map scan_exclude scan_enable_port
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set enable [[$block findBTerm $scan_enable_port] getNet]
    set swapped 0
    set excluded 0
    set insts {}
    foreach inst [$block getInsts] {
        if {[dict exists $scan_flop_map [[$inst getMaster] getName]]} {
            lappend insts $inst
        }
    }
    foreach inst $insts {
        set name [$inst getName]
        set skip 0
        foreach pattern $scan_exclude {
            if {[regexp -- $pattern $name]} {
                set skip 1
                break
            }
        }
        if {!$skip && [root_domain [clock_root [$inst findITerm CLK]]] eq ""} {
            set skip 1
        }
        if {$skip} {
            incr excluded
            continue
        }
        set master [$db findMaster [dict get $scan_flop_map [[$inst getMaster] getName]]]
        set twin [odb::dbInst_create $block $master "${name}__scan"]
        foreach pin {CLK D Q RESET_B} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SCE] connect $enable
        odb::dbInst_destroy $inst
        $twin rename $name
        incr swapped
    }
    puts "Scan: $swapped flops swapped, $excluded left plain"
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# Order of a set of flops along a U: out eastward in the upper half of the
# band, back westward in the lower half, snaking in columns, so that both
# chain ends lie at the west edge beside the scan ports.
proc chain_order {insts column_width} {
    set records {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend records [list $inst $x $y]
    }
    set ys [lsort -integer [lmap record $records {lindex $record 2}]]
    set median [lindex $ys [expr {[llength $ys] / 2}]]
    set upper {}
    set lower {}
    foreach record $records {
        if {[lindex $record 2] >= $median} {
            lappend upper $record
        } else {
            lappend lower $record
        }
    }
    set order {}
    foreach half [list $upper $lower] direction {1 -1} {
        set keyed {}
        foreach record $half {
            lassign $record inst x y
            set column [expr {$x / $column_width}]
            if {$direction < 0} {
                set column [expr {-$column}]
            }
            # Snake: odd columns run downwards
            set y_key [expr {($column % 2) ? -$y : $y}]
            lappend keyed [list $column $y_key $inst]
        }
        set keyed [lsort -integer -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]
        foreach entry $keyed {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

# Master of the cell that drives a pin, traced back through buffers and
# inverters
proc reset_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return port
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return undriven
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return $master
        }
        set iterm [[$driver getInst] findITerm A]
    }
    return loop
}

# The chain's last flop drives scan_out in functional mode too, so the chain
# ends on the flop nearest its end whose reset pin is not tied off. The
# scan outputs are then known from reset on.
proc end_on_reset_flop {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {![string match sg13g2_tie* [reset_source $iterm]]} {
            return [concat [lreplace $order $index $index] [list $inst]]
        }
    }
    error "scan chain has no flop with a reset"
}

# Net that a port drives into the design, past its input buffer
proc port_fanout_net {bterm} {
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal]} {
                    return [$out getNet]
                }
            }
        }
    }
    return $net
}

# Output buffer that drives a port, or NULL if a tie drives the port itself
proc port_buffer_input {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                return [$inst findITerm A]
            }
        }
    }
    return NULL
}

proc scan_stitch {chain_file} {
    global scan_chains scan_column_width scan_in_port scan_out_port scan_mode_port scan_gate_cell
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set mode_net    [port_fanout_net [$block findBTerm $scan_mode_port]]
    set gate_master [[ord::get_db] findMaster $scan_gate_cell]
    if {$gate_master eq "NULL"} {
        error "no cell $scan_gate_cell for the scan output gates"
    }

    # Scan flops by domain, then by band across the strip
    set by_domain [dict create]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
            continue
        }
        set domain [root_domain [clock_root [$inst findITerm CLK]]]
        if {$domain eq ""} {
            error "scan flop [$inst getName] has no scan domain"
        }
        dict lappend by_domain $domain $inst
    }

    set file [open $chain_file w]
    puts $file "chain\tposition\tinstance\tclock"
    foreach {domain indices} $scan_chains {
        if {![dict exists $by_domain $domain]} {
            error "no scan flops in domain $domain"
        }
        set insts [dict get $by_domain $domain]
        set count [llength $indices]
        set keyed [lmap inst $insts {list [lindex [$inst getLocation] 1] $inst}]
        set keyed [lsort -integer -decreasing -index 0 $keyed]
        set total [llength $keyed]
        foreach index $indices position [lsearch -all $indices *] {
            set first [expr {$position * $total / $count}]
            set last  [expr {($position + 1) * $total / $count - 1}]
            set band  [lmap entry [lrange $keyed $first $last] {lindex $entry 1}]
            set order [chain_order $band [expr {round($scan_column_width * $dbu)}]]
            set order [end_on_reset_flop $order]

            set previous [port_fanout_net [$block findBTerm "$scan_in_port\[$index\]"]]
            set step 0
            foreach inst $order {
                [$inst findITerm SCD] connect $previous
                set previous [[$inst findITerm Q] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "scan_chain_${index}_$step"]
                    [$inst findITerm Q] connect $previous
                }
                puts $file "$index\t$step\t[$inst getName]\t$domain"
                incr step
            }

            # The last flop replaces the tie that held scan_out low, through
            # an AND with scan_mode. The chain's last flop may follow an input
            # that is unknown between transfers, so scan_out stays low in
            # functional mode.
            set bterm [$block findBTerm "$scan_out_port\[$index\]"]
            set feed  [port_buffer_input $bterm]
            set gate  [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
            set gated [odb::dbNet_create $block "scan_out_gated_$index"]
            [$gate findITerm A] connect $previous
            [$gate findITerm B] connect $mode_net
            [$gate findITerm X] connect $gated
            if {$feed ne "NULL"} {
                set tie_net [$feed getNet]
                $feed disconnect
                $feed connect $gated
                set anchor [$feed getInst]
            } else {
                set tie_net [$bterm getNet]
                $bterm disconnect
                $bterm connect $gated
                set anchor $inst
            }
            $gate setLocation {*}[$anchor getLocation]
            $gate setPlacementStatus PLACED
            set loads [lmap iterm [$tie_net getITerms] {
                if {[$iterm isInputSignal]} { set iterm } else { continue }
            }]
            if {[llength $loads] == 0 && [llength [$tie_net getBTerms]] == 0} {
                foreach iterm [$tie_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tie_net
            }
            puts "Scan: chain $index ($domain) has $step flops"
        }
    }
    close $file
}
