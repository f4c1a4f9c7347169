# ==============================================================================
# Makefile  Build, test and sign-off of the dfu block
# ==============================================================================

.DEFAULT_GOAL := help

SIGNOFF_CONFIG = signoff/dfu.toml

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include tools/equiv.mk
include scripts/checks.mk
include scripts/power_breakdown.mk
include model/protocol/model.mk

.PHONY: help check-tools bench test early signoff signoff-run

help:
	@echo "make test         CI: lock, design and bench sign-off checks, flow to placement, equivalence, early sign-off, floorplan check"
	@echo "make bench        lock, design and bench sign-off checks"
	@echo "make place        synthesis, floorplan and placement"
	@echo "make model        protocol models (outside CI)"
	@echo "make signoff      every level from a clean checkout to GDS and the picture, then the whole sign-off and own checks"
	@echo "make handoff      LEF, Liberty, SDC, netlist, SPEF and GDS of the routed block into views/ and build/views/"
	@echo "make check-views  model against flat timing at the ports, at SS and FF"
	@echo "make power-breakdown  cell power of check-power's runs by unit, kind, transfer and clock gate"

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

check-tools:
	@for tool in $(SYNTHESIS_EXE) $(LAYOUT_EXE) $(SIMULATOR_EXE) $(EQUIVALENCE_EXE) signoff openroad sta; do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/bench

# ------------------------------------------------------------------------------
# Constraints before routing
# ------------------------------------------------------------------------------

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out build/signoff/early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_CHECK_CASES = check-vt-case check-hold-buffers-case check-gating-case check-spares-case check-xprop-case \
                 check-scan-case check-cell-models-case check-bumps-case

test: bench place check-floorplan check-floorplan-case early equiv equiv-case checks-placed $(CI_CHECK_CASES)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole sign-off runs on the routed layout, and the project's own checks
# run after it whatever its verdict, so that every failure is listed. A
# release run adds SIGNOFF_FLAGS=--record to renew runs/signoff.csv. The views
# are built first, since sign-off compares the committed ones with them.
SIGNOFF_FLAGS ?=

signoff-run: final
	$(MAKE) --no-print-directory views
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out build/signoff/dfu

signoff: final picture
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k checks check-cases check-floorplan check-floorplan-case || status=1; \
	exit $$status
