# ---------------------------------------------------------------------------
# tools.mk : vendor tool commands used by the Makefile
# ---------------------------------------------------------------------------
GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

TOOL_COMMANDS := $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)

# Synthesis reads its settings from the environment (tools/synth.tcl),
# SIGNOFF_SDC_DIR among them, from which the constraints source the sign-off
# helper.
SYNTH           := $(GATESYN) tools/synth.tcl

# Cells, area and slack of a synthesis log: $(call SYNTH_SUMMARY,LOG)
SYNTH_SUMMARY = grep -h 'FLOW-040' $(1)

# Fails where synthesis could not apply a constraint: $(call SYNTH_SDC_CHECK,LOG)
SYNTH_SDC_CHECK = ! grep -h 'Warning: \[SDC-' $(1)

# The router takes OpenROAD Tcl: $(call PNR,LOG,SCRIPT)
PNR = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit -log $(1) $(2)

# The simulator, for netlist and scan runs
SIM := $(POPPY) sim

# A testbench compiled and run at once: $(call SIM_RUN,TOP,ARGUMENTS).
# Netlists add SIM_NETLIST_OPTIONS (cell timing checks and delays off) and
# read cell models through $(call SIM_LIBRARY,FILES).
SIM_THREADS         ?= 3
SIM_RUN              = $(SIM) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
                       --timescale 1ns/1ps --top $(1) $(2)
SIM_NETLIST_OPTIONS := -nospecify
SIM_LIBRARY          = $(foreach file,$(1),-v $(file))

# Equivalence of a netlist with the RTL reference:
# $(call EQUIV,WORK,REFERENCE,NETLIST,STAGES,LIBS,CLOCKS)
EQUIV = EQCHECK="$(EQCHECK)" THREADS=$(THREADS) tools/equiv.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)"

# Tool versions, for run records
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version

# Every tool above must be on PATH
tools-present:
	@missing=0; for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "Error: $$tool is not on PATH"; missing=1; }; done; \
	exit $$missing

.PHONY: tools-present
