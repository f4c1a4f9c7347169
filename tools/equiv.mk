# ==============================================================================
# equiv.mk  Equivalence of the placed netlist and the RTL
# ==============================================================================

EQUIV_DIR    = build/equiv
EQUIV_INPUTS = $(EQUIV_DIR)/inputs
EQUIV_CASE   = tests/cases/equiv_bad

# Repair may place any of the three thresholds that the layout allows.
EQUIV_VT      = RVT LVT SLVT
EQUIV_LIBERTY = $(foreach vt,$(EQUIV_VT),$(filter-out %_FAKE.lib,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*))) \
                $(foreach macro,$(SRAM_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

comma        := ,
equiv_liberty = $(subst ' ','$(comma) ',$(patsubst %,'%',$(EQUIV_LIBERTY)))

.PHONY: equiv equiv-case

# ------------------------------------------------------------------------------
# Placed netlist against the RTL
# ------------------------------------------------------------------------------

# The netlist copy loses the scan outputs, which the RTL ties low and the
# chains now drive, and the tap cells, which have no pins.
# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the physical path with the inputs one level below.
# Exit 0 alone passes, and a budget that runs out (2) fails like a difference.
equiv: place synth-reference
	rm -rf $(EQUIV_INPUTS) $(EQUIV_DIR)/case
	rm -f $(EQUIV_DIR)/3_place.v $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/eqcheck.* $(EQUIV_DIR)/report.json
	mkdir -p $(EQUIV_INPUTS)
	$(FLOW_MAKE) 3_place.odb.v
	mv $(FLOW_RESULTS)/3_place.odb.v $(EQUIV_DIR)/3_place.v
	sed -e '/^    scan_out,$$/d' \
	    -e 's/^ output \(\[[0-9:]*\] \)\{0,1\}scan_out;$$/ wire \1scan_out;/' \
	    -e '/^ TAPCELL_ASAP7_75t_R [^ ]* ();$$/d' \
	    $(EQUIV_DIR)/3_place.v > $(EQUIV_INPUTS)/dfu.v
	cp $(SYNTH_DIR)/reference_scan.v $(SYNTH_DIR)/reference_scan.v.boxes $(EQUIV_INPUTS)/
	cp -r $(SYNTH_DIR)/stages $(EQUIV_INPUTS)/stages
	sed "s|@LIBERTY@|$(equiv_liberty)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd -P $(EQUIV_DIR) && \
	    { $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.out 2>&1 || { tail -20 eqcheck.out; exit 1; }; }
	grep -h 'Verdict' $(EQUIV_DIR)/eqcheck.out

# ------------------------------------------------------------------------------
# Bad case
# ------------------------------------------------------------------------------

# The same job on a netlist with one gate's inputs swapped must end as not
# equivalent (exit 1). No answer (2) or a refused input (3, 4) fails the case.
equiv-case: equiv
	mkdir -p $(EQUIV_DIR)/case
	cp -r $(EQUIV_INPUTS) $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/case/
	python3 $(EQUIV_CASE)/swap_inputs.py $(EQUIV_INPUTS)/dfu.v $(EQUIV_DIR)/case/inputs/dfu.v
	cd -P $(EQUIV_DIR)/case && \
	    { $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.out 2>&1; test $$? -eq 1 || { tail -20 eqcheck.out; exit 1; }; }
	grep -h 'Verdict' $(EQUIV_DIR)/case/eqcheck.out
