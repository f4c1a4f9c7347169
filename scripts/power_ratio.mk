# ==============================================================================
# power_ratio.mk  Cell power of the workloads against full load
# ==============================================================================

.PHONY: check-power check-power-case

POWER_NETLIST ?= $(FLOW_RESULTS)/6_final.v
POWER_SPEF    ?= $(FLOW_RESULTS)/6_final.spef
POWER_SDC     ?= constraints/dfu.sdc
POWER_DIR      = $(CHECK_DIR)/power
POWER_CASE_DIR = $(CHECK_DIR)/cases/power

# Each run pairs a role of the ratio with the bench test that loads it. The
# extra runs are measured and shown against full load, without a limit.
POWER_RUNS       = full:workload quarter:quarter idle:idle
POWER_EXTRA_RUNS = quarter_issues:quarter_issues hits:hits
POWER_CASE_RUNS  = $(shell cat tests/cases/power_ratio_swapped/runs.txt)
power_role       = $(word 1,$(subst :, ,$(1)))
power_test       = $(word 2,$(subst :, ,$(1)))

# ------------------------------------------------------------------------------
# Activity over the power window
# ------------------------------------------------------------------------------

POWER_SOURCES = $(POWER_NETLIST) $(POWER_DIR)/aliases.v $(BENCH_FILES) $(MACRO_MODELS)

# $(call power_activity,TEST) runs one bench test on the netlist for its
# verdict and window, then again with the window's activity recorded. A
# failed run is judged from what it left.
power_activity = ( folder=$(POWER_DIR)/activity/$(1); rm -rf $$folder; mkdir -p $$folder; \
                   $(call simulate,dfu_tb,$(POWER_SOURCES),$(CELL_MODELS),+test=$(1)) > $$folder/bench.log 2>&1; \
                   window=$$(python3 scripts/power_ratio.py window $$folder/bench.log) && \
                   $(call simulate,dfu_tb dfu_power_window,$(POWER_SOURCES) tests/power/dfu_power_window.sv,$(CELL_MODELS),+test=$(1) $$window +power_vcd=$$folder/activity.vcd) \
                       > $$folder/activity.log 2>&1; true )

# ------------------------------------------------------------------------------
# Power of the routed netlist
# ------------------------------------------------------------------------------

# Typical Liberty of every threshold. The standard cells come first, since
# the first library sets the units (ps, fF) of the constraints. Where a
# library lies both plain and gzipped, the plain one is read.
power_kit_liberty  = $(filter-out %_FAKE.lib,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(1)_TT_nldm_*))
POWER_CELL_LIBERTY = $(foreach vt,RVT LVT SLVT,$(call power_kit_liberty,$(vt)))
POWER_LIBERTY      = $(filter-out $(addsuffix .gz,$(POWER_CELL_LIBERTY)),$(POWER_CELL_LIBERTY)) \
                     $(foreach macro,$(SRAM_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

# $(call power_report,VCD,FOLDER) writes the power reports of one activity.
power_report = ( mkdir -p $(2) && rm -f $(2)/annotation.txt $(2)/masters.txt $(2)/*.json && \
                 SIGNOFF_MODE=func POWER_LIBERTY="$(POWER_LIBERTY)" POWER_NETLIST=$(POWER_NETLIST) \
                 POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_SDC) POWER_VCD=$(1) POWER_MACROS="$(SRAM_MACROS)" \
                 POWER_OUTPUT=$(2) sta -no_init -no_splash -exit scripts/power_ratio.tcl > $(2)/sta.log 2>&1 )

# $(call power_reports,RUNS,FOLDER) measures the runs side by side, one
# thread each. The judged and the extra runs go in two turns to stay within
# four threads.
power_reports = $(foreach run,$(1),$(call power_report,$(POWER_DIR)/activity/$(call power_test,$(run))/activity.vcd,$(2)/$(call power_role,$(run))) &) wait

# $(call power_judge,RUNS,FOLDER,EXTRA RUNS) prints the verdicts and writes
# them to ratio.txt in the folder.
power_judge = python3 scripts/power_ratio.py judge --output $(2)/ratio.txt \
                  $(foreach run,$(1),--run $(call power_role,$(run)) $(POWER_DIR)/activity/$(call power_test,$(run)) $(2)/$(call power_role,$(run))) \
                  $(foreach run,$(3),--extra $(call power_role,$(run)) $(POWER_DIR)/activity/$(call power_test,$(run)) $(2)/$(call power_role,$(run)))

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

check-power:
	@rm -rf $(POWER_DIR)
	@mkdir -p $(POWER_DIR)
	@$(call cell_aliases,$(POWER_NETLIST),$(POWER_DIR)/aliases.v)
	@$(foreach run,$(POWER_RUNS) $(POWER_EXTRA_RUNS),$(call power_activity,$(call power_test,$(run)));)
	@$(call power_reports,$(POWER_RUNS),$(POWER_DIR))
	@$(call power_reports,$(POWER_EXTRA_RUNS),$(POWER_DIR))
	@$(call power_judge,$(POWER_RUNS),$(POWER_DIR),$(POWER_EXTRA_RUNS))

# The activity that check-power recorded is reused, and only the tests that
# lack it are simulated.
check-power-case:
	@rm -rf $(POWER_CASE_DIR)
	@mkdir -p $(POWER_CASE_DIR)
	@missing=""; \
	for test in $(sort $(foreach run,$(POWER_CASE_RUNS),$(call power_test,$(run)))); do \
	    test -s $(POWER_DIR)/activity/$$test/activity.vcd || missing="$$missing $$test"; \
	done; \
	if [ -n "$$missing" ]; then \
	    mkdir -p $(POWER_DIR) && $(call cell_aliases,$(POWER_NETLIST),$(POWER_DIR)/aliases.v) || exit 1; \
	    for test in $$missing; do $(call power_activity,$$test); done; \
	fi
	@$(call power_reports,$(POWER_CASE_RUNS),$(POWER_CASE_DIR))
	@! $(call power_judge,$(POWER_CASE_RUNS),$(POWER_CASE_DIR)) > $(POWER_CASE_DIR)/judge.log
	@$(call expect_failures,$(POWER_CASE_DIR)/ratio.txt,tests/cases/power_ratio_swapped/expected.txt)
