# ---------------------------------------------------------------------------
# shift.sdc : scan shift mode
# ---------------------------------------------------------------------------
set constraints [file dirname [info script]]

set plan               shift
set setup_uncertainty  1.2

source $constraints/clocks_shift.tcl
source $constraints/environment.tcl
source $constraints/resets.sdc
source $constraints/io_channelizer.sdc
source $constraints/io_decoder.sdc
source $constraints/io_register.sdc
source $constraints/io_scan.sdc
source $constraints/cdc_shift.sdc
source $constraints/cdc_plan_mux.sdc
