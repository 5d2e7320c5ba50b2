# ---------------------------------------------------------------------------
# sdf.tcl : cell and wire delays of the routed block for one corner
# ---------------------------------------------------------------------------
# One corner a session, so that each file holds that corner's delays alone.
source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNERS)

read_db   $::env(STAGE_INPUT)
read_spef $::env(STAGE_SPEF)

# No constraints are read: the testbench drives the ports with ideal edges,
# and case analysis would leave the dead plan branch without delays.
# SDF_OPTIONS may add options of the router's own.
set options [expr {[info exists ::env(SDF_OPTIONS)] ? $::env(SDF_OPTIONS) : {}}]
write_sdf -corner $corner -divider / -digits 4 {*}$options $stage_dir/${top}_$corner.sdf
