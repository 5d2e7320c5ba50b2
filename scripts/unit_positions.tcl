# ---------------------------------------------------------------------------
# unit_positions.tcl : spread of each unit's cells along the band
# ---------------------------------------------------------------------------
# Reads UNIT_DEF with the kit's LEFs and prints, for each unit, its cell
# count, cell area and the 10th, 50th and 90th percentile of the cell
# centres' x in um from the die's west edge. UNIT_CELLS=registers counts
# flip-flops and latches only, by their cell names, because no Liberty is read.

foreach name {UNIT_DEF TECH_LEF SC_LEF MACRO_LEFS} {
    if {![info exists ::env($name)]} {
        puts "Error: unit_positions: $name is not set"
        exit 1
    }
}
set registers_only [expr {[info exists ::env(UNIT_CELLS)] && $::env(UNIT_CELLS) eq "registers"}]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(UNIT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Cell centres by unit
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {$registers_only && ![regexp {^sg13g2_(s?df|dl)} [$master getName]]} {
        continue
    }
    set path [string map {\\ ""} [$inst getName]]
    set unit [lindex [split $path /] 0]
    if {[llength [split $path /]] < 2 || ![string match u_* $unit]} {
        set unit "(none)"
    }
    set box [$inst getBBox]
    lappend centres($unit) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set area($unit) [expr {[info exists area($unit)] ? $area($unit) + $width * $height : $width * $height}]
}

proc percentile {sorted share} {
    set index [expr {int(round($share * ([llength $sorted] - 1)))}]
    return [lindex $sorted $index]
}

# Table, west to east by median
set rows {}
foreach unit [array names centres] {
    set sorted [lsort -real $centres($unit)]
    lappend rows [list $unit [llength $sorted] $area($unit) \
        [percentile $sorted 0.1] [percentile $sorted 0.5] [percentile $sorted 0.9]]
}
puts [format "%-18s %7s %10s %8s %8s %8s" unit cells "area um2" "x 10%" "x 50%" "x 90%"]
foreach row [lsort -real -index 4 $rows] {
    puts [format "%-18s %7d %10.0f %8.0f %8.0f %8.0f" {*}$row]
}
