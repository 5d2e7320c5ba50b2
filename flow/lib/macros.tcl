# ---------------------------------------------------------------------------
# macros.tcl : macro lookup and row sizes
# ---------------------------------------------------------------------------

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# The one macro whose instance path ends in NAME/u_macro
proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set path [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] isBlock] && [string match "*/$name/u_macro" $path]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros match $name"
    }
    return [lindex $found 0]
}

# Width of a row of macros and pin windows, with a channel between
# neighbouring macros
proc row_width {names} {
    global pin_window macro_channel
    set width 0.0
    set previous ""
    foreach name $names {
        if {[info exists pin_window($name)]} {
            set width [expr {$width + $pin_window($name)}]
            set previous window
            continue
        }
        if {$previous eq "macro"} {
            set width [expr {$width + $macro_channel}]
        }
        set width [expr {$width + [microns [[[find_macro $name] getMaster] getWidth]]}]
        set previous macro
    }
    return $width
}
