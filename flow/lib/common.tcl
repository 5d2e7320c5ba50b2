# ---------------------------------------------------------------------------
# common.tcl : timing views and settings for every stage
# ---------------------------------------------------------------------------
foreach name {BLOCK BLOCK_DIR STAGE_DIR TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB MACRO_SLOW_LIBS PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        error "common.tcl: $name is not set"
    }
}

set block_dir $::env(BLOCK_DIR)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# Slow corner
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}

source $block_dir/setup.tcl
source [file join [file dirname [info script]] checks.tcl]
