# ---------------------------------------------------------------------------
# clock_report.tcl : clock skew and insertion delay against targets
# ---------------------------------------------------------------------------
set mode     $::env(CLOCK_MODE)
set out_dir  $::env(CLOCK_OUT)
file mkdir $out_dir

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set skew_limit      [setting CLOCK_SKEW_LIMIT 0.6]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 3.0]
set plan_limit      [setting CLOCK_PLAN_LIMIT 0.2]
set clock_names     [setting CLOCK_NAMES {clk_a clk_b core_clk dec_clk reg_clk}]
set plan_modes      [setting CLOCK_PLAN_MODES {plan_a plan_b}]

set verdicts {}
set failures 0

proc judge {name value limit} {
    global verdicts failures
    if {$value > $limit} {
        set verdict FAIL
        incr failures
    } else {
        set verdict PASS
    }
    lappend verdicts [format "%s %s %.3f %.3f" $verdict $name $value $limit]
}

proc fault {message} {
    global verdicts failures
    lappend verdicts "FAIL $message"
    incr failures
}

proc finish {} {
    global verdicts failures
    puts ""
    foreach line $verdicts {
        puts $line
    }
    if {$failures} {
        exit 1
    }
    exit 0
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ---------------------------------------------------------------------------
# Between plans
# ---------------------------------------------------------------------------
# The mode "plans" reads the port register tables that the plan runs left.
# Each port register must see the same insertion delay whichever plan runs,
# so that the port budgets hold in both. The tables must come from one
# layout with extracted or read parasitics.
if {$mode eq "plans"} {
    lassign $plan_modes first second
    foreach plan $plan_modes {
        set path [file join $out_dir $plan.ports.tsv]
        if {![file exists $path]} {
            fault "plans: no port register table of $plan"
            finish
        }
        set channel [open $path]
        set lines [split [string trim [read $channel]] \n]
        close $channel
        set source($plan) [lrange $lines 0 1]
        set table($plan) {}
        foreach line [lrange $lines 2 end] {
            lassign [split $line \t] port pin clock latency
            dict set table($plan) $pin [list $port $clock $latency]
        }
    }
    if {$source($first) ne $source($second)} {
        fault "plans: the tables of $first and $second come from different layouts or parasitics"
    }
    if {[string match "*estimated*" $source($first)]} {
        fault "plans: parasitics estimated, not extracted"
    }

    set listing [open [file join $out_dir plans.tsv] w]
    puts $listing [join [list port "register clock pin" clock $first $second difference] \t]
    set by_clock {}
    dict for {pin entry} $table($first) {
        lassign $entry port clock latency
        if {![dict exists $table($second) $pin]} {
            fault "plans: $pin is a port register in $first only"
            continue
        }
        set other [lindex [dict get $table($second) $pin] 2]
        set difference [expr {$other - $latency}]
        puts $listing [join [list $port $pin $clock $latency $other [format %.6f $difference]] \t]
        dict lappend by_clock $clock $difference
    }
    close $listing
    dict for {pin entry} $table($second) {
        if {![dict exists $table($first) $pin]} {
            fault "plans: $pin is a port register in $second only"
        }
    }
    if {![dict size $by_clock]} {
        fault "plans: no port register in both plans"
    }

    puts "Clock report, port registers from $first to $second, [string trimleft [lindex $source($first) 0] {# }]"
    puts ""
    puts [format "%-9s %9s %10s %10s %10s" clock registers "mean diff" "min diff" "max diff"]
    dict for {clock differences} $by_clock {
        set magnitudes [lmap value $differences {expr {abs($value)}}]
        puts [format "%-9s %9d %10.3f %10.3f %10.3f" $clock [llength $differences] [mean $differences] \
            [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
        judge plans/$clock/port_difference [tcl::mathfunc::max {*}$magnitudes] $plan_limit
    }
    finish
}

# ---------------------------------------------------------------------------
# Layout and constraints
# ---------------------------------------------------------------------------
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}

set database [setting CLOCK_DB ""]
set def      [setting CLOCK_DEF ""]
if {$database ne ""} {
    read_db $database
} elseif {$def ne ""} {
    if {![file exists $def]} {
        fault "$mode: no layout $def"
        finish
    }
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_def $def
    set database $def
} else {
    fault "$mode: neither CLOCK_DB nor CLOCK_DEF is set"
    finish
}

read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}

set spef [setting CLOCK_SPEF ""]
if {$spef ne ""} {
    if {![file exists $spef]} {
        fault "$mode: no parasitics file $spef"
        finish
    }
    read_spef $spef
    set parasitics "read from [file tail $spef]"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set parasitics "extracted from $routed routed nets"
} elseif {[setting CLOCK_ESTIMATE 0]} {
    # Only for trials on a layout that is not routed yet; the figures are not
    # the targets' and the verdicts say so.
    estimate_parasitics -placement
    set parasitics "estimated from placement, no routing"
    fault "$mode: parasitics estimated, not extracted"
} else {
    fault "$mode: [file tail $database] is not routed and no SPEF is given"
    finish
}

# ---------------------------------------------------------------------------
# Clock arrival at every register and SRAM clock pin
# ---------------------------------------------------------------------------
# report_arrival gives, for each clock edge at the pin, the early and late
# arrival. A rising-edge register takes its rising source edge, a falling
# one its falling edge, whichever way the pin itself then switches.
set clocks_found {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set edges [lmap time [$clock waveform] {sta::time_sta_ui $time}]
    dict set clocks_found $name [lrange $edges 0 1]
}

set rising [dict create]
foreach pin [all_registers -rise_clock [all_clocks] -clock_pins] {
    dict set rising [get_full_name $pin] 1
}

proc arrivals {pin edge} {
    global clocks_found
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set index [expr {$edge eq "^" ? 0 : 1}]
    set found {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) (\S)\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock source rise_early rise_late fall_early fall_late]} {
            continue
        }
        if {$source ne $edge || ![dict exists $clocks_found $clock]} {
            continue
        }
        if {[string is double -strict $rise_late]} {
            lassign [list $rise_early $rise_late] early late
        } elseif {[string is double -strict $fall_late]} {
            lassign [list $fall_early $fall_late] early late
        } else {
            continue
        }
        set start [lindex [dict get $clocks_found $clock] $index]
        dict set found $clock [list [expr {$early - $start}] [expr {$late - $start}]]
    }
    return $found
}

set sinks {}
set clock_pin_of {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    dict lappend clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
    set found [arrivals $pin [expr {[dict exists $rising $name] ? "^" : "v"}]]
    if {![dict size $found]} {
        lappend unclocked $name
    }
    dict for {clock latency} $found {
        dict lappend sinks $clock [list $name {*}$latency]
    }
}

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------
# A port register is the one that a port reaches through buffers and
# inverters alone: port buffers, and repair buffers on a wide fanout.
set data_pins {}
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}
foreach pin [all_registers -async_pins] {
    dict unset data_pins [get_full_name $pin]
}
set output_pins {}
foreach pin [all_registers -output_pins] {
    dict set output_pins [get_full_name $pin] 1
}

proc passes_through {instance} {
    expr {[get_property $instance is_buffer] || [get_property $instance is_inverter]}
}

proc registers_behind_input {net} {
    global data_pins
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set instance [get_cells -of_objects $pin]
            if {[dict exists $data_pins [get_full_name $pin]]} {
                lappend found $instance
            } elseif {[passes_through $instance]} {
                foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                    lappend nets [get_nets -of_objects $output]
                }
            }
        }
    }
    return $found
}

proc register_ahead_of_output {net} {
    global output_pins
    for {set depth 0} {$depth < 32} {incr depth} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            return {}
        }
        set instance [get_cells -of_objects $drivers]
        if {[dict exists $output_pins [get_full_name $drivers]]} {
            return [list $instance]
        }
        if {![passes_through $instance]} {
            return {}
        }
        set net [get_nets -of_objects [get_pins -of_objects $instance -filter "direction == input"]]
    }
    return {}
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] 1
    }
}

set port_registers {}
set direct_ports 0
set lone_ports {}
foreach port [get_ports {ch_* dec_* reg_*}] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {[dict exists $clock_ports $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
        lappend lone_ports $name
        continue
    }
    if {$direction eq "input"} {
        set registers [registers_behind_input $net]
    } else {
        set registers [register_ahead_of_output $net]
    }
    if {![llength $registers]} {
        lappend lone_ports $name
        continue
    }
    incr direct_ports
    foreach register $registers {
        set instance [get_full_name $register]
        if {![dict exists $clock_pin_of $instance]} {
            continue
        }
        foreach pin [dict get $clock_pin_of $instance] {
            dict set port_registers [get_full_name $pin] $name
        }
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
# Latencies count from the clock's edge at the block's pin, late derate and
# generated clock source latency included; skew is the spread of the late
# latencies over the sinks of one clock.
set corner [lrange [split [file rootname [file tail $::env(SLOW_LIB)]] _] end-2 end]
puts ""
puts "Clock report, mode $mode, [file tail $database], [join $corner _], parasitics $parasitics"
puts ""
puts [format "%-9s %6s %5s %9s %9s %9s %7s  %5s %9s %9s %9s" \
    clock sinks srams "early min" "late min" "late max" skew ports "port min" "port max" "port mean"]

set extremes {}
set port_table [open [file join $out_dir $mode.ports.tsv] w]
puts $port_table "# [file tail $database], parasitics $parasitics"
puts $port_table "# [file normalize $database] [file mtime $database] [file size $database]"
foreach clock $clock_names {
    if {![dict exists $clocks_found $clock]} {
        fault "$mode/$clock: no such clock in constraints/$mode.sdc"
        continue
    }
    if {![dict exists $sinks $clock]} {
        puts [format "%-9s %6d" $clock 0]
        fault "$mode/$clock: no register or SRAM clock pin is reached"
        continue
    }
    set early {}
    set late {}
    set at_ports {}
    set memories 0
    set earliest {}
    set latest {}
    foreach sink [dict get $sinks $clock] {
        lassign $sink pin early_latency late_latency
        lappend early $early_latency
        lappend late $late_latency
        if {[get_property [get_cells -of_objects [get_pins $pin]] is_memory]} {
            incr memories
        }
        if {$earliest eq "" || $late_latency < [lindex $earliest 1]} {
            set earliest [list $pin $late_latency]
        }
        if {$latest eq "" || $late_latency > [lindex $latest 1]} {
            set latest [list $pin $late_latency]
        }
        if {[dict exists $port_registers $pin]} {
            lappend at_ports $late_latency
            puts $port_table [join [list [dict get $port_registers $pin] $pin $clock $late_latency] \t]
        }
    }
    set late_min [tcl::mathfunc::min {*}$late]
    set late_max [tcl::mathfunc::max {*}$late]
    set skew [expr {$late_max - $late_min}]
    set line [format "%-9s %6d %5d %9.3f %9.3f %9.3f %7.3f" $clock [llength $late] $memories \
        [tcl::mathfunc::min {*}$early] $late_min $late_max $skew]
    if {[llength $at_ports]} {
        append line [format "  %5d %9.3f %9.3f %9.3f" [llength $at_ports] \
            [tcl::mathfunc::min {*}$at_ports] [tcl::mathfunc::max {*}$at_ports] [mean $at_ports]]
    }
    puts $line
    lappend extremes [format "%-9s earliest %8.3f %s" $clock [lindex $earliest 1] [lindex $earliest 0]]
    lappend extremes [format "%-9s latest   %8.3f %s" $clock [lindex $latest 1] [lindex $latest 0]]
    set clock_object [get_clocks $clock]
    if {[get_property $clock_object is_generated]} {
        foreach source [get_property $clock_object sources] {
            set found [arrivals $source "^"]
            if {[dict exists $found $clock]} {
                lappend extremes [format "%-9s source   %8.3f %s" $clock \
                    [lindex [dict get $found $clock] 1] [get_full_name $source]]
            }
        }
    }
    judge $mode/$clock/skew $skew $skew_limit
    judge $mode/$clock/insertion $late_max $insertion_limit
}
close $port_table

puts ""
puts [join $extremes \n]
puts ""
puts "[dict size $port_registers] port registers behind $direct_ports ports"
if {[llength $lone_ports]} {
    puts "Ports that reach no register through buffers alone: [join $lone_ports]"
}
if {[llength $unclocked]} {
    puts "Register clock pins that no clock reaches: [join [lrange $unclocked 0 4]]"
    fault "$mode: [llength $unclocked] register clock pins are reached by no clock"
}
if {![dict size $port_registers]} {
    fault "$mode: no port register found"
}

finish
