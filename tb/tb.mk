# ---------------------------------------------------------------------------
# tb.mk : four-state, plan switch and scan shift simulations
# ---------------------------------------------------------------------------
SIMS_DIR        := build/sims
SIM_CELL_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS       = $(SIM_CELL_DIR)/sg13g2_stdcell.v $(SIM_CELL_DIR)/sg13g2_udp.v \
                   $(foreach macro,$(MACROS),$(SIM_SRAM_DIR)/$(macro).v) \
                   $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SIM_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_PACKAGES     = rtl/axm_pkg.sv rtl/axm_tables_pkg.sv rtl/constellation_pkg.sv
SEED            ?= 1

# NETLIST on the command line picks the design of every run below, and
# NETLIST=rtl picks the RTL. Without it each run takes its own default.
ifeq ($(origin NETLIST),command line)
FOUR_STATE_DESIGN   = $(NETLIST)
PLAN_SWITCH_DESIGN  = $(NETLIST)
SCAN_NETLIST        = $(NETLIST)
else
FOUR_STATE_DESIGN   = $(firstword $(wildcard $(BUILD)/place/$(TOP).v) $(BUILD)/synth/$(TOP).v)
PLAN_SWITCH_DESIGN  = $(firstword $(wildcard $(BUILD)/final/$(TOP).v $(BUILD)/place/$(TOP).v) \
                                  $(BUILD)/synth/$(TOP).v)
SCAN_NETLIST        = $(BUILD)/final/$(TOP).v
endif
# The table must come from the same layout run as the netlist: a table of
# another placement fails the check of flop positions.
CHAINS             ?= $(BUILD)/final/scan_chains.tsv

# Name of a design in log names: rtl, or the folder of the netlist
sim_tag = $(if $(filter rtl,$(1)),rtl,$(notdir $(patsubst %/,%,$(dir $(1)))))

# Sources and options of a design: $(call sim_design,DESIGN)
sim_design = -DFUNCTIONAL -Itb $(call SIM_LIBRARY,$(SIM_MODELS)) \
             $(if $(filter rtl,$(1)),$(RTL_FILES),-DGATE_LEVEL $(SIM_NETLIST_OPTIONS) $(SIM_PACKAGES) $(1))

# A run passes on exit status 0 and its own PASS line as the last line of
# the log, and prints that line and its time: $(call sim_pass,LOG,NAME,COMMAND)
define sim_pass
	@mkdir -p $(SIMS_DIR)
	@start=$$(date +%s); status=0; $(3) > $(1) 2>&1 || status=$$?; \
	 seconds=$$(( $$(date +%s) - start )); \
	 if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1))" = 'PASS $(2)' ]; then \
	     echo "PASS $(2) ($(notdir $(1)), $$seconds s)"; \
	 else \
	     tail -25 $(1); echo "Error: $(2) failed with status $$status, see $(1)"; exit 1; fi
endef

# A bad case passes only where the run fails with the reason given as an
# extended pattern: $(call sim_catch,LOG,NAME,PATTERN,COMMAND)
define sim_catch
	@mkdir -p $(SIMS_DIR)
	@start=$$(date +%s); status=0; $(4) > $(1) 2>&1 || status=$$?; \
	 seconds=$$(( $$(date +%s) - start )); \
	 if [ $$status -ne 0 ] && tail -n 1 $(1) | grep -Eq '^FAIL $(2): $(3)'; then \
	     echo "caught: $$(tail -n 1 $(1)) ($$seconds s)"; \
	 else \
	     tail -25 $(1); echo "Error: $(2) did not fail as expected (status $$status), see $(1)"; exit 1; fi
endef

define sim_need
	@for file in $(1); do \
	    if [ "$$file" != rtl ] && [ ! -f "$$file" ]; then echo "Error: $$file not found"; exit 1; fi; done
endef

# ---------------------------------------------------------------------------
# Four-state run after reset
# ---------------------------------------------------------------------------
four_state_run = $(call SIM_RUN,four_state_tb,$(call sim_design,$(1)) model/axm_model_pkg.sv \
                 tb/axm_tb_pkg.sv tb/four_state_tb.sv +seed=$(SEED))
FOUR_STATE_LOG = $(SIMS_DIR)/four_state_$(call sim_tag,$(FOUR_STATE_DESIGN))

four-state:
	$(call sim_need,$(FOUR_STATE_DESIGN))
	$(call sim_pass,$(FOUR_STATE_LOG).log,four_state,$(call four_state_run,$(FOUR_STATE_DESIGN)))

four-state-rtl:
	@$(MAKE) --no-print-directory four-state NETLIST=rtl

# dec_valid must be caught unknown where the decoder reset is never asserted
# and, on a netlist, where its register has lost its reset. On a netlist with
# scan chains, scan_out must be caught unknown where a chain's last flop
# reaches it in functional mode.
four-state-fails:
	$(call sim_need,$(FOUR_STATE_DESIGN))
	$(call sim_catch,$(FOUR_STATE_LOG)_no_dec_reset.log,four_state,dec_valid is x,$(call four_state_run,$(FOUR_STATE_DESIGN)) +skip_reset=dec)
ifeq ($(FOUR_STATE_DESIGN),rtl)
	@echo "dec_valid register and scan output mutants: netlists only"
else
	python3 scripts/netlist_mutant.py dec-valid-no-reset $(FOUR_STATE_DESIGN) $(FOUR_STATE_LOG)_mutant.v
	$(call sim_catch,$(FOUR_STATE_LOG)_mutant.log,four_state,dec_valid is x,$(call four_state_run,$(FOUR_STATE_LOG)_mutant.v))
	@if grep -q scan_out_gate_7 $(FOUR_STATE_DESIGN); then \
	    python3 scripts/netlist_mutant.py scan-out-ungated $(FOUR_STATE_DESIGN) $(FOUR_STATE_LOG)_scan_mutant.v; \
	else echo "scan output mutant: the netlist has no scan chains"; fi
	$(if $(shell grep -l scan_out_gate_7 $(FOUR_STATE_DESIGN) 2>/dev/null),$(call sim_catch,$(FOUR_STATE_LOG)_scan_mutant.log,four_state,scan_out is,$(call four_state_run,$(FOUR_STATE_LOG)_scan_mutant.v)))
endif

.PHONY: four-state four-state-rtl four-state-fails

# ---------------------------------------------------------------------------
# Plan switch
# ---------------------------------------------------------------------------
PLAN_SWITCH_FILES = model/axm_model_pkg.sv tb/axm_tb_pkg.sv tb/plan_switch_tb.sv
plan_switch_run   = $(call SIM_RUN,plan_switch_tb,$(call sim_design,$(1)) $(PLAN_SWITCH_FILES) +seed=$(SEED))
PLAN_SWITCH_RUN   = $(call plan_switch_run,$(PLAN_SWITCH_DESIGN))
PLAN_SWITCH_LOG   = $(SIMS_DIR)/plan_switch_$(call sim_tag,$(PLAN_SWITCH_DESIGN))

plan-switch:
	$(call sim_need,$(PLAN_SWITCH_DESIGN))
	$(call sim_pass,$(PLAN_SWITCH_LOG).log,plan_switch,$(PLAN_SWITCH_RUN))

plan-switch-rtl:
	@$(MAKE) --no-print-directory plan-switch NETLIST=rtl

# A core_clk phase cut short after a switch and on plan A before any, a host
# commit skipped and one made twice, and on a netlist the plan mux with plain
# AND cells for its latch gates
plan-switch-fails:
	$(call sim_need,$(PLAN_SWITCH_DESIGN))
	$(call sim_catch,$(PLAN_SWITCH_LOG)_glitch.log,plan_switch,core_clk (low|high) phase of,$(PLAN_SWITCH_RUN) +inject=glitch)
	$(call sim_catch,$(PLAN_SWITCH_LOG)_glitch_plan_a.log,plan_switch,core_clk (low|high) phase of,$(PLAN_SWITCH_RUN) +inject=glitch_plan_a +switches=0)
	@grep -Eq '^error .*: core_clk rising edges .* apart on plan A' $(PLAN_SWITCH_LOG)_glitch_plan_a.log || \
	    { echo "Error: the period check missed the glitch on plan A"; exit 1; }
	$(call sim_catch,$(PLAN_SWITCH_LOG)_skip.log,plan_switch,.*host fields of terminal,$(PLAN_SWITCH_RUN) +inject=skip_commit)
	@grep -q 'CTX0 took .* write cycles' $(PLAN_SWITCH_LOG)_skip.log || \
	    { echo "Error: the write count missed the skipped commit"; exit 1; }
	$(call sim_catch,$(PLAN_SWITCH_LOG)_repeat.log,plan_switch,CTX0 took [0-9]+ write cycles,$(PLAN_SWITCH_RUN) +inject=repeat_commit)
ifeq ($(PLAN_SWITCH_DESIGN),rtl)
	@echo "plan mux gate mutant: netlists only"
else
	python3 scripts/netlist_mutant.py plan-mux-and-gates $(PLAN_SWITCH_DESIGN) $(PLAN_SWITCH_LOG)_mutant.v
	$(call sim_catch,$(PLAN_SWITCH_LOG)_mutant.log,plan_switch,core_clk (low|high) phase of,$(call plan_switch_run,$(PLAN_SWITCH_LOG)_mutant.v))
endif

.PHONY: plan-switch plan-switch-rtl plan-switch-fails

# ---------------------------------------------------------------------------
# Plan switch with the layout's delays
# ---------------------------------------------------------------------------
# The routed netlist with its cell and wire delays at one corner, probed at
# the plan mux, the SRAM clock pins and every core_clk register of the
# chains: $(call timed_run,PLUSARGS)
CORNER          ?= slow
TIMED_NETLIST    = $(BUILD)/final/$(TOP).v
TIMED_SDF        = $(BUILD)/final/$(TOP)_$(CORNER).sdf
TIMED_DIR        = $(SIMS_DIR)/plan_switch_timed_$(CORNER)
TIMED_CHAINS     = $(BUILD)/final/scan_chains.tsv
timed_run        = $(call SIM_RUN,plan_switch_tb,-DFUNCTIONAL -Itb -I$(TIMED_DIR) -DREGISTER_CLOCK_PINS -DLAYOUT_DELAYS \
                   $(call SIM_LIBRARY,$(SIM_MODELS)) -DGATE_LEVEL $(call SIM_SDF,plan_switch_tb.dut,$(TIMED_SDF)) \
                   $(SIM_PACKAGES) $(TIMED_NETLIST) $(PLAN_SWITCH_FILES) +seed=$(SEED) $(1)) 2>&1 | $(SIM_SDF_FILTER)

define timed_prepare
	$(call sim_need,$(TIMED_NETLIST) $(TIMED_SDF) $(TIMED_CHAINS))
	@mkdir -p $(TIMED_DIR)
	python3 scripts/scan_chains.py clock-pins $(TIMED_CHAINS) core_clk $(TIMED_DIR)/register_clock_pins.svh
endef

plan-switch-timed: $(TIMED_SDF)
	$(timed_prepare)
	$(call sim_pass,$(TIMED_DIR)/plan_switch.log,plan_switch,$(call timed_run))
	@grep -E '^(core_clk|CTX clock|register clock|plan A before|after the first|pins with)' $(TIMED_DIR)/plan_switch.log

plan-switch-timed-slow plan-switch-timed-fast: plan-switch-timed-%:
	@$(MAKE) --no-print-directory plan-switch-timed CORNER=$*

# A core_clk phase cut short in the first switch pair, and one on plan A in a
# run without switches, each of which must be caught at the plan mux and again
# at the register clock pins after the tree
plan-switch-timed-fails: $(TIMED_SDF)
	$(timed_prepare)
	$(call sim_catch,$(TIMED_DIR)/plan_switch_glitch.log,plan_switch,core_clk (low|high) phase of,$(call timed_run,+inject=glitch +switches=1))
	@grep -Eq '^error .*: register .* clock (low|high) phase of' $(TIMED_DIR)/plan_switch_glitch.log || \
	    { echo "Error: the register clock pins missed the cut phase"; exit 1; }
	$(call sim_catch,$(TIMED_DIR)/plan_switch_glitch_plan_a.log,plan_switch,core_clk (rising|falling) edges .* apart on plan A,$(call timed_run,+inject=glitch_plan_a +switches=0))
	@grep -Eq '^error .*: register .* clock (rising|falling) edges .* apart on plan A' $(TIMED_DIR)/plan_switch_glitch_plan_a.log || \
	    { echo "Error: the register clock pins missed the glitch on plan A"; exit 1; }

.PHONY: plan-switch-timed plan-switch-timed-slow plan-switch-timed-fast plan-switch-timed-fails

# ---------------------------------------------------------------------------
# Top bench with the layout's delays
# ---------------------------------------------------------------------------
# The top bench on the routed netlist with its cell and wire delays at one
# corner (the SDF of the plan switch runs above): each of the bench's runs
# as the sign-off configuration lists them, one simulation each, every burst
# checked against the reference model as on the RTL. A plus joins tests that
# run in one simulation. In scan capture the bench drives dec_ready 4 ns
# after the scan_clk edge at the pin and records the decoder port 35 ns after
# it: within the shift mode's budgets of 0 to 8 ns from the mean clock
# arrival for inputs and 8 ns before the next edge for outputs, at arrivals
# of 0.9 ns (fast) to 2.1 ns (slow).
comma              := ,
BENCH_TIMED_RUNS   ?= workload short_bursts modulations framing backpressure host frequency_offsets \
                      requests reset_core reset_dec reset_reg+reset_windows plan_switch
BENCH_TIMED_JOBS   ?= 1
BENCH_SCAN_TIMES   := +scan_drive_ns=4.0 +scan_record_ns=35.0
BENCH_TIMED_DIR     = $(SIMS_DIR)/bench_timed_$(CORNER)
BENCH_FILES         = model/axm_model_pkg.sv tb/axm_tb_pkg.sv tb/axm_tb.sv
bench_timed_run     = $(call SIM_RUN,axm_tb,-DFUNCTIONAL -Itb $(call SIM_LIBRARY,$(SIM_MODELS)) -DGATE_LEVEL \
                      $(call SIM_SDF,axm_tb.dut,$(TIMED_SDF)) $(SIM_PACKAGES) $(TIMED_NETLIST) $(BENCH_FILES) \
                      +seed=$(SEED) $(BENCH_SCAN_TIMES) $(1)) 2>&1 | $(SIM_SDF_FILTER)

# The bench's own verdict: BENCH PASS as the last line and no BENCH FAIL line
# anywhere: $(call bench_pass,LOG,COMMAND)
define bench_pass
	@mkdir -p $(dir $(1))
	@start=$$(date +%s); status=0; $(2) > $(1) 2>&1 || status=$$?; \
	 seconds=$$(( $$(date +%s) - start )); \
	 if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1))" = 'BENCH PASS' ] && ! grep -q '^BENCH FAIL' $(1); then \
	     echo "PASS bench ($(notdir $(1)), $$seconds s)"; \
	 else \
	     tail -25 $(1); echo "Error: the bench failed with status $$status, see $(1)"; exit 1; fi
endef

bench-timed-one-%: $(TIMED_SDF)
	$(call bench_pass,$(BENCH_TIMED_DIR)/$*.log,$(call bench_timed_run,+test=$(subst +,$(comma),$*)))

# Every run, each to its end, then a line of each run's deliveries
bench-timed: $(TIMED_SDF)
	$(call sim_need,$(TIMED_NETLIST) $(TIMED_SDF))
	@status=0; $(MAKE) --no-print-directory -k -j$(BENCH_TIMED_JOBS) CORNER=$(CORNER) \
	    $(addprefix bench-timed-one-,$(BENCH_TIMED_RUNS)) || status=1; \
	 for run in $(BENCH_TIMED_RUNS); do \
	     printf '%-26s %s\n' $$run "$$(grep -h '^delivered ' $(BENCH_TIMED_DIR)/$$run.log 2>/dev/null || echo 'no result')"; \
	 done; \
	 exit $$status

bench-timed-slow bench-timed-fast: bench-timed-%:
	@$(MAKE) --no-print-directory bench-timed CORNER=$*

# The layout's delays must show: at the slow corner with clk_a at 6.0 ns,
# shorter than the longest register paths, the decoder port must carry wrong
# or unknown data, while the same netlist without delays passes at that
# period.
BENCH_SHORT_PERIOD := 6.0
BENCH_SHORT_LOG    := $(SIMS_DIR)/bench_timed_short/bench.log
bench-timed-short: CORNER = slow
bench-timed-short: $(BUILD)/final/$(TOP)_slow.sdf
	$(call bench_pass,$(BENCH_SHORT_LOG),$(call bench_timed_run,+test=modulations +period_ns=$(BENCH_SHORT_PERIOD)))

bench-timed-fails: $(BUILD)/final/$(TOP)_slow.sdf
	$(call sim_need,$(TIMED_NETLIST))
	$(call bench_pass,$(SIMS_DIR)/bench_no_delays_short/bench.log,$(call SIM_RUN,axm_tb,$(call sim_design,$(TIMED_NETLIST)) \
	    $(BENCH_FILES) +seed=$(SEED) +test=modulations +period_ns=$(BENCH_SHORT_PERIOD)))
	@if $(MAKE) --no-print-directory bench-timed-short > /dev/null 2>&1; then \
	     echo "Error: the bench passed with clk_a at $(BENCH_SHORT_PERIOD) ns and the slow corner's delays"; exit 1; fi
	@first=$$(grep -m 1 '^BENCH FAIL' $(BENCH_SHORT_LOG)); \
	 if echo "$$first" | grep -Eq '(unknown value at the decoder port|burst [0-9]+ .*(LLR word expected|descriptor expected|words received))$$'; then \
	     echo "caught: $$first"; \
	 else \
	     tail -25 $(BENCH_SHORT_LOG); echo "Error: the bench failed, but not at the decoder port"; exit 1; fi

.PHONY: bench-timed bench-timed-slow bench-timed-fast bench-timed-short bench-timed-fails

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
SCAN_TAG     = $(call sim_tag,$(SCAN_NETLIST))
SCAN_DIR     = $(SIMS_DIR)/scan_$(SCAN_TAG)
SCAN_RUN     = $(call SIM_RUN,scan_shift_tb,-DFUNCTIONAL -I$(SCAN_DIR) $(SIM_NETLIST_OPTIONS) \
               $(call SIM_LIBRARY,$(SIM_MODELS)) $(1) tb/scan_shift_tb.sv +seed=$(SEED))

scan-shift:
	$(call sim_need,$(SCAN_NETLIST) $(CHAINS))
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py include $(CHAINS) $(SCAN_DIR)/scan_chains.svh
	$(call sim_pass,$(SCAN_DIR)/scan_shift.log,scan_shift,$(call SCAN_RUN,$(SCAN_NETLIST)))
	@grep -E '^(chain | +[0-9]+ )' $(SCAN_DIR)/scan_shift.log

# A copy of the netlist whose longest chain skips one flop; that chain alone
# must fail, one edge short.
scan-shift-fails:
	$(call sim_need,$(SCAN_NETLIST) $(CHAINS))
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py include $(CHAINS) $(SCAN_DIR)/scan_chains.svh
	python3 scripts/scan_chains.py break $(SCAN_NETLIST) $(CHAINS) $(SCAN_DIR)/broken.v | tee $(SCAN_DIR)/broken.txt
	$(call sim_catch,$(SCAN_DIR)/scan_shift_broken.log,scan_shift,chain [0-9]+ .* shows its input after,$(call SCAN_RUN,$(SCAN_DIR)/broken.v))
	@chain=$$(sed -n 's/.*: chain \([0-9]*\) position .*/\1/p' $(SCAN_DIR)/broken.txt); \
	 rows=$$(grep -E '^ +[0-9]+ .*FAIL$$' $(SCAN_DIR)/scan_shift_broken.log); \
	 echo "$$rows" | awk -v chain=$$chain 'NR == 1 && $$1 == chain && $$4 == $$3 - 1 { ok = 1 } END { exit !(ok && NR == 1) }' || \
	     { echo "Error: expected chain $$chain alone to fail one edge short:"; echo "$$rows"; exit 1; }

# The bench and the bad case on eight short chains of the kit's scan cells
scan-shift-case:
	@$(MAKE) --no-print-directory scan-shift scan-shift-fails \
	    NETLIST=tests/cases/scan_chains_case.v CHAINS=tests/cases/scan_chains_case.tsv

.PHONY: scan-shift scan-shift-fails scan-shift-case

# ---------------------------------------------------------------------------
# Model against the channel
# ---------------------------------------------------------------------------
MODEL_CHECK_RUN = $(call SIM_RUN,axm_model_check,rtl/axm_pkg.sv rtl/axm_tables_pkg.sv model/axm_model_pkg.sv \
                  tb/axm_tb_pkg.sv model/axm_model_check.sv +seed=$(SEED))

model-check:
	$(call sim_pass,$(SIMS_DIR)/model_check.log,model_check,$(MODEL_CHECK_RUN))

# The outer radius an eighth low must leave the radius tolerance
model-check-fails:
	$(call sim_catch,$(SIMS_DIR)/model_check_radius.log,model_check,rho[0-2] [0-9]+.*tolerance,$(MODEL_CHECK_RUN) +inject=radius)

.PHONY: model-check model-check-fails
