# ---------------------------------------------------------------------------
# sim_delays.mk : SDF and simulator options for the layout's delays
# ---------------------------------------------------------------------------
# Apart from tools.mk, whose text is part of the synthesis stamp, so that a
# change here reruns no synthesis.

# A netlist with delays from SDF: $(call SIM_SDF,SCOPE,FILE). Each file holds
# one corner, with equal minimum and maximum. Timing checks are off, because
# with them on the simulator meets negative limits by delaying the clock
# inside the cell models, by 0.9 ns at the SRAM clock pins.
SIM_SDF = -sdf max:$(1)=$(2) -notimingchecks

# A run with SDF ends on the simulator's count of timing check violations,
# after the bench's verdict line, which must stay the last line of the log.
SIM_SDF_FILTER = sed -u '/^\[tchk\] timing checks/d'

# The router's own write_sdf option: arcs that its timing leaves out (set,
# reset and tied inputs) would otherwise be written as 0.
SDF_WRITE_OPTIONS := -compute_unused_arcs
