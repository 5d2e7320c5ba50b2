# ---------------------------------------------------------------------------
# clock_report.mk : clock skew and insertion delay targets
# ---------------------------------------------------------------------------
CLOCK_REPORT_DIR ?= $(BUILD)/clock_report
CLOCK_MODES      := plan_a plan_b

# The routed layout as sign-off reads it; CLOCK_DB takes a database instead,
# and CLOCK_SPEF parasitics in place of extraction. CLOCK_ESTIMATE=1 lets an
# unrouted layout through on placement estimates, which still fails.
CLOCK_DEF        ?= $(BUILD)/final/$(TOP).def
CLOCK_SPEF       ?=
CLOCK_ESTIMATE   ?= 0

CLOCK_ENV = CLOCK_OUT=$(1) CLOCK_DEF=$(CLOCK_DEF) CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) \
            CLOCK_ESTIMATE=$(CLOCK_ESTIMATE) CLOCK_PLAN_MODES="$(CLOCK_MODES)"

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
# Each mode is timed in a session of its own; the last step compares the
# port registers between the plans.
clock-report:
	@mkdir -p $(CLOCK_REPORT_DIR)
	@rm -f $(CLOCK_REPORT_DIR)/*.ports.tsv
	@failed=0; \
	for mode in $(CLOCK_MODES) plans; do \
	    log=$(CLOCK_REPORT_DIR)/$$mode.log; \
	    CLOCK_MODE=$$mode $(call CLOCK_ENV,$(CLOCK_REPORT_DIR)) \
	        $(call PNR,$$log,scripts/clock_report.tcl) > /dev/null 2>&1 || failed=1; \
	    if grep -q '^Clock report' $$log; then sed -n '/^Clock report/,$$p' $$log; else tail -5 $$log; fi; \
	    echo; \
	done; \
	exit $$failed

# ---------------------------------------------------------------------------
# The report on bad inputs
# ---------------------------------------------------------------------------
# It must fail on a skew limit that no tree meets, on a named parasitics file
# that is missing, and on a layout with one register clock driver removed.
# The placed database serves unless CLOCK_DB names another.
CLOCK_FAILS_DIR := $(CLOCK_REPORT_DIR)/fails

clock-report-fails: CLOCK_DB ?= $(PLACE)
clock-report-fails: CLOCK_ESTIMATE = 1

# $(call clock_must_fail,NAME,SETTINGS,LINE)
define clock_must_fail
	@if CLOCK_MODE=plan_a $(call CLOCK_ENV,$(CLOCK_FAILS_DIR)) $(2) \
	    $(call PNR,$(CLOCK_FAILS_DIR)/$(1).log,scripts/clock_report.tcl) > /dev/null 2>&1; then \
	    echo "Error: the clock report passed with $(1)"; exit 1; fi
	@grep -q '^FAIL $(3)' $(CLOCK_FAILS_DIR)/$(1).log || \
	    { echo "Error: the clock report missed: $(3)"; exit 1; }
	@echo "clock report fails with $(1): $$(grep -m1 '^FAIL $(3)' $(CLOCK_FAILS_DIR)/$(1).log)"
endef

clock-report-fails:
	@mkdir -p $(CLOCK_FAILS_DIR)
	$(call clock_must_fail,zero_skew_limit,CLOCK_SKEW_LIMIT=0,plan_a/core_clk/skew)
	$(call clock_must_fail,missing_spef,CLOCK_SPEF=$(CLOCK_FAILS_DIR)/missing.spef,plan_a: no parasitics file)
	@CLOCK_DAMAGED=$(CLOCK_FAILS_DIR)/damaged.odb $(call CLOCK_ENV,$(CLOCK_FAILS_DIR)) \
	    $(call PNR,$(CLOCK_FAILS_DIR)/remove_clock_driver.log,scripts/remove_clock_driver.tcl) | grep '^Removed'
	$(call clock_must_fail,removed_driver,CLOCK_DB=$(CLOCK_FAILS_DIR)/damaged.odb,plan_a: .* register clock pins are reached by no clock)

.PHONY: clock-report clock-report-fails
