# ---------------------------------------------------------------------------
# views.tcl : Liberty view of the routed block for one corner and mode
# ---------------------------------------------------------------------------
# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses in the chip.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] view_files.tcl]

set mode   $::env(MODE)
set corner $::env(FLOW_CORNERS)
set spef   [file join $::env(SPEF_DIR) ${top}_$corner.spef]

read_db $::env(STAGE_INPUT)
read_spef $spef

# The chip times its own drivers into the ports. A driving cell in the view,
# above all on a clock port, would go into every arc, so the hand-off SDC's
# set_driving_cell lines are skipped here.
proc set_driving_cell {args} {}
read_sdc $::env(SDC_IN)
set_drive 0 [all_inputs]

# Port loads set after the parasitics count only once these are read again
read_spef $spef

write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $stage_dir/${mode}_$corner.lib
finish_view $stage_dir/${mode}_$corner.lib $::env(VIEW_OUT) "/*" "*/"
