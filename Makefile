# ---------------------------------------------------------------------------
# Makefile : axm_demod build, flow and checks
# ---------------------------------------------------------------------------
SHELL        := bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP          := axm_demod
THREADS      ?= 8
BUILD        := build/$(TOP)
STAMPS       := $(BUILD)/stamps
LOGS         := $(BUILD)/logs

include tools/tools.mk
include tools/sim_delays.mk
include tb/tb.mk
include flow/clock_report.mk

.DEFAULT_GOAL := all

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
ifeq ($(PDK_ROOT),)
$(error PDK_ROOT is not set)
endif
ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set)
endif

KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS       := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# Views as sign-off reads them: the flow platform's copy where it has one,
# else the kit's own.
export PLATFORM_DIR    := $(FLOW_HOME)/platforms/ihp-sg13g2
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT)/$(3)/$(1)/$(2))

export TECH_LEF        := $(call view,lef,sg13g2_tech.lef,sg13g2_stdcell)
export SC_LEF          := $(call view,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
export SLOW_LIB        := $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell)
export MACRO_LEFS      := $(foreach macro,$(MACROS),$(call view,lef,$(macro).lef,sg13g2_sram))
export MACRO_SLOW_LIBS := $(foreach macro,$(MACROS),$(call view,lib,$(macro)_slow_1p08V_125C.lib,sg13g2_sram))
export FAST_LIB        := $(call view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell)
export MACRO_FAST_LIBS := $(foreach macro,$(MACROS),$(call view,lib,$(macro)_fast_1p32V_m55C.lib,sg13g2_sram))
export TYP_LIB         := $(call view,lib,sg13g2_stdcell_typ_1p20V_25C.lib,sg13g2_stdcell)
export MACRO_TYP_LIBS  := $(foreach macro,$(MACROS),$(call view,lib,$(macro)_typ_1p20V_25C.lib,sg13g2_sram))
export SC_GDS          := $(call view,gds,sg13g2_stdcell.gds,sg13g2_stdcell)
export MACRO_GDS       := $(foreach macro,$(MACROS),$(call view,gds,$(macro).gds,sg13g2_sram))
export THREADS

# The sign-off command's SDC helper, which the constraints source, lies one
# folder above the command.
export SIGNOFF_SDC_DIR ?= $(abspath $(dir $(realpath $(shell command -v signoff)))/..)
ifeq ($(wildcard $(SIGNOFF_SDC_DIR)/sdc.tcl),)
$(error the sign-off command's SDC helper is not found (is signoff on PATH?))
endif

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS  := $(wildcard constraints/*.sdc constraints/*.tcl)
MAIN_SDC     := constraints/plan_a.sdc
CLOCKS       := clk_a clk_b dec_clk reg_clk scan_clk

# Content stamps: a stage reruns when the text of its inputs changes, not
# their dates, because build/ outlives checkouts. Each make writes its own
# temporary file, because CI steps that share the stages run side by side.
# $(call content_stamp,FILES,WORDS)
define content_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; trap 'rm -f $$new' EXIT; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	 if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
SYNTH_DIR    := $(BUILD)/synth
NETLIST      := $(SYNTH_DIR)/$(TOP).v
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate* \
                  sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdf* sg13g2_fill_* sg13g2_decap_*

$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk $(SLOW_LIB) $(MACRO_SLOW_LIBS) $(TECH_LEF),$(RTL_FILES) $(SYNTH_DONT_USE))

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(LOGS)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(MAIN_SDC) SYNTH_RTL="$(RTL_FILES)" \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH) 2>&1 | tee $(LOGS)/synth.log > /dev/null
	@$(call SYNTH_SUMMARY,$(LOGS)/synth.log)
	@$(call SYNTH_SDC_CHECK,$(LOGS)/synth.log)

synth: $(NETLIST)

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
BLOCK_DIR    := flow/$(TOP)
FLOW_COMMON  := flow/lib/common.tcl flow/lib/checks.tcl flow/lib/macros.tcl flow/lib/scan.tcl $(BLOCK_DIR)/setup.tcl
FLOW_ENV      = BLOCK=$(TOP) BLOCK_DIR=$(BLOCK_DIR) STAGE_DIR=$(BUILD)/$(1) NETLIST=$(NETLIST) MAIN_SDC=$(MAIN_SDC)

# A stage fails on any constraint that matches nothing.
define check_log
	@if grep -E '\[WARNING STA-[0-9]+\].*(not found|does nothing)' $(1); then \
	    echo "Error: constraints in $(1) match nothing"; exit 1; fi
endef

FLOORPLAN    := $(BUILD)/floorplan/floorplan.odb
PLACE        := $(BUILD)/place/place.odb
PLACE_DEF    := $(BUILD)/place/place.def
PLACE_NETLIST := $(BUILD)/place/$(TOP).v

$(STAMPS)/floorplan.sha: FORCE
	$(call content_stamp,$(FLOW_COMMON) flow/lib/floorplan.tcl $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pdn.tcl $(CONSTRAINTS) $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS),)

$(FLOORPLAN): $(NETLIST) $(STAMPS)/floorplan.sha
	@mkdir -p $(LOGS)
	$(call FLOW_ENV,floorplan) $(call PNR,$(LOGS)/floorplan.log,flow/lib/floorplan.tcl) > /dev/null
	$(call check_log,$(LOGS)/floorplan.log)

$(STAMPS)/place.sha: FORCE
	$(call content_stamp,$(FLOW_COMMON) flow/lib/place.tcl $(CONSTRAINTS),)

$(PLACE): $(FLOORPLAN) $(STAMPS)/place.sha
	$(call FLOW_ENV,place) STAGE_INPUT=$(FLOORPLAN) $(call PNR,$(LOGS)/place.log,flow/lib/place.tcl) > /dev/null
	$(call check_log,$(LOGS)/place.log)

$(PLACE_DEF) $(PLACE_NETLIST): $(PLACE)

CTS          := $(BUILD)/cts/cts.odb

$(STAMPS)/cts.sha: FORCE
	$(call content_stamp,$(FLOW_COMMON) flow/lib/cts.tcl $(BLOCK_DIR)/clock.tcl $(BLOCK_DIR)/trunk.tcl $(CONSTRAINTS),)

$(CTS): $(PLACE) $(STAMPS)/cts.sha
	$(call FLOW_ENV,cts) STAGE_INPUT=$(PLACE) $(call PNR,$(LOGS)/cts.log,flow/lib/cts.tcl) > /dev/null
	$(call check_log,$(LOGS)/cts.log)

SHIFT_HOLD   := $(BUILD)/shift_hold/hold_shift.odb

$(STAMPS)/shift_hold.sha: FORCE
	$(call content_stamp,$(FLOW_COMMON) flow/lib/hold_mode.tcl $(BLOCK_DIR)/shift_clock.tcl $(CONSTRAINTS),)

$(SHIFT_HOLD): $(CTS) $(STAMPS)/shift_hold.sha
	$(call FLOW_ENV,shift_hold) STAGE_INPUT=$(CTS) MODE=shift $(call PNR,$(LOGS)/shift_hold.log,flow/lib/hold_mode.tcl) > /dev/null
	$(call check_log,$(LOGS)/shift_hold.log)

GROUTE       := $(BUILD)/groute/groute.odb
ROUTE        := $(BUILD)/droute/route.odb

$(STAMPS)/groute.sha: FORCE
	$(call content_stamp,$(FLOW_COMMON) flow/lib/groute.tcl $(CONSTRAINTS),)

$(GROUTE): $(SHIFT_HOLD) $(STAMPS)/groute.sha
	$(call FLOW_ENV,groute) STAGE_INPUT=$(SHIFT_HOLD) $(call PNR,$(LOGS)/groute.log,flow/lib/groute.tcl) > /dev/null
	$(call check_log,$(LOGS)/groute.log)

$(STAMPS)/droute.sha: FORCE
	$(call content_stamp,$(FLOW_COMMON) flow/lib/droute.tcl,)

$(ROUTE): $(GROUTE) $(STAMPS)/droute.sha
	$(call FLOW_ENV,droute) STAGE_INPUT=$(GROUTE) $(call PNR,$(LOGS)/droute.log,flow/lib/droute.tcl) > /dev/null

# Repair on the routed block, shift first for its hold, then plan A
ECO_SHIFT    := $(BUILD)/eco/eco_shift.odb
ECO          := $(BUILD)/eco/eco_plan_a.odb

$(STAMPS)/eco.sha: FORCE
	$(call content_stamp,$(FLOW_COMMON) flow/lib/eco.tcl $(CONSTRAINTS),)

$(ECO_SHIFT): $(ROUTE) $(STAMPS)/eco.sha
	$(call FLOW_ENV,eco) STAGE_INPUT=$(ROUTE) MODE=shift $(call PNR,$(LOGS)/eco_shift.log,flow/lib/eco.tcl) > /dev/null
	$(call check_log,$(LOGS)/eco_shift.log)

$(ECO): $(ECO_SHIFT)
	$(call FLOW_ENV,eco) STAGE_INPUT=$(ECO_SHIFT) MODE=plan_a $(call PNR,$(LOGS)/eco_plan_a.log,flow/lib/eco.tcl) > /dev/null
	$(call check_log,$(LOGS)/eco_plan_a.log)

FINAL        := $(BUILD)/final/$(TOP).odb
FINAL_DEF    := $(BUILD)/final/$(TOP).def
FINAL_GDS    := $(BUILD)/final/$(TOP).gds

$(STAMPS)/final.sha: FORCE
	$(call content_stamp,$(FLOW_COMMON) flow/lib/final.tcl $(SC_GDS) $(MACRO_GDS),)

$(FINAL): $(ECO) $(STAMPS)/final.sha
	$(call FLOW_ENV,final) STAGE_INPUT=$(ECO) $(call PNR,$(LOGS)/final.log,flow/lib/final.tcl) > /dev/null
	cp $(BUILD)/place/scan_chains.tsv $(BUILD)/final/scan_chains.tsv

$(FINAL_DEF) $(FINAL_GDS): $(FINAL)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Every view comes from the routed block, one corner or one mode a session.
# The small text views are committed in views/ (make views), and the sign-off
# command holds those equal to the ones built here.
HANDOFF       := $(BUILD)/handoff
HANDOFF_VIEWS := $(HANDOFF)/views
VIEW_CORNERS  := slow typ fast
VIEW_MODES    := plan_a plan_b shift
HANDOFF_SPEF  := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
HANDOFF_SDC   := $(foreach mode,$(VIEW_MODES),$(HANDOFF_VIEWS)/$(TOP)_$(mode).sdc)
HANDOFF_LIBS  := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_LEF   := $(HANDOFF_VIEWS)/$(TOP).lef
HANDOFF_ENV    = $(call FLOW_ENV,handoff) STAGE_INPUT=$(FINAL) SPEF_DIR=$(HANDOFF)

# One extraction on the flow's nominal model gives the typical corner. The
# slow and fast corners take its capacitance times 1.12 and 0.88, the factors
# at which the sign-off command times those corners (its corners check's note).
SPEF_SCALE_slow := 1.12
SPEF_SCALE_fast := 0.88

$(HANDOFF)/$(TOP)_typ.spef: $(FINAL) flow/lib/extract.tcl
	@mkdir -p $(LOGS)
	$(HANDOFF_ENV) FLOW_CORNERS=typ $(call PNR,$(LOGS)/extract_typ.log,flow/lib/extract.tcl) > /dev/null

$(HANDOFF)/$(TOP)_slow.spef $(HANDOFF)/$(TOP)_fast.spef: $(HANDOFF)/$(TOP)_%.spef: $(HANDOFF)/$(TOP)_typ.spef scripts/scale_spef.py
	python3 scripts/scale_spef.py $< $(SPEF_SCALE_$*) $@ $*

# Each mode's constraints with every corner loaded, so that a port budget's
# register lies near the mean arrival at all of them
$(HANDOFF_VIEWS)/$(TOP)_%.sdc: $(HANDOFF_SPEF) $(CONSTRAINTS) flow/lib/handoff_sdc.tcl
	$(HANDOFF_ENV) MODE=$* FLOW_CORNERS="$(VIEW_CORNERS)" SDC_OUT=$@ \
	    $(call PNR,$(LOGS)/handoff_sdc_$*.log,flow/lib/handoff_sdc.tcl) > /dev/null
	$(call check_log,$(LOGS)/handoff_sdc_$*.log)

# $(call liberty_view,MODE,CORNER)
define liberty_view
$(HANDOFF_VIEWS)/$(TOP)_$(1)_$(2).lib: $(HANDOFF_VIEWS)/$(TOP)_$(1).sdc $(HANDOFF)/$(TOP)_$(2).spef flow/lib/views.tcl flow/lib/view_files.tcl
	$$(HANDOFF_ENV) MODE=$(1) FLOW_CORNERS=$(2) SDC_IN=$$< VIEW_OUT=$$@ \
	    $$(call PNR,$$(LOGS)/views_$(1)_$(2).log,flow/lib/views.tcl) > /dev/null
	$$(call check_log,$$(LOGS)/views_$(1)_$(2).log)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_view,$(mode),$(corner)))))

$(HANDOFF_LEF) $(HANDOFF)/$(TOP)_supplies.v &: $(FINAL) flow/lib/abstract.tcl flow/lib/view_files.tcl
	@mkdir -p $(LOGS)
	$(HANDOFF_ENV) LEF_OUT=$(HANDOFF_LEF) $(call PNR,$(LOGS)/abstract.log,flow/lib/abstract.tcl) > /dev/null

handoff: $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIBS) $(HANDOFF_LEF) $(HANDOFF)/$(TOP)_supplies.v
	cp $(FINAL_GDS) $(FINAL_DEF) $(BUILD)/final/$(TOP).v $(HANDOFF)/
	@ls $(HANDOFF) $(HANDOFF_VIEWS)

views: handoff
	@mkdir -p views
	cp $(HANDOFF_VIEWS)/* views/

.PHONY: handoff views

floorplan: $(FLOORPLAN)
place: $(PLACE)
cts: $(CTS)
groute: $(GROUTE)
droute: $(ROUTE)
eco: $(ECO)
final: $(FINAL)

.PHONY: synth floorplan place cts groute droute eco final

# ---------------------------------------------------------------------------
# Timing after placement
# ---------------------------------------------------------------------------
TIMING_MODES := plan_a plan_b shift
TIMING_DIR   := $(BUILD)/timing

$(TIMING_DIR)/place_%.summary: $(PLACE)
	@mkdir -p $(LOGS)
	$(call FLOW_ENV,timing) STAGE_INPUT=$(PLACE) STAGE_NAME=place MODE=$* \
	$(call PNR,$(LOGS)/timing_place_$*.log,flow/lib/timing.tcl) > /dev/null
	$(call check_log,$(LOGS)/timing_place_$*.log)

timing-place: $(foreach mode,$(TIMING_MODES),$(TIMING_DIR)/place_$(mode).summary)
	@cat $^

.PHONY: timing-place

# Worst setup and hold path and slack of each mode and corner on the routed
# block, one session each on the hand-off parasitics
PATHS_DIR    := $(BUILD)/paths
LAYOUT_RUN   ?= commit $(shell git rev-parse --short HEAD)
path_mode     = $(word 1,$(subst /, ,$(1)))
path_corner   = $(word 2,$(subst /, ,$(1)))

$(PATHS_DIR)/%/summary.txt: $(FINAL) $(HANDOFF_SPEF) scripts/worst_paths.tcl
	@mkdir -p $(LOGS)
	$(call FLOW_ENV,paths) STAGE_INPUT=$(FINAL) STAGE_SPEF=$(HANDOFF)/$(TOP)_$(call path_corner,$*).spef \
	    MODE=$(call path_mode,$*) FLOW_CORNERS=$(call path_corner,$*) \
	$(call PNR,$(LOGS)/paths_$(subst /,_,$*).log,scripts/worst_paths.tcl) > /dev/null
	$(call check_log,$(LOGS)/paths_$(subst /,_,$*).log)

worst-paths: $(foreach mode,$(TIMING_MODES),$(PATHS_DIR)/$(mode)/slow/summary.txt $(PATHS_DIR)/$(mode)/fast/summary.txt)
	python3 scripts/worst_paths.py $(PATHS_DIR)

# Hand-off timing summary, every mode at every view corner
timing-summary: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(PATHS_DIR)/$(mode)/$(corner)/summary.txt))
	python3 scripts/timing_summary.py $(PATHS_DIR) doc/timing_summary.rst "$(LAYOUT_RUN)" $(VIEW_MODES) -- $(VIEW_CORNERS)

# The hand-off SDC must time the block as the project's constraints do: the
# same slack, and the same worst path in each group, in every mode and corner.
HANDOFF_CHECK := $(BUILD)/handoff_check
VIEW_RUNS     := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)/$(corner)))
# $(call handoff_timing,FOLDER,MODE,CORNER,SDC)
handoff_timing = $(call FLOW_ENV,$(1)) STAGE_INPUT=$(FINAL) STAGE_SPEF=$(HANDOFF)/$(TOP)_$(3).spef \
                 MODE=$(2) FLOW_CORNERS=$(3) PATHS_SDC=$(4) \
                 $(call PNR,$(LOGS)/$(subst /,_,$(1))_$(2)_$(3).log,scripts/worst_paths.tcl) > /dev/null

$(HANDOFF_CHECK)/%/summary.txt: $(HANDOFF_SDC) $(HANDOFF_SPEF) scripts/worst_paths.tcl
	@mkdir -p $(LOGS)
	$(call handoff_timing,handoff_check,$(call path_mode,$*),$(call path_corner,$*),$(HANDOFF_VIEWS)/$(TOP)_$(call path_mode,$*).sdc)
	$(call check_log,$(LOGS)/handoff_check_$(subst /,_,$*).log)

handoff-sdc-check: $(foreach run,$(VIEW_RUNS),$(PATHS_DIR)/$(run)/summary.txt $(HANDOFF_CHECK)/$(run)/summary.txt)
	python3 scripts/same_timing.py $(PATHS_DIR) $(HANDOFF_CHECK) $(VIEW_MODES) -- $(VIEW_CORNERS)

# The comparison must fail on a plan A SDC that lost the case analysis on
# scan_en and the hold exception of the register request.
BAD_SDC_DIR   := $(HANDOFF_CHECK)/bad
BAD_SDC_LINES := -e '^set_case_analysis 0 \[get_ports scan_en\]$$' \
                 -e '^set_false_path -hold -from \[get_clocks reg_clk\] -to \[get_clocks core_clk\]$$'

handoff-sdc-check-fails: $(HANDOFF_VIEWS)/$(TOP)_plan_a.sdc $(PATHS_DIR)/plan_a/slow/summary.txt $(PATHS_DIR)/plan_a/fast/summary.txt
	@mkdir -p $(BAD_SDC_DIR) $(LOGS)
	@grep -v $(BAD_SDC_LINES) $< > $(BAD_SDC_DIR)/plan_a.sdc || true
	@[ $$(( $$(wc -l < $<) - $$(wc -l < $(BAD_SDC_DIR)/plan_a.sdc) )) -eq 2 ] || \
	    { echo "Error: the bad case's two lines are not in $<"; exit 1; }
	@for corner in slow fast; do \
	    $(call handoff_timing,handoff_check/bad,plan_a,$$corner,$(BAD_SDC_DIR)/plan_a.sdc) || exit 1; done
	@if python3 scripts/same_timing.py $(PATHS_DIR) $(BAD_SDC_DIR) plan_a -- slow fast > $(LOGS)/handoff_sdc_bad.log; then \
	    echo "Error: the comparison passed a hand-off SDC without two of its constraints"; exit 1; fi
	@tail -1 $(LOGS)/handoff_sdc_bad.log
	@echo "the comparison fails on the bad plan A SDC as it should"

.PHONY: handoff-sdc-check handoff-sdc-check-fails

# Pin order for the neighbours' floorplans
pin-order: $(FINAL_DEF)
	python3 scripts/pin_order.py $(FINAL_DEF) doc/pin_order.rst "$(LAYOUT_RUN)"

.PHONY: timing-summary pin-order
.PHONY: worst-paths

# Cell and wire delays of the routed block for the timed simulations
SDF_CORNERS  := slow fast
SDF_FILES    := $(foreach corner,$(SDF_CORNERS),$(BUILD)/final/$(TOP)_$(corner).sdf)

$(SDF_FILES): $(BUILD)/final/$(TOP)_%.sdf: $(FINAL) flow/lib/sdf.tcl
	@mkdir -p $(LOGS)
	$(call FLOW_ENV,final) STAGE_INPUT=$(FINAL) STAGE_SPEF=$(BUILD)/final/$(TOP).spef FLOW_CORNERS=$* \
	    SDF_OPTIONS="$(SDF_WRITE_OPTIONS)" $(call PNR,$(LOGS)/sdf_$*.log,flow/lib/sdf.tcl) > /dev/null

sdf: $(SDF_FILES)

# Plan A clock phases at every core_clk register clock pin, from static
# timing on the parasitics of the SDF files, without derates
CLOCK_PHASES := $(foreach corner,$(SDF_CORNERS),$(BUILD)/final/clock_phases_$(corner).tsv)

$(CLOCK_PHASES): $(BUILD)/final/clock_phases_%.tsv: $(FINAL) scripts/clock_phases.tcl
	@mkdir -p $(LOGS)
	$(call FLOW_ENV,final) STAGE_INPUT=$(FINAL) STAGE_SPEF=$(BUILD)/final/$(TOP).spef FLOW_CORNERS=$* \
	    PHASES_OUT=$@ $(call PNR,$(LOGS)/clock_phases_$*.log,scripts/clock_phases.tcl) > /dev/null
	@grep '^clock phases:' $(LOGS)/clock_phases_$*.log

clock-phases: $(CLOCK_PHASES)

.PHONY: sdf clock-phases

# ---------------------------------------------------------------------------
# Checks on the placed design
# ---------------------------------------------------------------------------
CHECK_ENV = CHECK_DEF=$(1) CHECK_STAGE=$(2) BLOCK_DIR=$(BLOCK_DIR)

FLOORPLAN_DEF := $(BUILD)/floorplan/floorplan.def
$(FLOORPLAN_DEF): $(FLOORPLAN)

check-floorplan: $(FLOORPLAN_DEF) $(PLACE_DEF)
	$(call CHECK_ENV,$(FLOORPLAN_DEF),floorplan) $(call PNR,$(LOGS)/check_floorplan_floorplan.log,scripts/check_floorplan.tcl) \
	    | grep -E '^(FAIL|OPEN|NOTE) |passed, .* failed' | sed 's/^/floorplan: /'
	$(call CHECK_ENV,$(PLACE_DEF),place) $(call PNR,$(LOGS)/check_floorplan_place.log,scripts/check_floorplan.tcl) \
	    | grep -E '^(FAIL|OPEN|NOTE) |passed, .* failed' | sed 's/^/place: /'

# The check must fail on a bad floorplan: misturned and unfixed macros, a
# missing keep-out, pins on the wrong edge or layer, split plan clocks.
check-floorplan-fails: $(PLACE_DEF)
	@mkdir -p $(LOGS)
	@if $(call CHECK_ENV,tests/cases/floorplan_bad.def,place) \
	    $(call PNR,$(LOGS)/check_floorplan_bad.log,scripts/check_floorplan.tcl) > /dev/null; then \
	    echo "Error: the floorplan check passed a bad floorplan"; exit 1; fi
	@for item in 'north row is R0' 'has a keep-out' 'is fixed' 'every pin on its edge' \
	             'clk_a and clk_b adjacent' 'signal pins on Metal5' 'chain 0'; do \
	    grep -q "^FAIL .*$$item" $(LOGS)/check_floorplan_bad.log || \
	        { echo "Error: the floorplan check missed: $$item"; exit 1; }; done
	@echo "floorplan check fails on tests/cases/floorplan_bad.def as it should"
	@echo 'check-floorplan/utilization-place  a stale row' > $(LOGS)/pending_stale
	@if CHECK_PENDING=$(LOGS)/pending_stale $(call CHECK_ENV,$(PLACE_DEF),place) \
	    $(call PNR,$(LOGS)/check_floorplan_stale.log,scripts/check_floorplan.tcl) > /dev/null; then \
	    echo "Error: the floorplan check kept a pending row whose item passes"; exit 1; fi
	@grep -q '^FAIL .*still lists check-floorplan/utilization-place' $(LOGS)/check_floorplan_stale.log || \
	    { echo "Error: the floorplan check missed the stale pending row"; exit 1; }
	@echo "floorplan check fails on a pending row whose item passes, as it should"

EQUIV_DIR    := $(BUILD)/equivalence

# The placed netlist has scan chains: compared in functional mode, with the
# chains' outputs tied low as in the RTL.
equivalence: $(PLACE_NETLIST) $(NETLIST)
	EQUIV_TIE_PORTS=scan_out EQUIV_CONSTANTS=scan_en=0 \
	$(call EQUIV,$(EQUIV_DIR),$(SYNTH_DIR)/reference.v,$(PLACE_NETLIST),$(SYNTH_DIR)/stages,$(SLOW_LIB) $(MACRO_SLOW_LIBS),$(CLOCKS)) \
	    > $(LOGS)/equivalence.log 2>&1 || { tail -5 $(LOGS)/equivalence.log; exit 1; }
	@tail -1 $(LOGS)/equivalence.log

EARLY_CORES    ?= 4
FUNCTION_CORES ?= 12

early: $(PLACE_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACE_DEF) -j $(EARLY_CORES) 2>&1 | tee $(LOGS)/early.log

signoff-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) 2>&1 \
	    | tee $(LOGS)/signoff_function.log

tool-versions:
	@$(TOOL_VERSIONS)

.PHONY: check-floorplan check-floorplan-fails equivalence early signoff-function tool-versions

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# The sign-off command on the routed block in every mode, and beside it the
# project's own checks of what it does not measure, each into a log and a
# verdict of its own. Every check runs, the verdicts are printed in list
# order once all have ended, and the last line counts the failures.
SIGNOFF_CORES ?= 12
# --record writes the run's figures to runs/signoff.csv; make release runs
# the release bars instead, which compare the run with that record
SIGNOFF_FLAGS ?= --record
CHECK_JOBS    ?= 4
CHECK_THREADS ?= 4
PROJECT_CHECKS := scan-shift scan-shift-fails four-state four-state-routed four-state-rtl four-state-fails \
                  plan-switch plan-switch-rtl plan-switch-fails plan-switch-timed-slow plan-switch-timed-fast \
                  plan-switch-timed-fails bench-timed-slow bench-timed-fast bench-timed-fails \
                  clock-report clock-report-fails route-drc route-drc-fails
CHECK_DIR     := $(LOGS)/checks

# The router's own DRC of the routed block, a project check beside the
# sign-off command's routing check.
# $(call route_drc_clean,REPORT)
define route_drc_clean
	@test -f $(1) || { echo "Error: $(1) not found"; exit 1; }
	@if grep -q 'violation type' $(1); then \
	    echo "Error: the router's DRC found $$(grep -c 'violation type' $(1)) violations, see $(1)"; exit 1; fi
	@echo "router DRC: no violation in $(1)"
endef

route-drc: $(ECO)
	$(call route_drc_clean,$(BUILD)/eco/eco_plan_a_drc.rpt)

route-drc-report:
	$(call route_drc_clean,$(ROUTE_DRC_REPORT))

route-drc-fails:
	@if $(MAKE) --no-print-directory route-drc-report ROUTE_DRC_REPORT=tests/cases/route_drc_bad.rpt > /dev/null 2>&1; then \
	    echo "Error: the router DRC check passed a report with violations"; exit 1; fi
	@echo "router DRC check fails on tests/cases/route_drc_bad.rpt as it should"

.PHONY: route-drc route-drc-report route-drc-fails

# The four-state run on the routed netlist too
four-state-routed: $(FINAL)
	$(MAKE) --no-print-directory four-state NETLIST=$(BUILD)/final/$(TOP).v

.PHONY: four-state-routed

# One project check; a check whose make fails for any reason is a FAIL.
$(CHECK_DIR)/%.verdict: FORCE
	@mkdir -p $(@D)
	@if $(MAKE) --no-print-directory $* THREADS=$(CHECK_THREADS) SIM_THREADS=$(CHECK_THREADS) \
	    > $(LOGS)/signoff_$*.log 2>&1; then echo PASS > $@; else echo FAIL > $@; fi

# The stages and SDF files are built first, so that checks side by side
# only read them. The timed runs are started first, because they take
# longest. A check without a verdict counts as failed.
#
# The checks' make is named through a variable, so that make -n prints the
# recipe below instead of running it with the sign-off command.
TIMED_CHECKS  := $(filter plan-switch-timed-% bench-timed-%,$(PROJECT_CHECKS))
CHECKS_MAKE    = $(MAKE) -j$(CHECK_JOBS) --no-print-directory

signoff: $(FINAL) handoff $(SDF_FILES)
	@mkdir -p $(LOGS)
	@rm -rf $(CHECK_DIR)
	@$(CHECKS_MAKE) $(foreach check,$(TIMED_CHECKS) $(filter-out $(TIMED_CHECKS),$(PROJECT_CHECKS)),$(CHECK_DIR)/$(check).verdict) \
	    > $(LOGS)/signoff_checks.log 2>&1 & checks=$$!; \
	failed=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 | tee $(LOGS)/signoff.log || true; \
	tail -1 $(LOGS)/signoff.log | grep -q '^SIGNOFF PASS' || failed=$$((failed + 1)); \
	wait $$checks || true; \
	for step in $(PROJECT_CHECKS); do \
	    verdict=$$(cat $(CHECK_DIR)/$$step.verdict 2>/dev/null || true); \
	    [ "$$verdict" = PASS ] || { verdict=FAIL; failed=$$((failed + 1)); }; \
	    printf '%-4s  %s\n' $$verdict $$step; \
	done; \
	echo "sign-off: $$failed failed"; \
	[ $$failed -eq 0 ]

# The release run: the sign-off command with its release bars, under which
# nothing may be pending, and every project check
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

.PHONY: signoff release

# The kit's extra DRC rules, which the command leaves out of every run of a
# block over 10,000 cells: a copy of the configuration with extra_rules set,
# judged by the DRC check alone in a folder of its own. Most of its time is
# the command's own preparation of the layout (1.6 to 5.3 hours here).
EXTRA_CONFIG := $(BUILD)/$(TOP)_extra.toml
EXTRA_OUT    := $(BUILD)/signoff_extra
EXTRA_CORES  ?= 8

drc-extra: $(FINAL)
	@mkdir -p $(LOGS)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(TOP).toml > $(EXTRA_CONFIG)
	@grep -q '^extra_rules = true$$' $(EXTRA_CONFIG) || { echo "Error: extra_rules not set in $(EXTRA_CONFIG)"; exit 1; }
	signoff run $(EXTRA_CONFIG) --only drc -j $(EXTRA_CORES) --out $(EXTRA_OUT) 2>&1 | tee $(LOGS)/drc_extra.log
	@tail -1 $(LOGS)/drc_extra.log | grep -q '^SIGNOFF PARTIAL' && ! grep -q '^FAIL' $(LOGS)/drc_extra.log

.PHONY: drc-extra

# Supply feed points under the chip's TopMetal2 straps, included by the
# sign-off configuration
FEED_POINTS  := signoff/$(TOP).feed.toml

feed-points: $(FINAL_DEF)
	python3 scripts/feed_points.py $(FINAL_DEF) > $(FEED_POINTS).new || { rm -f $(FEED_POINTS).new; exit 1; }
	mv $(FEED_POINTS).new $(FEED_POINTS)

.PHONY: feed-points

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Every step runs, into a log and a verdict of its own, and the last line
# counts them. Steps run side by side where no stage orders them, three at a
# time and at fixed thread counts, so that a rerun repeats its results.
CI_STEPS   := tools-present signoff-function synth floorplan place timing-place equivalence early check-floorplan \
              check-floorplan-fails model-check model-check-fails ci-four-state ci-plan-switch ci-scan-shift \
              clock-report-fails
CI_JOBS    := 3
CI_THREADS := 4
CI_DIR     := $(BUILD)/ci

# The project's simulations on the synthesized and placed netlists, each
# with the bad case that it must catch
ci-four-state: $(PLACE_NETLIST)
	$(MAKE) --no-print-directory four-state-rtl
	$(MAKE) --no-print-directory four-state four-state-fails NETLIST=$(PLACE_NETLIST)

ci-plan-switch: $(PLACE_NETLIST)
	$(MAKE) --no-print-directory plan-switch-rtl
	$(MAKE) --no-print-directory plan-switch plan-switch-fails NETLIST=$(PLACE_NETLIST)

ci-scan-shift: $(PLACE_NETLIST)
	$(MAKE) --no-print-directory scan-shift scan-shift-fails NETLIST=$(PLACE_NETLIST) CHAINS=$(BUILD)/place/scan_chains.tsv

.PHONY: ci-four-state ci-plan-switch ci-scan-shift

# Stages ahead of each step
AFTER_PLACE := timing-place equivalence early check-floorplan check-floorplan-fails ci-plan-switch ci-scan-shift clock-report-fails

$(CI_DIR)/floorplan.verdict: $(CI_DIR)/synth.verdict
$(CI_DIR)/place.verdict: $(CI_DIR)/floorplan.verdict
$(CI_DIR)/ci-four-state.verdict: $(CI_DIR)/synth.verdict
$(foreach step,$(AFTER_PLACE),$(CI_DIR)/$(step).verdict): $(CI_DIR)/place.verdict

# A step whose stage failed is not run and fails, rather than build the
# stage again beside the other steps that wait for it. Its lines are printed
# at once at its end, because make leaves output of recursive runs unsorted.
$(CI_DIR)/%.verdict:
	@mkdir -p $(LOGS) $(@D)
	@start=$$(date +%s); blocked=$$(sed -n 's/^FAIL //p' $^ /dev/null); \
	if [ -n "$$blocked" ]; then \
	    echo "Error: not run, because $$blocked failed" > $(LOGS)/ci_$*.log; verdict=FAIL; \
	elif $(MAKE) -j1 --no-print-directory $* THREADS=$(CI_THREADS) > $(LOGS)/ci_$*.log 2>&1; then \
	    verdict=PASS; \
	else \
	    verdict=FAIL; \
	fi; \
	{ printf '%-4s  %-22s %4d s\n' $$verdict $* $$(( $$(date +%s) - start )); \
	  if [ $* = timing-place ]; then cat $(TIMING_DIR)/place_*.summary 2>/dev/null | sed 's/^/      /' || true; fi; \
	  if [ $$verdict = FAIL ]; then tail -15 $(LOGS)/ci_$*.log | sed 's/^/      /'; fi; } > $@.lines; \
	cat $@.lines; \
	echo "$$verdict $*" > $@

# A step without a verdict counts as failed.
ci:
	@rm -rf $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) -j$(CI_JOBS) --output-sync=target --no-print-directory \
	    $(foreach step,$(CI_STEPS),$(CI_DIR)/$(step).verdict) || true; \
	passed=$$(cat $(CI_DIR)/*.verdict 2>/dev/null | grep -c '^PASS' || true); \
	echo "all steps in $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$(( $(words $(CI_STEPS)) - passed )) failed"; \
	[ $$passed -eq $(words $(CI_STEPS)) ]

.PHONY: ci

# Trial global route of the placed design, for channel widths and layer use
congestion: $(PLACE)
	$(call FLOW_ENV,congestion) STAGE_INPUT=$(PLACE) $(call PNR,$(LOGS)/congestion.log,flow/lib/congestion.tcl) > /dev/null
	@grep -E 'Total|overflow|Metal[1-5] ' $(LOGS)/congestion.log | tail -12

.PHONY: congestion

all: timing-place check-floorplan

clean:
	rm -rf $(BUILD)

.PHONY: all clean

# Layout picture of the routed design, for the README and run records
PICTURE      := $(BUILD)/picture/final.png

$(PICTURE): $(FINAL_DEF) scripts/layout_picture.tcl
	@mkdir -p $(dir $@)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(LOGS)/picture.log 2>&1

picture: $(PICTURE)

.PHONY: picture

# Any router script with the flow's settings, for looking into a stage
inspect:
	@mkdir -p $(LOGS)
	$(call FLOW_ENV,inspect) $(call PNR,$(LOGS)/inspect.log,$(SCRIPT))

.PHONY: inspect
