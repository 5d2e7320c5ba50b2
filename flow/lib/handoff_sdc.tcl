# ---------------------------------------------------------------------------
# handoff_sdc.tcl : self-contained constraints of one mode
# ---------------------------------------------------------------------------
# The mode's constraints are read on the routed block with every view corner
# loaded, and each command is written out again with plain numbers, objects
# by name and the comment that stands above it in its constraint file.
source [file join [file dirname [info script]] common.tcl]

set mode     $::env(MODE)
set spef_dir $::env(SPEF_DIR)
set out_file $::env(SDC_OUT)

read_db $::env(STAGE_INPUT)
foreach corner $corners {
    read_spef -corner $corner [file join $spef_dir ${top}_$corner.spef]
}
set ::clock_tree_built 1

# ---------------------------------------------------------------------------
# Commands recorded
# ---------------------------------------------------------------------------
set constraint_dir [file normalize constraints]
set recorded {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_groups set_clock_transition set_propagated_clock set_timing_derate
    set_driving_cell set_drive set_load set_input_transition set_input_delay
    set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
    set_case_analysis set_disable_timing set_max_transition set_max_capacitance
    set_max_fanout group_path
}
set exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path
                set_case_analysis set_disable_timing set_clock_groups}

proc file_lines {file} {
    global line_cache
    if {![info exists line_cache($file)]} {
        set channel [open $file]
        set line_cache($file) [split [read $channel] "\n"]
        close $channel
    }
    return $line_cache($file)
}

# A constraint command that is not recorded would be lost from the copy.
foreach file [lsort [glob -directory $constraint_dir *.sdc *.tcl]] {
    set number 0
    foreach line [file_lines $file] {
        incr number
        if {[regexp {^\s*((?:set|create|group|remove|reset|unset)_\w+)} $line -> command]
            && $command ni $recorded} {
            error "handoff_sdc.tcl: [file tail $file]:$number: $command is not recorded"
        }
    }
}

# The comment of a command: the block of comment lines next above it, over
# code lines that are no constraint but not over a blank line. A command
# that another one stands above shares that one's comment. Also whether the
# comment stands right above the command, and whether the command, or its
# comment, opens a group.
proc comment_above {file line} {
    set lines [file_lines $file]
    set index [expr {$line - 2}]
    while {$index >= 0} {
        set text [string trim [lindex $lines $index]]
        if {[string index $text 0] in {"#" ""}} break
        if {[regexp {^(set|create|group)_\w+} $text]} {
            return [list "" 0 0 1]
        }
        incr index -1
    }
    set adjacent [expr {$index == $line - 2}]
    set words {}
    while {$index >= 0} {
        set text [string trim [lindex $lines $index]]
        if {[string index $text 0] ne "#" || [regexp {^#\s*-+$} $text]} break
        set words [linsert $words 0 [string trim [string range $text 1 end]]]
        incr index -1
    }
    if {!$adjacent || ![llength $words]} { set index [expr {$line - 2}] }
    set above [string trim [lindex $lines $index]]
    set opens [expr {$index < 0 || $above eq "" || [string index $above end] eq "\{"}]
    return [list [join $words " "] $adjacent $opens 0]
}

# Section title of a constraint file, from its banner
proc file_title {file} {
    foreach line [file_lines $file] {
        if {[regexp {^#\s*\S+\s+:\s+(.+)$} $line -> title]} {
            return "[string toupper [string index $title 0]][string range $title 1 end]"
        }
    }
    return [file tail $file]
}

# ---------------------------------------------------------------------------
# Objects by name
# ---------------------------------------------------------------------------
array set query_of {Port get_ports Pin get_pins Clock get_clocks Instance get_cells
                    Net get_nets LibertyCell get_lib_cells LibertyPort get_lib_pins}

proc object_kind {value} {
    set kind ""
    foreach item $value {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> this]} { return "" }
        if {$kind ne "" && $this ne $kind} {
            error "handoff_sdc.tcl: objects of kinds $kind and $this in one argument"
        }
        set kind $this
    }
    return $kind
}

# Hierarchy in a flat name is escaped, so that any timer finds the object.
proc object_name {kind item} {
    set name [get_full_name $item]
    if {$kind in {Pin LibertyPort}} {
        set at [string last / $name]
        return "[string map {/ \\/} [string range $name 0 $at-1]]/[string range $name $at+1 end]"
    }
    if {$kind in {Instance Net}} {
        return [string map {/ \\/} $name]
    }
    return $name
}

# A whole bus is named once, as bus[*].
proc object_names {kind items} {
    global query_of
    set names [lsort -dictionary [lmap item $items { object_name $kind $item }]]
    if {$kind ne "Port"} { return $names }
    set buses {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} { dict lappend buses $bus $name }
    }
    set result {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus] && [llength [dict get $buses $bus]] > 1
            && [llength [get_ports "$bus\[*\]"]] == [llength [dict get $buses $bus]]} {
            if {"$bus\[*\]" ni $result} { lappend result "$bus\[*\]" }
        } else {
            lappend result $name
        }
    }
    return $result
}

proc handle_key {items} { lsort [lmap item $items { string range $item 0 [string first _p_ $item] }] }

# An argument as written: a query for objects, else the value itself. Each
# query is run again and must give back exactly the objects it stands for.
proc write_argument {value} {
    global query_of
    set kind [object_kind $value]
    if {$kind eq ""} { return [list $value] }
    if {![info exists query_of($kind)]} { error "handoff_sdc.tcl: no query for objects of kind $kind" }
    set names [object_names $kind $value]
    foreach name $names {
        if {[regexp {[\s{}"]} $name]} { error "handoff_sdc.tcl: the name $name can't be written" }
    }
    set names [join $names]
    set query "$query_of($kind) [expr {[regexp {^[\w.]+$} $names] ? $names : "{$names}"}]"
    if {[handle_key [eval $query]] ne [handle_key $value]} {
        error "handoff_sdc.tcl: $query does not give back its objects"
    }
    return "\[$query\]"
}

# ---------------------------------------------------------------------------
# Recording
# ---------------------------------------------------------------------------
set records {}
set mean_arrival {}

proc mean_arrivals {clock} {
    global mean_arrival corners
    if {![dict exists $mean_arrival $clock]} {
        dict set mean_arrival $clock [lmap corner $corners {
            format "%.3f~ns~(%s)" [mean_clock_arrival $clock $corner] $corner
        }]
    }
    return [dict get $mean_arrival $clock]
}

proc record {command frame arguments} {
    global constraint_dir records
    if {![dict exists $frame file]} return
    set file [file normalize [dict get $frame file]]
    if {[file dirname $file] ne $constraint_dir} return
    set line [dict get $frame line]
    set written [join [concat [list $command] [lmap argument $arguments { write_argument $argument }]]]

    set reference ""
    set at [lsearch -exact $arguments -reference_pin]
    if {$at >= 0} {
        set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
        set pin [object_name Pin [lindex $arguments $at+1]]
        set means [mean_arrivals $clock]
        set reference "Counted from $pin, the $clock register nearest the mean\
                       arrival of [join [lrange $means 0 end-1] {, }] and [lindex $means end]"
    }
    lassign [comment_above $file $line] comment adjacent opens follows
    lappend records [list $command $file $comment $adjacent $opens $follows $reference $written]
}

foreach command $recorded {
    if {[info commands ::$command] eq ""} continue
    rename ::$command ::handoff_original_$command
    proc ::$command {args} [string map [list @ $command] {
        record @ [info frame -1] $args
        uplevel 1 [list ::handoff_original_@ {*}$args]
    }]
}

read_sdc constraints/$mode.sdc

# ---------------------------------------------------------------------------
# Constraints written
# ---------------------------------------------------------------------------
# Comments wrapped at 78 columns; a figure keeps its unit and corner.
proc comment_lines {text} {
    set lines {}
    set line "#"
    foreach word [split $text " "] {
        if {[string length "$line $word"] > 78 && $line ne "#"} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
    return [lmap line $lines { string map {~ " "} $line }]
}

set name [file tail $out_file]
set rule "# [string repeat - 75]"
set lines [list "# Generated by make handoff from the routed block. Do not edit." $rule \
               "# $name : $mode constraints, self-contained" $rule \
               "# Times in ns, capacitances in pF. Port budgets name the register that" \
               "# they count from, and each exception gives its reason." \
               "" "current_design $top"]

set section ""
set last_comment ""
foreach entry $records {
    lassign $entry command file comment adjacent opens follows reference written
    set first [expr {$file ne $section}]
    if {$first} {
        set section $file
        set last_comment ""
        set group_comment ""
        lappend lines "" $rule "# [file_title $file]" $rule
    }
    if {$command in $exceptions && !($adjacent && $comment ne "")} {
        error "handoff_sdc.tcl: [file tail $file]: $command has no reason right above it"
    }
    if {$follows} {
        set comment $group_comment
    }
    set group_comment $comment
    set text $comment
    if {$reference ne ""} {
        if {$text ne "" && ![string match *. $text]} { append text . }
        set text [string trim "$text $reference."]
    }
    set shown [expr {$text ne "" && ($text ne $last_comment || $command in $exceptions)}]
    if {!$first && ($opens || ($shown && !$adjacent))} {
        lappend lines ""
    }
    if {$shown} {
        lappend lines {*}[comment_lines $text]
    }
    set last_comment $text
    lappend lines $written
}

lappend lines "" $rule "# Clock trees" $rule "# The block is routed, so its clocks are propagated" \
    "set_propagated_clock \[all_clocks\]"

file mkdir [file dirname $out_file]
set channel [open $out_file w]
puts $channel [join $lines "\n"]
close $channel
puts "Wrote $out_file: [llength $records] constraints"
