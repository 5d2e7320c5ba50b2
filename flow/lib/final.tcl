# ---------------------------------------------------------------------------
# final.tcl : extraction, timing and hand-off views of the routed block
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(MAIN_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
set faults 0
if {[catch {check_placement -verbose} message]} {
    puts "Error: placement: $message"
    incr faults
}
incr faults [check_supplies_connected [list $power_net $ground_net]]
incr faults [check_constrained]
set antennas [check_antennas]
puts "Antenna violations: $antennas"

# ---------------------------------------------------------------------------
# Parasitics and timing
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$top.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_design_area

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
write_db      $stage_dir/$top.odb
write_def     $stage_dir/$top.def
write_verilog $stage_dir/$top.v

set cell_gds [concat [list $::env(SC_GDS)] $::env(MACRO_GDS)]
write_gds -tech $::env(PLATFORM_DIR)/sg13g2.lyt -cells $cell_gds \
    -allow_empty $gds_allow_empty $stage_dir/$top.gds

stop_on_faults final $faults
