# ---------------------------------------------------------------------------
# extract.tcl : parasitics of the routed block on the nominal model
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNERS)

read_db $::env(STAGE_INPUT)

# The flow's rules hold one model, the nominal one. The Makefile writes the
# slow and fast corners from this extraction with their capacitance factors.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/${top}_$corner.spef
