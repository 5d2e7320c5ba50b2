# ---------------------------------------------------------------------------
# timing.tcl : slow corner timing of one mode on a saved stage
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] common.tcl]

set mode   $::env(MODE)
set stage  $::env(STAGE_NAME)
set report $stage_dir/${stage}_$mode

read_db $::env(STAGE_INPUT)
read_sdc constraints/$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set faults [check_constrained]

report_clock_properties                                        > $report.clocks.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 \
    -fields {slew cap fanout}                                  > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3   > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]
set summary [format "%-8s %-7s setup WNS %7.3f TNS %9.3f  hold WNS %7.3f TNS %9.3f ns" \
    $stage $mode $setup_wns $setup_tns $hold_wns $hold_tns]
puts $summary
set channel [open $report.summary w]
puts $channel $summary
close $channel

stop_on_faults "$stage timing of $mode" $faults
