# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one block
# ---------------------------------------------------------------------------
# Settings come from the environment that tools.mk exports.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top        [setting SYNTH_TOP]
set out_dir    [setting SYNTH_OUT]
set sdc_file   [setting SYNTH_SDC]
set sdc_dir    [setting SIGNOFF_SDC_DIR]

file mkdir $out_dir

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
set_thread_count [setting THREADS]

# The standard cells come first because the first library sets the units.
read_liberty [setting SLOW_LIB]
foreach lib [setting MACRO_SLOW_LIBS] {
    read_liberty $lib
}

# Reading the technology LEF gives wires of the process, not the
# library's wire load model.
read_lef -tech [setting TECH_LEF]
read_lef [setting SC_LEF]
foreach lef [setting MACRO_LEFS] {
    read_lef $lef
}

set_dont_use [setting DONT_USE]

# ---------------------------------------------------------------------------
# Sources and design rules
# ---------------------------------------------------------------------------
set_flatten_separator /

# Unit names on every cell, so that placement can find a unit by the path of
# its cells. Logic is still optimised across the borders before the cells are
# grouped, and the netlist is written flat with the paths in the names.
set_keep_hierarchy -all -across

read_slang -top $top {*}[setting SYNTH_RTL]

# Registers keep their names and polarity, and constant or equal ones
# stay, so that sign-off's register-by-register check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Constraints and synthesis
# ---------------------------------------------------------------------------
read_sdc -read_dir $sdc_dir $sdc_file

synthesize -effort high -stages $out_dir/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_netlist -flat -paths $out_dir/$top.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
