# ==============================================================================
# equiv.mk  Equivalence of the placed netlist, the RTL and the ECO
# ==============================================================================

EQUIV_DIR    ?= build/equiv
EQUIV_INPUTS = $(EQUIV_DIR)/inputs
EQUIV_CASE   = tests/cases/equiv_bad

# Repair may place any of the three thresholds that the layout allows.
EQUIV_VT      = RVT LVT SLVT
EQUIV_LIBERTY = $(foreach vt,$(EQUIV_VT),$(filter-out %_FAKE.lib,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*))) \
                $(foreach macro,$(SRAM_MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

comma        := ,
equiv_liberty = $(subst ' ','$(comma) ',$(patsubst %,'%',$(EQUIV_LIBERTY)))

.PHONY: equiv equiv-case eco-cone eco-equiv-release-1-1 eco-equiv-release-1-1-case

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

# ------------------------------------------------------------------------------
# ECO netlists
# ------------------------------------------------------------------------------

ECO_EQUIV_DIR    = build/eco/equiv
ECO_EQUIV_REPORT = python3 tools/equiv_report.py
ECO_CHANGED      = eco/changed_registers.txt
ECO_CONE         = build/eco/cone.txt

# Both writers put scan_out in the port list and declare it as an output; the
# copy keeps it as a wire. The routed netlists hold no tap or filler cells.
define eco_equiv_input
	sed -e '1,/);/s/\<scan_out, *//' \
	    -e 's/^\( *\)output \(\[[0-9:]*\] \)\{0,1\}scan_out;$$/\1wire \2scan_out;/' \
	    $(1) > $(2)
endef

# Arguments: folder, golden, candidate, search. The exit code is kept for the
# report reader, which judges it.
define eco_equiv_run
	rm -rf $(1)
	mkdir -p $(1)/inputs
	$(call eco_equiv_input,$(2),$(1)/inputs/golden.v)
	$(call eco_equiv_input,$(3),$(1)/inputs/candidate.v)
	sed -e "s|@LIBERTY@|$(equiv_liberty)|" -e "s|@SEARCH@|$(4)|" tools/equiv_eco.yaml > $(1)/job.yaml
	cd -P $(1) && { $(EQUIVALENCE_EXE) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_code; }
endef

# ------------------------------------------------------------------------------
# Cone of the patched RTL in release 1.1
# ------------------------------------------------------------------------------

# The patched RTL's netlist is the golden and release 1.1 the candidate. On
# this pair the full search stops at the copied clock gates (exit 2), so one
# sweep under the name pairs lists the points instead.
eco-cone: eco-synth
	$(call eco_equiv_run,$(ECO_EQUIV_DIR)/cone,$(ECO_SYNTH_DIR)/dfu.v,$(FLOW_RESULTS)/6_final.v,points)
	$(ECO_EQUIV_REPORT) cone $(ECO_EQUIV_DIR)/cone --output $(ECO_CONE)
	cat $(ECO_CONE)

# ------------------------------------------------------------------------------
# Release 1.2 against release 1.1
# ------------------------------------------------------------------------------

# The layouts are taken as they stand and never rebuilt here. Only exit 1 with
# exactly the registers of the list passes.
eco-equiv-release-1-1:
	$(call eco_equiv_run,$(ECO_EQUIV_DIR)/release-1-1,$(ECO_RESULTS)/6_final.v,$(FLOW_RESULTS)/6_final.v,all)
	$(ECO_EQUIV_REPORT) registers $(ECO_EQUIV_DIR)/release-1-1 --expected $(ECO_CHANGED)

# Release 1.1 against itself is equivalent, so the same check must fail, and
# fail on that verdict.
eco-equiv-release-1-1-case:
	$(call eco_equiv_run,$(ECO_EQUIV_DIR)/case,$(FLOW_RESULTS)/6_final.v,$(FLOW_RESULTS)/6_final.v,all)
	! $(ECO_EQUIV_REPORT) registers $(ECO_EQUIV_DIR)/case --expected $(ECO_CHANGED) > $(ECO_EQUIV_DIR)/case/check.log 2>&1
	cat $(ECO_EQUIV_DIR)/case/check.log
	grep -q 'verdict is equivalent (exit 0)' $(ECO_EQUIV_DIR)/case/check.log \
	    || { echo "eco-equiv-release-1-1-case: the check did not fail on the equivalent pair"; exit 1; }
