# ==============================================================================
# exceptions.mk  Endpoints under the timing exceptions of each mode
# ==============================================================================

.PHONY: exceptions

EXCEPTIONS_NETLIST ?= $(FLOW_RESULTS)/6_final.v
EXCEPTIONS_SPEF    ?= $(FLOW_RESULTS)/6_final.spef
EXCEPTIONS_SDC     ?= constraints/dfu.sdc
EXCEPTIONS_MODES   ?= func shift mbist
EXCEPTIONS_DIR      = $(CHECK_DIR)/exceptions

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# $(call timing_liberty,CORNER) lists the Liberty of every threshold at one
# corner, standard cells first for the units, with the sequential libraries
# taken from the copies below. The kit's second FF release of the RVT simple
# cells is left out, as the flow leaves it out.
timing_kit_liberty = $(filter-out %_FAKE.lib %_nldm_250407.lib.gz,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(1)_$(2)_nldm_*))
timing_cell_liberty = $(foreach vt,RVT LVT SLVT,$(call timing_kit_liberty,$(vt),$(1)))
timing_plain_liberty = $(filter-out $(addsuffix .gz,$(call timing_cell_liberty,$(1))),$(call timing_cell_liberty,$(1)))
timing_sequential = $(filter $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_%,$(call timing_plain_liberty,$(1)))
timing_liberty = $(filter-out $(call timing_sequential,$(1)),$(call timing_plain_liberty,$(1))) \
                 $(addprefix $(EXCEPTIONS_DIR)/liberty/,$(notdir $(call timing_sequential,$(1)))) \
                 $(foreach macro,$(SRAM_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)
timing_copies = $(addprefix $(EXCEPTIONS_DIR)/liberty/,$(notdir $(call timing_sequential,$(1))))

# The kit's clock gates put a when condition on the clock arc, which the timer
# reads as a closed gate wherever scan_en or the enable is constant. Shift and
# mbist would then time only the ungated flops, so the condition is dropped
# from a copy of the sequential libraries.
$(EXCEPTIONS_DIR)/liberty/%.lib: $(ASAP7_DIR)/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	@sed 's/^ *when : "(ENA) + (!ENA \* SE)";$$//' $< > $@.tmp
	@[ $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $@.tmp) -eq 0 ] || { echo "FAIL  exceptions: clock gate condition left in $@"; exit 1; }
	@mv $@.tmp $@

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# One timer run a mode, one after another, each on one thread.
# Only the path sets are counted, so the slow corner serves for all.
exceptions: $(call timing_copies,SS)
	@[ -n "$(call timing_copies,SS)" ] || { echo "FAIL  exceptions: no sequential Liberty under $(ASAP7_DIR)"; exit 1; }
	@for mode in $(EXCEPTIONS_MODES); do \
	    EXCEPTIONS_LIBERTY="$(call timing_liberty,SS)" EXCEPTIONS_NETLIST=$(EXCEPTIONS_NETLIST) \
	    EXCEPTIONS_SPEF=$(EXCEPTIONS_SPEF) EXCEPTIONS_SDC=$(EXCEPTIONS_SDC) EXCEPTIONS_MODE=$$mode \
	    EXCEPTIONS_OUTPUT=$(EXCEPTIONS_DIR)/$$mode.tsv \
	        sta -no_init -no_splash -threads 1 -exit scripts/exceptions.tcl > $(EXCEPTIONS_DIR)/$$mode.log 2>&1; \
	    grep -E '^(FAIL|EXCEPTIONS)' $(EXCEPTIONS_DIR)/$$mode.log; \
	    grep -q '^EXCEPTIONS WRITTEN' $(EXCEPTIONS_DIR)/$$mode.log || { echo "log: $(EXCEPTIONS_DIR)/$$mode.log"; exit 1; }; \
	done
	@python3 scripts/exceptions.py --output $(EXCEPTIONS_DIR)/table.txt \
	    $(foreach mode,$(EXCEPTIONS_MODES),$(EXCEPTIONS_DIR)/$(mode).tsv)
