# ==============================================================================
# checks.mk  Timing of the BIST select of release 2.2
# ==============================================================================

# Included after scripts/checks.mk, whose exceptions.mk gives the Liberty.

.PHONY: check-select check-select-case

# ------------------------------------------------------------------------------
# Paths from the BIST select
# ------------------------------------------------------------------------------

# Every path from u_mbist.active_reg is timed on the routed netlist in func
# and mbist, setup at SS and hold at SS, TT and FF, each corner in a timer
# run of its own. Each run must find paths to the macro inputs and to the
# clock gate enables, and every end must meet its check.
SELECT_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SELECT_SPEF    ?= $(FLOW_RESULTS)/6_final.spef
SELECT_SDC     ?= constraints/grade_1200mhz.sdc constraints/dfu.sdc
SELECT_DIR      = $(CHECK_DIR)/select
SELECT_RUNS     = func:SS:setup,hold func:TT:hold func:FF:hold mbist:SS:setup,hold mbist:TT:hold mbist:FF:hold

select_field = $(word $(2),$(subst :, ,$(1)))

# $(call select_run,MODE:CORNER:CHECKS,NETLIST,SPEF,SDC,FOLDER)
select_run = SELECT_LIBERTY="$(call timing_liberty,$(call select_field,$(1),2))" SELECT_NETLIST=$(2) SELECT_SPEF=$(3) \
             SELECT_SDC="$(4)" SELECT_MODE=$(call select_field,$(1),1) SELECT_CORNER=$(call select_field,$(1),2) \
             SELECT_CHECKS="$(subst $(comma), ,$(call select_field,$(1),3))" \
             SELECT_OUTPUT=$(5)/$(call select_field,$(1),1)_$(call select_field,$(1),2).tsv \
                 sta -no_init -no_splash -threads 1 -exit scripts/check_select.tcl \
                 > $(5)/$(call select_field,$(1),1)_$(call select_field,$(1),2).log 2>&1

comma := ,

check-select: $(foreach corner,SS TT FF,$(call timing_copies,$(corner)))
	@rm -rf $(SELECT_DIR)
	@mkdir -p $(SELECT_DIR)
	@$(foreach run,$(SELECT_RUNS),( $(call select_run,$(run),$(SELECT_NETLIST),$(SELECT_SPEF),$(SELECT_SDC),$(SELECT_DIR)) ) & ) wait
	@status=0; \
	for run in $(subst :,_,$(foreach run,$(SELECT_RUNS),$(call select_field,$(run),1):$(call select_field,$(run),2))); do \
	    grep -E '^(PASS|FAIL)  select timing:' $(SELECT_DIR)/$$run.log || echo "FAIL  select timing: no verdict in $(SELECT_DIR)/$$run.log"; \
	    grep -q '^SELECT WRITTEN' $(SELECT_DIR)/$$run.log || status=1; \
	done; \
	exit $$status

# The same check with the case analysis that held the select constant in
# release 2.1 must find no path in either mode. The synthesized netlist
# serves, since no path is looked for in its delays.
SELECT_CASE = tests/cases/select_constant

check-select-case: $(call timing_copies,SS)
	@mkdir -p $(CHECK_DIR)/cases/select
	@for mode in func mbist; do \
	    ! $(call select_run,$${mode}:SS:setup$(comma)hold,$(SYNTH_NETLIST),,$(SELECT_SDC) $(SELECT_CASE)/constant.sdc,$(CHECK_DIR)/cases/select) \
	        || { echo "FAIL  select timing case: $$mode passed with the select held constant"; exit 1; }; \
	done
	@cat $(CHECK_DIR)/cases/select/*_SS.log | grep '^FAIL' > $(CHECK_DIR)/cases/select.log || true
	$(call expect_failures,$(CHECK_DIR)/cases/select.log,$(SELECT_CASE)/expected.txt)
