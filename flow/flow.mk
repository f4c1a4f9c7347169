# ==============================================================================
# flow.mk  Synthesis and layout of dfu through detailed placement
# ==============================================================================

FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/sram.mk

# The including Makefile keeps its own default goal.
flow_default_goal := $(.DEFAULT_GOAL)

# FLOORPLAN = compact builds release 2.0, the patched sources of release 1.2
# in the compact outline, in a build folder of its own, GRADE = 1200 adds
# release 2.1 and MENDED = yes release 2.2. The default is the frozen
# floorplan of release 1.1. Release 2.2's layout runs on eight threads, the
# others on four.
FLOORPLAN    ?= frozen
GRADE        ?= 1100
MENDED       ?= no
ifeq ($(FLOORPLAN)-$(GRADE)-$(MENDED),compact-1200-yes)
FLOW_DIR      = build/mend
FLOW_CONFIG   = flow/config_1200mhz.mk
DESIGN_FILE   = mend/design.json
FLOW_CORES    = 8
else ifeq ($(FLOORPLAN)-$(GRADE),compact-1200)
FLOW_DIR      = build/speed
FLOW_CONFIG   = flow/config_1200mhz.mk
DESIGN_FILE   = speed/design.json
FLOW_CORES    = 4
else ifeq ($(FLOORPLAN),compact)
FLOW_DIR      = build/compact
FLOW_CONFIG   = flow/config_compact.mk
DESIGN_FILE   = eco/design.json
FLOW_CORES    = 4
else
FLOW_DIR      = build/flow
FLOW_CONFIG   = flow/config.mk
DESIGN_FILE   = design.json
FLOW_CORES    = 4
endif

FLOW_RESULTS  = $(FLOW_DIR)/results/asap7/dfu/base
FLOW_REPORTS  = $(FLOW_DIR)/reports/asap7/dfu/base
SYNTH_DIR     = $(FLOW_DIR)/synth
SYNTH_STAMP   = $(SYNTH_DIR)/synthesis.done
SYNTH_NETLIST = $(FLOW_DIR)/netlist/dfu.v

RTL_FILES    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
SDC_FILES     = $(wildcard constraints/*.sdc)

# ------------------------------------------------------------------------------
# Synthesis settings
# ------------------------------------------------------------------------------

ASAP7_DIR      = $(FLOW_HOME)/platforms/asap7
kit_lef        = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,$(1),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
                 $(foreach macro,$(SRAM_MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
SYNTH_VT       = RVT LVT
SYNTH_LIBERTY  = $(foreach vt,$(SYNTH_VT),$(filter-out %_FAKE.lib,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*))) \
                 $(foreach macro,$(SRAM_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
SYNTH_LEF      = $(call kit_lef,$(SYNTH_VT))

# Scan flip-flops come in after the floorplan and clock gates only as written.
# DFFHQx4 and DFFLQx4 have no scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

SYNTHESIS_ENV  = SYNTHESIS_TOP=dfu \
                 SYNTHESIS_OUTPUT=$(SYNTH_DIR) \
                 SYNTHESIS_SOURCES="$(RTL_FILES)" \
                 SYNTHESIS_LIBERTY="$(SYNTH_LIBERTY)" \
                 SYNTHESIS_LEF="$(SYNTH_LEF)" \
                 SYNTHESIS_DONT_USE="$(SYNTH_DONT_USE)" \
                 SYNTHESIS_SDC=constraints/dfu.sdc \
                 SYNTHESIS_THREADS=$(FLOW_CORES) \
                 $(SYNTHESIS_GRADE_ENV)

# The speed grade's synthesis counts the port budgets from the registers'
# edge (constraints, ports.sdc), as layout does after the clock tree.
ifeq ($(FLOORPLAN)-$(GRADE),compact-1200)
SYNTHESIS_GRADE_ENV = DFU_SYNTHESIS_PORT_CLOCKS=virtual
endif

# ------------------------------------------------------------------------------
# Layout flow
# ------------------------------------------------------------------------------

# The synthesized netlist enters the flow as SYNTH_NETLIST_FILES, so its
# canonical RTLIL is never made; -o keeps make from rebuilding every stage
# for it.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(FLOW_CONFIG) \
            WORK_HOME=$(FLOW_DIR) \
            RESULTS_DIR=$(FLOW_RESULTS) \
            REPORTS_DIR=$(FLOW_REPORTS) \
            LOG_DIR=$(FLOW_DIR)/logs/asap7/dfu/base \
            OBJECTS_DIR=$(FLOW_DIR)/objects/asap7/dfu/base \
            OPENROAD_EXE=$(LAYOUT_EXE) \
            NUM_CORES=$(FLOW_CORES) \
            SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
            -o $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil

# A stage's DEF follows its database.
define stage_def
	test $(FLOW_RESULTS)/$(1).def -nt $(FLOW_RESULTS)/$(1).odb || \
	    { $(FLOW_MAKE) $(1).odb.def && mv $(FLOW_RESULTS)/$(1).odb.def $(FLOW_RESULTS)/$(1).def; }
endef

.PHONY: synth synth-reference floorplan place place-timing check-floorplan check-floorplan-case

# The netlist that enters the flow is replaced only when synthesis changes it,
# so that a rerun with the same result leaves the layout stages alone.
$(SYNTH_STAMP): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk flow/flow.mk
	mkdir -p $(SYNTH_DIR) $(dir $(SYNTH_NETLIST))
	$(SYNTHESIS_ENV) $(RUN_SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cmp -s $(SYNTH_DIR)/dfu.v $(SYNTH_NETLIST) || cp $(SYNTH_DIR)/dfu.v $(SYNTH_NETLIST)
	touch $@

$(SYNTH_NETLIST): $(SYNTH_STAMP) ;

$(FLOW_RESULTS)/1_2_yosys.sdc: $(SYNTH_NETLIST) $(SDC_FILES)
	$(FLOW_MAKE) do-yosys

# Reference for the equivalence check of a stitched netlist.
synth-reference: $(SYNTH_STAMP)
	$(SYNTHESIS_ENV) $(RUN_REFERENCE) > $(SYNTH_DIR)/reference.log 2>&1 || { tail -20 $(SYNTH_DIR)/reference.log; exit 1; }

synth: $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) synth

floorplan: synth
	$(FLOW_MAKE) floorplan
	$(call stage_def,2_floorplan)

place: floorplan
	$(FLOW_MAKE) place
	$(call stage_def,3_place)

# ------------------------------------------------------------------------------
# Placement checks
# ------------------------------------------------------------------------------

place-timing: place
	SIGNOFF_MODE=func  $(FLOW_MAKE) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing_func
	SIGNOFF_MODE=mbist $(FLOW_MAKE) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=3_place_timing_mbist

FLOORPLAN_CASE = tests/cases/floorplan_bad

check_floorplan = CHECK_DEF=$(1) CHECK_RECORD=$(2) CHECK_CONFIG=$(3) \
                  CHECK_LEFS="$(call kit_lef,RVT LVT SLVT)" \
                  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

check-floorplan: place
	$(call check_floorplan,$(FLOW_RESULTS)/3_place.def,$(FLOW_REPORTS)/floorplan_area.txt,$(FLOW_CONFIG))

# The bad case must fail on every item that it lists.
check-floorplan-case:
	mkdir -p $(FLOW_DIR)
	! $(call check_floorplan,$(FLOORPLAN_CASE)/layout.def,$(FLOORPLAN_CASE)/floorplan_area.txt,$(FLOORPLAN_CASE)/config.mk) \
	    > $(FLOW_DIR)/floorplan_case.log 2>&1
	while read -r item; do \
	    grep -qF "FAIL  $$item:" $(FLOW_DIR)/floorplan_case.log || { echo "floorplan case: $$item did not fail"; exit 1; }; \
	done < $(FLOORPLAN_CASE)/expected.txt

.DEFAULT_GOAL := $(flow_default_goal)
