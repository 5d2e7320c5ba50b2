# ---------------------------------------------------------------------------
# plan_a.sdc : functional mode, carrier plan A
# ---------------------------------------------------------------------------
set constraints [file dirname [info script]]

set plan               a
set setup_uncertainty  0.25

source $constraints/clocks_plan.tcl
source $constraints/clocks_ports.tcl
source $constraints/environment.tcl
source $constraints/resets.sdc
source $constraints/io_channelizer.sdc
source $constraints/io_decoder.sdc
source $constraints/io_register.sdc
source $constraints/io_scan.sdc
source $constraints/cdc.sdc
source $constraints/cdc_plan_mux.sdc
