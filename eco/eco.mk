# ==============================================================================
# eco.mk  Release 1.2 layout by spare gates and metal
# ==============================================================================

# Included after function.mk, flow.mk, backend.mk and handoff.mk.

ECO_RESULTS  = $(FLOW_DIR)/results/asap7/dfu/eco
ECO_REPORTS  = $(FLOW_DIR)/reports/asap7/dfu/eco
ECO_LOGS     = $(FLOW_DIR)/logs/asap7/dfu/eco
ECO_MAP      = eco/spares.tsv
ECO_START    = $(FLOW_RESULTS)/6_final.odb

# The change may use M2 to M4 and the vias up to V3. The layers above keep
# their wires.
ECO_LAYERS   = M2-M4

ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=flow/config.mk \
                WORK_HOME=$(FLOW_DIR) \
                FLOW_VARIANT=eco \
                RESULTS_DIR=$(ECO_RESULTS) \
                REPORTS_DIR=$(ECO_REPORTS) \
                LOG_DIR=$(ECO_LOGS) \
                OBJECTS_DIR=$(FLOW_DIR)/objects/asap7/dfu/eco \
                OPENROAD_EXE=$(LAYOUT_EXE) \
                NUM_CORES=$(FLOW_CORES) \
                SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
                -o $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil

.PHONY: eco eco-synth eco-layout eco-timing eco-timing-case eco-views eco-handoff eco-layout-checks

eco: eco-synth eco-layout eco-timing eco-views

# ------------------------------------------------------------------------------
# Patched RTL, synthesized
# ------------------------------------------------------------------------------

# The netlist of the patched RTL is the reference of the equivalence checks
# on the ECO's layout. It is made by the release's own synthesis script.
ECO_SYNTH_DIR   = build/eco/synth
ECO_SYNTH_STAMP = $(ECO_SYNTH_DIR)/synthesis.done
ECO_RTL_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

$(ECO_SYNTH_STAMP): $(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow/flow.mk
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTHESIS_ENV) SYNTHESIS_OUTPUT=$(ECO_SYNTH_DIR) SYNTHESIS_SOURCES="$(ECO_RTL_FILES)" \
	    $(RUN_SYNTHESIS) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	touch $@

eco-synth: eco-sources
	@$(MAKE) --no-print-directory $(ECO_SYNTH_STAMP)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The spare gates are wired on the routed database of release 1.1, and only
# the nets that the change touches are routed again. The database then takes
# the flow's last step, which extracts it and writes the DEF, netlist and GDS.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_START) eco/eco.tcl $(ECO_MAP) tools/eco_layers.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_START=$(ECO_START) ECO_MAP=$(ECO_MAP) ECO_LAYERS=$(ECO_LAYERS) ECO_LAYER_HOOK=tools/eco_layers.tcl
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

# The GDS is streamed from the final DEF, so the two steps run in turn even
# under make -j.
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW_MAKE) do-6_report
	$(ECO_FLOW_MAKE) do-gds

eco-layout: final
	@$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.def

# ------------------------------------------------------------------------------
# Timing of the change
# ------------------------------------------------------------------------------

# The rewired pins and every register that the change reaches are timed in
# each mode at SS and FF, on release 1.1 and on the ECO's layout, each on its
# own extraction.
ECO_TIMING = build/eco/timing

eco-timing: eco-layout
	mkdir -p $(ECO_TIMING)
	$(FLOW_MAKE) run RUN_SCRIPT=eco/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing_release_1_1 \
	    ECO_TIMING_ODB=$(FLOW_RESULTS)/6_final.odb ECO_MAP=$(ECO_MAP) ECO_TIMING_OUTPUT=$(ECO_TIMING)/release_1_1.tsv
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=eco/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing_release_1_2 \
	    ECO_TIMING_ODB=$(ECO_RESULTS)/6_final.odb ECO_MAP=$(ECO_MAP) ECO_TIMING_OUTPUT=$(ECO_TIMING)/release_1_2.tsv
	python3 eco/eco_timing.py $(ECO_TIMING)/release_1_1.tsv $(ECO_TIMING)/release_1_2.tsv

# A table with a negative slack must fail the comparison.
ECO_TIMING_CASE = tests/cases/eco_timing_negative

eco-timing-case:
	mkdir -p $(ECO_TIMING)
	! python3 eco/eco_timing.py $(ECO_TIMING_CASE)/before.tsv $(ECO_TIMING_CASE)/after.tsv > $(ECO_TIMING)/case.log
	$(call expect_failures,$(ECO_TIMING)/case.log,$(ECO_TIMING_CASE)/expected.txt)

# ------------------------------------------------------------------------------
# Hand-off views of release 1.2
# ------------------------------------------------------------------------------

ECO_VIEWS_BUILT = build/eco/views
ECO_VIEWS       = views/release_1_2

eco-views: eco-layout
	@$(MAKE) --no-print-directory views HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF_DIR=$(ECO_VIEWS_BUILT)

eco-handoff: eco-views
	mkdir -p $(ECO_VIEWS)
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF_DIR=$(ECO_VIEWS_BUILT) VIEWS_DIR=$(ECO_VIEWS)

# ------------------------------------------------------------------------------
# Own checks of release 1.2
# ------------------------------------------------------------------------------

# The project's layout, scan, power, enable and view checks run again on the
# ECO's layout, with the patched RTL and bench where a check simulates.
eco-layout-checks: eco
	$(MAKE) --no-print-directory -k check-vt check-hold-buffers check-gating check-scan check-xprop check-enables \
	    check-bumps check-power check-views \
	    CHECK_DEF=$(ECO_RESULTS)/6_final.def CHECK_DIR=$(ECO_CHECK_DIR) \
	    RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)" XPROP_NETLIST=$(ECO_SYNTH_DIR)/dfu.v \
	    POWER_NETLIST=$(ECO_RESULTS)/6_final.v POWER_SPEF=$(ECO_RESULTS)/6_final.spef \
	    HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF_DIR=$(ECO_VIEWS_BUILT)
