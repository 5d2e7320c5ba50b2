# ---------------------------------------------------------------------------
# io_register.sdc : register port on reg_clk
# ---------------------------------------------------------------------------
set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X $register_inputs
set_load 0.050 $register_outputs

if {$plan ne "shift"} {
    set outside [at_mean_arrival reg_clk]
    set_input_delay  {*}$outside -max 20.0 $register_inputs
    set_input_delay  {*}$outside -min 0.0  $register_inputs
    set_output_delay {*}$outside -max 20.0 $register_outputs
    set_output_delay {*}$outside -min 0.0  $register_outputs
}
