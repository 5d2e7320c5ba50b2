# ---------------------------------------------------------------------------
# common.tcl : timing views and settings for every stage
# ---------------------------------------------------------------------------
foreach name {BLOCK BLOCK_DIR STAGE_DIR TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB MACRO_SLOW_LIBS FAST_LIB MACRO_FAST_LIBS PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        error "common.tcl: $name is not set"
    }
}

set block_dir $::env(BLOCK_DIR)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# Slow corner for setup, fast corner for hold; stages that time a single
# corner set FLOW_CORNERS.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    set upper [string toupper $corner]
    read_liberty -corner $corner $::env(${upper}_LIB)
    foreach lib $::env(MACRO_${upper}_LIBS) {
        read_liberty -corner $corner $lib
    }
}

source $block_dir/setup.tcl
source [file join [file dirname [info script]] checks.tcl]
