# ---------------------------------------------------------------------------
# io_scan.sdc : scan ports, and every port in shift
# ---------------------------------------------------------------------------
set scan_inputs  [get_ports {scan_mode scan_en scan_in[*]}]
set scan_outputs [get_ports scan_out[*]]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X $scan_inputs
set_load 0.020 $scan_outputs

# In shift the tester drives and strobes every data port on scan_clk.
if {$plan eq "shift"} {
    set shift_inputs  [get_ports {ch_* dec_ready reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[*]}]
    set shift_outputs [all_outputs]

    set outside [at_mean_arrival scan_clk]
    set_input_delay  {*}$outside -max 8.0 $shift_inputs
    set_input_delay  {*}$outside -min 0.0 $shift_inputs
    set_output_delay {*}$outside -max 8.0 $shift_outputs
    set_output_delay {*}$outside -min 0.0 $shift_outputs
}

# Outside shift the scan data ports are quiet
if {$plan ne "shift"} {
    # scan_en is held low, so scan_in reaches no register's data. It is held
    # low too, which leaves the first flop of each chain without an untimed
    # scan input.
    set_case_analysis 0 [get_ports scan_in[*]]
    # scan_out needs no exception: the stitch gates each output with
    # scan_mode, which the case analysis holds low, so no path reaches it.
}
