# ---------------------------------------------------------------------------
# environment.tcl : uncertainty and on-chip variation
# ---------------------------------------------------------------------------
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  0.05               [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Clock drivers
set_driving_cell -lib_cell sg13g2_buf_8 -pin X \
    [get_ports {clk_a clk_b dec_clk reg_clk scan_clk}]

# Port budgets count from the mean clock arrival at the registers, by the
# sign-off command's SDC helper. It lies one folder above the command: make
# passes that folder as SIGNOFF_SDC_DIR, and other readers follow the
# command on PATH.
if {[info exists ::env(SIGNOFF_SDC_DIR)] && $::env(SIGNOFF_SDC_DIR) ne ""} {
    set signoff_dir $::env(SIGNOFF_SDC_DIR)
} else {
    set signoff_dir [auto_execok signoff]
    if {$signoff_dir eq ""} {
        error "environment.tcl: the sign-off command is not on PATH"
    }
    while {[file type $signoff_dir] eq "link"} {
        set signoff_dir [file join [file dirname $signoff_dir] [file readlink $signoff_dir]]
    }
    set signoff_dir [file dirname [file dirname $signoff_dir]]
}
source [file join $signoff_dir sdc.tcl]
