# ==============================================================================
# checks.mk  Targets that the sign-off command does not measure
# ==============================================================================

include tools/sim.mk
include scripts/power_ratio.mk

.PHONY: checks checks-placed check-cases \
        check-vt check-hold-buffers check-gating check-spares check-xprop check-scan check-enables \
        check-vt-case check-hold-buffers-case check-gating-case check-spares-case check-xprop-case \
        check-scan-case check-enables-case check-cell-models-case check-spares-eco check-spares-eco-case \
        bump-sources check-bumps check-bumps-case check-views check-views-case

# The layout checks read the DEF of CHECK_STAGE: the routed design for
# sign-off, the placed one in CI.
CHECK_STAGE  ?= 6_final
CHECK_DIR    ?= build/checks
CHECK_DEF     = $(FLOW_RESULTS)/$(CHECK_STAGE).def
CHECK_LEFS    = $(call kit_lef,RVT LVT SLVT)

# The ECO's spare check reads the used list on its routed DEF. Its case reads
# the list on release 1.1's placed DEF, where every spare is still tied, so
# that CI can run it.
ECO_CHECK_DIR         = build/eco/checks
SPARES_ECO_DEF        = $(ECO_RESULTS)/6_final.def
SPARES_ECO_CASE_DEF  ?= $(FLOW_RESULTS)/3_place.def

include scripts/exceptions.mk

# The kit's cell models are read where they lie. Its dff.v is left out,
# since it defines the DFFHQN cells a second time.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                 asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                 asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
MACRO_MODELS   = $(wildcard tb/macros/*.v)

# $(call layout_check,SCRIPT,DEF,LOG[,ENVIRONMENT]) runs an OpenROAD check
# and shows its verdict lines. The exit status is the script's.
layout_check = ( mkdir -p $(dir $(3)); status=0; \
                 $(4) CHECK_DEF=$(2) CHECK_LEFS="$(CHECK_LEFS)" openroad -exit -no_init -no_splash scripts/$(1) \
                     > $(3) 2>&1 || status=$$?; \
                 grep -E '^(PASS|FAIL|NOTE|[A-Z]+ CHECK)' $(3); \
                 [ $$status -eq 0 ] || echo "log: $(3)"; exit $$status )

# $(call cell_aliases,NETLIST,OUTPUT) writes models of the LVT and SLVT cells.
cell_aliases = python3 scripts/cell_aliases.py --netlist $(1) --models $(CELL_MODELS) $(MACRO_MODELS) --output $(2)

# $(call expect_failures,LOG,LIST) passes when the log has a failure that
# begins with each line of the list.
expect_failures = while read -r item; do \
                      grep -qF "FAIL  $$item" $(1) || { echo "case: no failure '$$item' in $(1)"; exit 1; }; \
                  done < $(2)

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

checks: check-vt check-hold-buffers check-gating check-spares check-scan check-xprop check-enables check-bumps check-power check-views

checks-placed: CHECK_STAGE = 3_place
checks-placed: check-vt check-gating check-spares check-scan check-xprop check-bumps

check-cases: check-vt-case check-hold-buffers-case check-gating-case check-spares-case check-xprop-case \
             check-scan-case check-enables-case check-cell-models-case check-bumps-case check-power-case \
             check-views-case

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

check-vt:
	@$(call layout_check,check_vt.tcl,$(CHECK_DEF),$(CHECK_DIR)/vt.log)

check-hold-buffers:
	@$(call layout_check,check_hold_buffers.tcl,$(CHECK_DEF),$(CHECK_DIR)/hold_buffers.log)

check-gating:
	@$(call layout_check,check_gating.tcl,$(CHECK_DEF),$(CHECK_DIR)/gating.log)

check-spares:
	@$(call layout_check,check_spares.tcl,$(CHECK_DEF),$(CHECK_DIR)/spares.log)

check-spares-eco:
	@$(call layout_check,check_spares.tcl,$(SPARES_ECO_DEF),$(ECO_CHECK_DIR)/spares.log,CHECK_SPARES_USED=$(ECO_MAP))

check-vt-case:
	@! $(call layout_check,check_vt.tcl,tests/cases/vt_bad/layout.def,$(CHECK_DIR)/cases/vt.log)
	@grep -q '^FAIL  slvt share:' $(CHECK_DIR)/cases/vt.log

check-hold-buffers-case:
	@! $(call layout_check,check_hold_buffers.tcl,tests/cases/hold_buffers_bad/layout.def,$(CHECK_DIR)/cases/hold_buffers.log)
	@grep -q '^FAIL  hold buffers:' $(CHECK_DIR)/cases/hold_buffers.log

check-gating-case:
	@! $(call layout_check,check_gating.tcl,tests/cases/gating_bad/layout.def,$(CHECK_DIR)/cases/gating.log)
	@$(call expect_failures,$(CHECK_DIR)/cases/gating.log,tests/cases/gating_bad/expected.txt)

check-spares-case:
	@! $(call layout_check,check_spares.tcl,tests/cases/spares_bad/layout.def,$(CHECK_DIR)/cases/spares.log)
	@$(call expect_failures,$(CHECK_DIR)/cases/spares.log,tests/cases/spares_bad/expected.txt)

check-spares-eco-case:
	@! $(call layout_check,check_spares.tcl,$(SPARES_ECO_CASE_DEF),$(ECO_CHECK_DIR)/cases/spares.log,CHECK_SPARES_USED=$(ECO_MAP))
	@grep -q '^FAIL  used spares:' $(ECO_CHECK_DIR)/cases/spares.log

# ------------------------------------------------------------------------------
# Unknowns after reset
# ------------------------------------------------------------------------------

XPROP_NETLIST = $(SYNTH_NETLIST)

# $(call xprop,VIEW,SOURCES,PLUSARGS,LOG)
xprop = $(call simulate,dfu_xprop_tb,tests/xprop/dfu_xprop_tb.v $(2) $(MACRO_MODELS),$(CELL_MODELS),+view=$(1) $(3)) > $(4) 2>&1

check-xprop:
	@mkdir -p $(CHECK_DIR)/xprop
	@$(call xprop,rtl,$(RTL_FILES),,$(CHECK_DIR)/xprop/rtl.log) || { tail -20 $(CHECK_DIR)/xprop/rtl.log; exit 1; }
	@grep '^PASS  xprop rtl:' $(CHECK_DIR)/xprop/rtl.log
	@$(call cell_aliases,$(XPROP_NETLIST),$(CHECK_DIR)/xprop/aliases.v)
	@$(call xprop,netlist,$(XPROP_NETLIST) $(CHECK_DIR)/xprop/aliases.v,,$(CHECK_DIR)/xprop/netlist.log) \
	    || { tail -20 $(CHECK_DIR)/xprop/netlist.log; exit 1; }
	@grep '^PASS  xprop netlist:' $(CHECK_DIR)/xprop/netlist.log

check-xprop-case:
	@mkdir -p $(CHECK_DIR)/cases
	@! $(call xprop,rtl,$(RTL_FILES),$(shell cat tests/cases/xprop_x_reset/plusargs),$(CHECK_DIR)/cases/xprop.log)
	@grep '^FAIL  xprop rtl:' $(CHECK_DIR)/cases/xprop.log

check-cell-models-case:
	@mkdir -p $(CHECK_DIR)/cases
	@! $(call cell_aliases,tests/cases/cell_models_missing/netlist.v,$(CHECK_DIR)/cases/aliases.v) > $(CHECK_DIR)/cases/cell_models.log
	@grep -q '^FAIL  cell models: no model for 1 cells: NAND7x1_ASAP7_75t_R' $(CHECK_DIR)/cases/cell_models.log

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_REPORT = $(FLOW_DIR)/logs/asap7/dfu/base/3_1_place_gp_skip_io.log

# $(call scan_chains,DEF,REPORT,FOLDER) writes the netlist and chain table.
scan_chains = ( mkdir -p $(3) && CHECK_DEF=$(1) CHECK_LEFS="$(CHECK_LEFS)" CHECK_SCAN_REPORT=$(2) \
                CHECK_NETLIST=$(3)/dfu.v CHECK_CHAINS=$(3)/chains.txt \
                openroad -exit -no_init -no_splash scripts/scan_chains.tcl > $(3)/chains.log 2>&1 )

# $(call scan_shift,FOLDER) shifts through every chain of the netlist there.
scan_shift = ( $(call cell_aliases,$(1)/dfu.v,$(1)/aliases.v) && \
               $(call simulate,dfu_scan_tb,tests/scan/dfu_scan_tb.sv $(1)/dfu.v $(1)/aliases.v $(MACRO_MODELS),$(CELL_MODELS),$$(cat $(1)/chains.txt)) \
                   > $(1)/shift.log 2>&1 )

check-scan:
	@$(call scan_chains,$(CHECK_DEF),$(SCAN_REPORT),$(CHECK_DIR)/scan) || { grep -E '^(FAIL|NOTE)' $(CHECK_DIR)/scan/chains.log; exit 1; }
	@grep -E '^(FAIL|NOTE)' $(CHECK_DIR)/scan/chains.log
	@$(call scan_shift,$(CHECK_DIR)/scan) || { grep -E '^(PASS|FAIL|SCAN)' $(CHECK_DIR)/scan/shift.log; tail -5 $(CHECK_DIR)/scan/shift.log; exit 1; }
	@grep -E '^(PASS|FAIL|SCAN)' $(CHECK_DIR)/scan/shift.log
	@grep -q '^SCAN CHECK PASSED' $(CHECK_DIR)/scan/shift.log

# The broken links are made in a copy of the placed DEF.
check-scan-case: CHECK_STAGE = 3_place
check-scan-case:
	@mkdir -p $(CHECK_DIR)/cases/scan
	@! $(call scan_chains,$(CHECK_DEF),tests/cases/scan_report_missing/stitch_report.txt,$(CHECK_DIR)/cases/scan_report)
	@grep -q '^FAIL  scan chains: chain 8 is missing' $(CHECK_DIR)/cases/scan_report/chains.log
	@CHECK_DEF=$(CHECK_DEF) CHECK_LEFS="$(CHECK_LEFS)" CASE_DEF=$(CHECK_DIR)/cases/scan/layout.def \
	    openroad -exit -no_init -no_splash tests/cases/scan_broken_link/break_link.tcl > $(CHECK_DIR)/cases/scan/break.log 2>&1
	@$(call scan_chains,$(CHECK_DIR)/cases/scan/layout.def,$(SCAN_REPORT),$(CHECK_DIR)/cases/scan)
	@! $(call scan_shift,$(CHECK_DIR)/cases/scan)
	@$(call expect_failures,$(CHECK_DIR)/cases/scan/shift.log,tests/cases/scan_broken_link/expected.txt)

# ------------------------------------------------------------------------------
# Memory enables
# ------------------------------------------------------------------------------

BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
ENABLE_RUNS = idle quarter quarter_issues workload

# $(call enable_run,TEST,EXTRA TOPS,EXTRA SOURCES,LOG) runs one bench test
# with the monitor. A failing run is judged from its log.
enable_run = $(call simulate,dfu_tb dfu_enable_monitor $(2),$(RTL_FILES) $(BENCH_FILES) tests/enables/dfu_enable_monitor.sv \
                 $(3) $(MACRO_MODELS),$(CELL_MODELS),+test=$(1)) > $(4) 2>&1 || true

check-enables:
	@mkdir -p $(CHECK_DIR)/enables
	@$(foreach run,$(ENABLE_RUNS),$(call enable_run,$(run),,,$(CHECK_DIR)/enables/$(run).log);)
	@python3 scripts/check_enables.py $(foreach run,$(ENABLE_RUNS),$(run)=$(CHECK_DIR)/enables/$(run).log)

check-enables-case:
	@mkdir -p $(CHECK_DIR)/cases
	@$(call enable_run,idle,dfu_enable_fault,tests/cases/enables_idle_fault/fault.sv,$(CHECK_DIR)/cases/enables_idle.log)
	@! python3 scripts/check_enables.py idle=$(CHECK_DIR)/cases/enables_idle.log > $(CHECK_DIR)/cases/enables.log
	@$(call expect_failures,$(CHECK_DIR)/cases/enables.log,tests/cases/enables_idle_fault/expected.txt)

# ------------------------------------------------------------------------------
# Bump feed points
# ------------------------------------------------------------------------------

# The sign-off configuration feeds each supply at the straps under its bumps,
# so the committed points must follow the grid of the layout.
BUMP_SOURCES ?= signoff/bumps.toml
BUMP_FIRST   ?= 25,25

bump-sources:
	python3 scripts/bump_sources.py --def $(CHECK_DEF) --output $(BUMP_SOURCES) --first-bump $(BUMP_FIRST)

check-bumps:
	@python3 scripts/bump_sources.py --def $(CHECK_DEF) --output $(BUMP_SOURCES) --first-bump $(BUMP_FIRST) --check

check-bumps-case: CHECK_STAGE = 3_place
check-bumps-case:
	@mkdir -p $(CHECK_DIR)/cases
	@! python3 scripts/bump_sources.py --def $(CHECK_DEF) --output tests/cases/bumps_stale/bumps.toml --check \
	    > $(CHECK_DIR)/cases/bumps.log
	@$(call expect_failures,$(CHECK_DIR)/cases/bumps.log,tests/cases/bumps_stale/expected.txt)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The wrapper is timed with the block as its model and flat, at the corners
# that bind setup and hold. Each slack table takes one timer session.
VIEWS_CHECK_DIR     = $(CHECK_DIR)/views
VIEWS_CHECK_CORNERS = SS FF
VIEWS_LISTED       ?= tests/views/differences.txt
VIEWS_CASE          = tests/cases/views_arc_removed

# $(call views_slack,VIEW,CORNER,OUTPUT,ENVIRONMENT)
views_slack = $(4) VIEWS_VIEW=$(1) VIEWS_LIBERTY="$(call corner_liberty,$(2))" VIEWS_OUTPUT=$(3) \
              sta -no_init -no_splash -exit -threads 1 scripts/views_slack.tcl > $(3:.tsv=.log) 2>&1 \
              || { tail -20 $(3:.tsv=.log); exit 1; }

$(VIEWS_CHECK_DIR)/wrapper_%.spef: $(HANDOFF_DIR)/dfu_%.spef scripts/wrapper_spef.py
	@mkdir -p $(dir $@)
	@python3 scripts/wrapper_spef.py --instance u_dfu --input $< --output $@

$(VIEWS_CHECK_DIR)/flat_%.tsv: $(HANDOFF_NETLIST) $(VIEWS_CHECK_DIR)/wrapper_%.spef scripts/views_slack.tcl \
                               tests/views/dfu_wrapper.v tests/views/dfu_wrapper.sdc $(SDC_FILES)
	@$(call views_slack,flat,$*,$@,VIEWS_NETLIST=$(HANDOFF_NETLIST) VIEWS_SPEF=$(VIEWS_CHECK_DIR)/wrapper_$*.spef)

$(VIEWS_CHECK_DIR)/model_%.tsv: $(HANDOFF_DIR)/dfu_%.lib scripts/views_slack.tcl \
                                tests/views/dfu_wrapper.v tests/views/dfu_wrapper.sdc $(SDC_FILES)
	@mkdir -p $(dir $@)
	@$(call views_slack,model,$*,$@,VIEWS_MODEL=$<)

check-views: $(foreach corner,$(VIEWS_CHECK_CORNERS),$(VIEWS_CHECK_DIR)/model_$(corner).tsv $(VIEWS_CHECK_DIR)/flat_$(corner).tsv)
	@python3 scripts/compare_views.py --listed $(VIEWS_LISTED) \
	    $(foreach corner,$(VIEWS_CHECK_CORNERS),$(corner)=$(VIEWS_CHECK_DIR)/model_$(corner).tsv,$(VIEWS_CHECK_DIR)/flat_$(corner).tsv)

# The SS model loses one setup arc, and its port must fail against the flat
# netlist.
check-views-case: $(HANDOFF_DIR)/dfu_SS.lib $(VIEWS_CHECK_DIR)/flat_SS.tsv
	@mkdir -p $(CHECK_DIR)/cases/views
	@python3 $(VIEWS_CASE)/remove_arc.py --input $(HANDOFF_DIR)/dfu_SS.lib --output $(CHECK_DIR)/cases/views/dfu_SS.lib
	@$(call views_slack,model,SS,$(CHECK_DIR)/cases/views/model_SS.tsv,VIEWS_MODEL=$(CHECK_DIR)/cases/views/dfu_SS.lib)
	@! python3 scripts/compare_views.py --listed $(VIEWS_LISTED) \
	    SS=$(CHECK_DIR)/cases/views/model_SS.tsv,$(VIEWS_CHECK_DIR)/flat_SS.tsv > $(CHECK_DIR)/cases/views.log
	@$(call expect_failures,$(CHECK_DIR)/cases/views.log,$(VIEWS_CASE)/expected.txt)
	@grep -F -f $(VIEWS_CASE)/expected.txt $(CHECK_DIR)/cases/views.log
