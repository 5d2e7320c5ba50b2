# ---------------------------------------------------------------------------
# views.tcl : timing view of the routed block for one corner and mode
# ---------------------------------------------------------------------------
# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses in the chip.
source [file join [file dirname [info script]] common.tcl]

set mode   $::env(MODE)
set corner $::env(FLOW_CORNERS)

read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The chip drives the ports with its own cells, so the view counts none.
set_drive 0 [all_inputs]

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top \
    $stage_dir/${top}_${mode}_$corner.lib

if {$corner eq "slow" && $mode eq $main_mode} {
    write_abstract_lef $stage_dir/$top.lef
}
