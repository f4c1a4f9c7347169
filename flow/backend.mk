# ==============================================================================
# backend.mk  Clock tree, routing and finishing of dfu
# ==============================================================================

# Included after flow.mk, whose FLOW_MAKE and stage_def it uses.

.PHONY: cts route final picture

# A stage's report in every mode and at both corners follows its database.
define stage_report
	test $(FLOW_DIR)/logs/asap7/dfu/base/$(1)_modes.log -nt $(FLOW_RESULTS)/$(1).odb || \
	    $(FLOW_MAKE) run RUN_SCRIPT=flow/report_stage.tcl RUN_LOG_NAME_STEM=$(1)_modes REPORT_STAGE=$(1)
endef

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# The flow redoes only the stages whose inputs changed, and each target then
# writes the DEF of every database that is newer than it.
cts: place
	$(FLOW_MAKE) cts
	$(call stage_def,4_cts)
	$(call stage_report,4_cts)

route: cts
	$(FLOW_MAKE) route
	$(call stage_def,5_1_grt)
	$(call stage_def,5_route)

final: route
	$(FLOW_MAKE) finish
	$(call stage_report,6_final)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

PICTURE_PNG      ?= doc/layout.png
PICTURE_WIDTH     = 600
PLACEMENT_PNG    ?= doc/placement.png
PLACEMENT_WIDTH   = 1200

# A Python with the klayout module draws the placement picture.
PYTHON_EXE       ?= python3

# The placement picture draws each placed cell by its kind, with no wires,
# and names every macro. The routed picture shows the wires.
picture: final
	$(PYTHON_EXE) flow/picture_place.py --def $(FLOW_RESULTS)/6_final.def \
	    --lef $(filter-out %tech_1x_201209.lef,$(call kit_lef,RVT LVT SLVT)) \
	    --png $(PLACEMENT_PNG) --width $(PLACEMENT_WIDTH)
	PICTURE_LEFS="$(call kit_lef,RVT LVT SLVT)" \
	PICTURE_DEF=$(FLOW_RESULTS)/6_final.def \
	PICTURE_PNG=$(PICTURE_PNG) \
	PICTURE_WIDTH=$(PICTURE_WIDTH) \
	QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || \
	    { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

# The congestion picture counts the nets of the global route's guides in each
# gcell against the tracks of every layer, with its report beside it.
CONGESTION_STAGE ?= 5_1_grt
CONGESTION_PNG   ?= $(FLOW_DIR)/congestion_$(CONGESTION_STAGE).png

.PHONY: congestion

congestion:
	rm -f $(CONGESTION_PNG)
	python3 flow/congestion.py --guide $(FLOW_RESULTS)/route.guide \
	    --def $(FLOW_RESULTS)/$(CONGESTION_STAGE).def \
	    --lef $(call kit_lef,RVT LVT SLVT) \
	    --png $(CONGESTION_PNG) --width $(PICTURE_WIDTH) \
	    --report $(CONGESTION_PNG:.png=.txt)
	test -s $(CONGESTION_PNG)

# ------------------------------------------------------------------------------
# Flow timing against sign-off timing
# ------------------------------------------------------------------------------

# The worst endpoints of each mode at SS and FF, timed by the final report's
# view and by the last sign-off run, side by side in runs/. The flow's view is
# timed once more on the sign-off command's SPEF, and a difference over 5 ps
# that this second timing removes is put down to extraction. Any other needs
# its reason in the reasons file. RUN names the run in the title.
CORRELATION_SIGNOFF = build/signoff/dfu
CORRELATION_RST     = runs/timing_correlation.rst
CORRELATION_REASONS = runs/timing_correlation_reasons.txt
RUN                ?= this run

.PHONY: timing-correlation

timing-correlation: final
	python3 scripts/timing_correlation.py list --signoff $(CORRELATION_SIGNOFF) --output $(FLOW_DIR)/signoff_worst.tsv
	$(FLOW_MAKE) run RUN_SCRIPT=flow/report_paths.tcl RUN_LOG_NAME_STEM=6_final_paths \
	    PATHS_COUNT=20 PATHS_OUTPUT=$(FLOW_DIR)/flow_paths.tsv PATHS_SIGNOFF=$(FLOW_DIR)/signoff_worst.tsv
	test -s $(CORRELATION_SIGNOFF)/parasitics/SS.spef || { echo "FAIL  timing correlation: no sign-off SPEF"; exit 1; }
	$(FLOW_MAKE) run RUN_SCRIPT=flow/report_paths.tcl RUN_LOG_NAME_STEM=6_final_paths_signoff_spef \
	    PATHS_COUNT=20 PATHS_OUTPUT=$(FLOW_DIR)/flow_paths_signoff_spef.tsv PATHS_SIGNOFF=$(FLOW_DIR)/signoff_worst.tsv \
	    PATHS_SPEF=$(CORRELATION_SIGNOFF)/parasitics/SS.spef PATHS_EXTRA=$(FLOW_DIR)/flow_paths.tsv
	python3 scripts/timing_correlation.py table --signoff $(CORRELATION_SIGNOFF) --flow $(FLOW_DIR)/flow_paths.tsv \
	    --flow-signoff-spef $(FLOW_DIR)/flow_paths_signoff_spef.tsv \
	    --reasons $(CORRELATION_REASONS) --run "$(RUN)" --output $(CORRELATION_RST)
