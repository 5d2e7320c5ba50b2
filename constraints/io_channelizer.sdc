# ---------------------------------------------------------------------------
# io_channelizer.sdc : channelizer port on core_clk
# ---------------------------------------------------------------------------
set channelizer_inputs [get_ports {ch_valid ch_data[*] ch_sob ch_eob ch_terminal[*] ch_carrier[*]}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X $channelizer_inputs

if {$plan ne "shift"} {
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -max 3.8 $channelizer_inputs
    set_input_delay {*}$outside -min 0.0 $channelizer_inputs
}
