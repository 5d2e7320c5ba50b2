# ---------------------------------------------------------------------------
# shift_clock.tcl : axm_demod scan_clk branches balanced for shift
# ---------------------------------------------------------------------------
# In shift scan_clk drives all three trees through their test muxes. The
# core tree is the deepest, so delay cells on the scan_clk inputs of the
# dec_clk and reg_clk test muxes bring those trees level with it. The
# functional clocks do not pass these cells.

# Late arrival of the rising clock edge at a pin, at the slow corner
proc clock_arrival {pin} {
    global corners
    sta::with_output_to_variable text { report_arrival -scene [lindex $corners 0] -digits 4 $pin }
    foreach line [split $text \n] {
        if {[regexp {^\(\S+ \^\) r (\S+):(\S+)} $line -> early late] && [string is double -strict $late]} {
            return $late
        }
    }
    error "shift_clock: no clock arrival at [get_full_name $pin]"
}

# Register clock pins by test mux, every tenth one as a sample
set samples [dict create]
set index 0
foreach pin [all_registers -clock_pins] {
    if {[incr index] % 10} {
        continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set root [clock_root [$inst findITerm [get_property $pin lib_pin_name]]]
    dict lappend samples $root $pin
}

proc mean_arrival {mux} {
    global samples
    set pins {}
    dict for {root list} $samples {
        if {[string match $mux $root]} {
            set pins [concat $pins $list]
        }
    }
    if {[llength $pins] == 0} {
        error "shift_clock: no registers behind $mux"
    }
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [clock_arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

set core_mean [mean_arrival *u_core_test_mux*]
foreach mux {*u_dec_test_mux* *u_reg_test_mux*} cell {u_clock_reset/u_dec_test_mux/u_mux u_clock_reset/u_reg_test_mux/u_mux} {
    set mean [mean_arrival $mux]
    set added 0
    unset_dont_touch [get_cells $cell]
    unset_dont_touch [get_nets -of_objects [get_pins $cell/A1]]
    while {$core_mean - $mean > $shift_balance_tolerance && $added < $shift_balance_cells} {
        insert_buffer -buffer_cell $shift_delay_cell -load_pins [get_pins $cell/A1] \
            -buffer_name shift_delay_[lindex [split $cell /] 1]_$added \
            -net_name shift_delay_[lindex [split $cell /] 1]_$added
        incr added
        set mean [mean_arrival $mux]
    }
    puts [format "Shift clock: %s %d delay cells, mean %.3f ns against core %.3f ns" $cell $added $mean $core_mean]
    set_dont_touch [get_cells $cell]
    foreach delay [get_cells -quiet shift_delay_[lindex [split $cell /] 1]_*] {
        set_dont_touch $delay
        set_dont_touch [get_nets -of_objects [get_pins [get_full_name $delay]/A]]
    }
    set_dont_touch [get_nets -of_objects [get_pins $cell/A1]]
}
