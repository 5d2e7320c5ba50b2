# ---------------------------------------------------------------------------
# resets.sdc : asynchronous reset inputs
# ---------------------------------------------------------------------------
set reset_inputs [get_ports {rst_core_n rst_dec_n rst_reg_n}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X $reset_inputs

# Asynchronous resets, released through a reset synchronizer in each domain
set_max_delay 8.0 -ignore_clock_latency -from $reset_inputs
# Asynchronous resets have no hold check against any clock
set_false_path -hold -from $reset_inputs
