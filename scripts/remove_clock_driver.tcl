# ---------------------------------------------------------------------------
# remove_clock_driver.tcl : damaged copy of a layout for the clock report
# ---------------------------------------------------------------------------
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(CLOCK_DB)] && $::env(CLOCK_DB) ne ""} {
    read_db $::env(CLOCK_DB)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_def $::env(CLOCK_DEF)
}

# Driver of a register clock net
# A clock buffer is taken where the tree has one, else whatever drives the
# net (a clock gate before the tree is built).
set chosen ""
foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        continue
    }
    set instance [get_cells -of_objects $driver]
    if {[get_property $instance is_buffer]} {
        set chosen $instance
        break
    }
    if {$chosen eq ""} {
        set chosen $instance
    }
}
if {$chosen eq ""} {
    error "remove_clock_driver.tcl: no register clock net has a driver"
}

set name [get_full_name $chosen]
puts "Removed [get_property $chosen ref_name] $name"
# Held nets, such as the scan clock's, must let go of the cell first.
set inst [[ord::get_db_block] findInst $name]
foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
write_db $::env(CLOCK_DAMAGED)
