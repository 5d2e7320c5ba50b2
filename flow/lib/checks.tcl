# ---------------------------------------------------------------------------
# checks.tcl : stage checks that stop the flow
# ---------------------------------------------------------------------------
# Each check prints its faults and returns how many it found.

proc check_macros_legal {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }

    set faults 0
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "Error: macro $name is [$inst getPlacementStatus], not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "Error: macro $name lies outside the core"
            incr faults
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            puts "Error: macro $name is off the manufacturing grid"
            incr faults
        }
        if {[$inst getHalo] eq "NULL"} {
            puts "Error: macro $name has no halo"
            incr faults
        }
    }

    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                puts "Error: macros [$first getName] and [$second getName] overlap"
                incr faults
            }
        }
    }
    puts "Macros: [llength $macros] placed, $faults faults"
    return $faults
}

proc check_supplies_connected {nets} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $nets} {
                puts "Error: supply pin [$inst getName]/[$mterm getName] is not on [join $nets { or }]"
                incr faults
            }
        }
    }
    puts "Supply pins: $faults unconnected"
    return $faults
}

proc check_constrained {} {
    set report [sta::with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }]
    set faults 0
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: There (are|is) ([0-9]+)} $line -> verb count]} {
            incr faults $count
        }
    }
    puts $text
    puts "Timing setup: $faults faults"
    return $faults
}

proc stop_on_faults {stage faults} {
    if {$faults > 0} {
        puts "Error: $stage stops on $faults faults"
        exit 1
    }
}
