# ---------------------------------------------------------------------------
# io_decoder.sdc : decoder port on dec_clk
# ---------------------------------------------------------------------------
set decoder_inputs  [get_ports dec_ready]
set decoder_outputs [get_ports {dec_valid dec_llr[*] dec_desc[*]}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X $decoder_inputs
set_load 0.020 $decoder_outputs

# The decoder supplies dec_clk, so its budgets count from the dec_clk pin and
# take the insertion delay with them.
if {$plan ne "shift"} {
    set_input_delay  -clock dec_clk -max 4.5 $decoder_inputs
    set_input_delay  -clock dec_clk -min 0.0 $decoder_inputs
    set_output_delay -clock dec_clk -max 4.5 $decoder_outputs
    set_output_delay -clock dec_clk -min 0.0 $decoder_outputs
}
