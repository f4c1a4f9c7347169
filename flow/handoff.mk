# ==============================================================================
# handoff.mk  Views of dfu for the chip
# ==============================================================================

# Included after flow.mk, whose ASAP7_DIR and FLOW_RESULTS it uses.

.PHONY: views handoff

# The views are written from the routed database of HANDOFF_RESULTS, by
# default the one that this checkout builds.
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_ODB      = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_DIR     ?= build/views
VIEWS_DIR       ?= views

VIEW_CORNERS     = SS TT FF
VIEW_MODES       = func shift mbist

# The kit's FF directory holds a second SIMPLE RVT library that the flow does
# not use.
corner_liberty   = $(foreach vt,RVT LVT SLVT,$(filter-out %_FAKE.lib %_250407.lib.gz,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_*))) \
                   $(foreach macro,$(SRAM_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

HANDOFF_LEF      = $(HANDOFF_DIR)/dfu.lef
HANDOFF_NETLIST  = $(HANDOFF_DIR)/dfu.v
HANDOFF_SPEF     = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/dfu_$(corner).spef)
HANDOFF_MODELS   = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/dfu_$(corner).lib)
HANDOFF_SDC      = $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/dfu_$(mode).sdc)
HANDOFF_GDS      = $(HANDOFF_DIR)/dfu.gds
HANDOFF_VIEWS    = $(HANDOFF_LEF) $(HANDOFF_MODELS) $(HANDOFF_SDC) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_GDS)

# $(call layout_run,SCRIPT,LOG,ENVIRONMENT) runs a script in the router and
# names only the script and its log, since the library lists are long.
layout_run = ( echo "$(1) > $(2)"; mkdir -p $(HANDOFF_DIR) && $(3) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) \
               $(LAYOUT_EXE) -exit -no_init -threads 1 $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; } )

# ------------------------------------------------------------------------------
# Abstract, netlist and parasitics
# ------------------------------------------------------------------------------

$(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) &: $(HANDOFF_ODB) flow/write_views.tcl flow/parasitics.tcl
	@$(call layout_run,flow/write_views.tcl,$(HANDOFF_DIR)/write_views.log, \
	    PLATFORM_DIR=$(ASAP7_DIR) HANDOFF_PARASITICS=flow/parasitics.tcl \
	    HANDOFF_RCX_RULES=$(ASAP7_DIR)/rcx_patterns.rules HANDOFF_CORNERS="$(VIEW_CORNERS)")

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# Each corner is written in a session of its own, since a session with several
# corners gives the fast model the slow clock-to-output.
MODEL_SDC_DIR = $(HANDOFF_DIR)/model_sdc

$(MODEL_SDC_DIR)/constraints/%.sdc: constraints/%.sdc
	mkdir -p $(dir $@)
	sed '/^set_driving_cell /d' $< > $@

$(HANDOFF_DIR)/dfu_%.lib: $(HANDOFF_DIR)/dfu_%.spef flow/write_model.tcl \
                          $(patsubst constraints/%,$(MODEL_SDC_DIR)/constraints/%,$(SDC_FILES))
	@$(call layout_run,flow/write_model.tcl,$(HANDOFF_DIR)/write_model_$*.log, \
	    HANDOFF_CORNER=$* HANDOFF_LIBERTY="$(call corner_liberty,$*)" HANDOFF_MODEL_SDC=$(MODEL_SDC_DIR))

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/dfu_%.sdc: $(HANDOFF_SPEF) flow/write_sdc.tcl $(SDC_FILES)
	@$(call layout_run,flow/write_sdc.tcl,$(HANDOFF_DIR)/write_sdc_$*.log, \
	    HANDOFF_MODE=$* HANDOFF_CORNERS="$(VIEW_CORNERS)" \
	    $(foreach corner,$(VIEW_CORNERS),HANDOFF_LIBERTY_$(corner)="$(call corner_liberty,$(corner))"))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

$(HANDOFF_GDS): $(HANDOFF_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

views: $(HANDOFF_VIEWS)

# The LEF, the models and the SDC are committed, and sign-off proves them equal
# to a fresh build. The netlist, the SPEF and the GDS are not, and the manifest
# records them.
handoff: views
	cp $(HANDOFF_LEF) $(HANDOFF_MODELS) $(HANDOFF_SDC) $(VIEWS_DIR)/
	python3 flow/manifest.py --database $(HANDOFF_ODB) --output $(VIEWS_DIR)/manifest.txt $(HANDOFF_VIEWS)
