# ==============================================================================
# Makefile  Build, test and sign-off of the dfu block
# ==============================================================================

.DEFAULT_GOAL := help

# ------------------------------------------------------------------------------
# Release
# ------------------------------------------------------------------------------

# FLOORPLAN = compact selects release 2.0 in every target below, with its own
# sign-off configuration, bump feed points, checks, views and pictures.
FLOORPLAN ?= frozen

# GRADE = 1200 with FLOORPLAN = compact selects release 2.1, the 1.2 GHz
# speed grade of release 2.0, in a build folder of its own, and MENDED = yes
# adds release 2.2, the grade with the mended RTL and constraints.
GRADE  ?= 1100
MENDED ?= no

ifeq ($(FLOORPLAN)-$(GRADE)-$(MENDED),compact-1200-yes)
SIGNOFF_CONFIG = signoff/dfu_2_2.toml
SIGNOFF_OUT    = build/signoff/dfu_2_2
CHECK_DIR      = build/mend/checks
BUMP_SOURCES   = signoff/bumps_compact.toml
BUMP_FIRST     = $(shell sed -n "s/^export DFU_FIRST_BUMP *= *//p" flow/config_compact.mk)
EQUIV_DIR      = build/mend/equiv
HANDOFF_DIR    = build/mend/views
VIEWS_DIR      = views/release_2_2
VIEWS_LISTED   = tests/views/differences_2_2.txt
PICTURE_PNG    = doc/layout_2_2.png
PLACEMENT_PNG  = doc/placement_2_2.png
export DFU_CORE_PERIOD = 833
else ifeq ($(FLOORPLAN)-$(GRADE),compact-1200)
SIGNOFF_CONFIG = signoff/dfu_1200mhz.toml
SIGNOFF_OUT    = build/signoff/dfu_1200mhz
CHECK_DIR      = build/speed/checks
BUMP_SOURCES   = signoff/bumps_compact.toml
BUMP_FIRST     = $(shell sed -n "s/^export DFU_FIRST_BUMP *= *//p" flow/config_compact.mk)
EQUIV_DIR      = build/speed/equiv
HANDOFF_DIR    = build/speed/views
VIEWS_DIR      = views/release_2_1
VIEWS_LISTED   = tests/views/differences_1200mhz.txt
PICTURE_PNG    = doc/layout_2_1.png
PLACEMENT_PNG  = doc/placement_2_1.png
export DFU_CORE_PERIOD = 833
else ifeq ($(FLOORPLAN),compact)
SIGNOFF_CONFIG = signoff/dfu_compact.toml
SIGNOFF_OUT    = build/signoff/dfu_compact
CHECK_DIR      = build/compact/checks
BUMP_SOURCES   = signoff/bumps_compact.toml
BUMP_FIRST     = $(shell sed -n "s/^export DFU_FIRST_BUMP *= *//p" flow/config_compact.mk)
EQUIV_DIR      = build/compact/equiv
HANDOFF_DIR    = build/compact/views
VIEWS_DIR      = views/release_2_0
VIEWS_LISTED   = tests/views/differences_compact.txt
PICTURE_PNG    = doc/layout_2_0.png
PLACEMENT_PNG  = doc/placement_2_0.png
else
SIGNOFF_CONFIG = signoff/dfu.toml
SIGNOFF_OUT    = build/signoff/dfu
endif

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include tools/equiv.mk
include scripts/checks.mk
include scripts/gds_xor.mk
include scripts/power_breakdown.mk
include model/protocol/model.mk
include eco/function.mk
include eco/eco.mk
include mend/function.mk
include mend/checks.mk
include mend/bench.mk

.PHONY: help check-tools bench test early signoff signoff-run signoff-eco-run eco-checks

help:
	@echo "make test         CI: release 2.2's bench, coverage and mutants, flow to placement, equivalence, early sign-off, floorplan and case checks"
	@echo "make bench        lock, design and bench sign-off checks"
	@echo "make place        synthesis, floorplan and placement"
	@echo "make model        protocol models (outside CI)"
	@echo "make signoff      release 2.2 from a clean checkout to GDS and the picture, then the whole sign-off and own checks"
	@echo "make handoff      LEF, Liberty, SDC, netlist, SPEF and GDS of the routed block into views/ and build/views/"
	@echo "make check-views  model against flat timing at the ports, at SS and FF"
	@echo "make power-breakdown  cell power of check-power's runs by unit, kind, transfer and clock gate"
	@echo "make eco          release 1.2: patched sources and netlist, the ECO on release 1.1's layout, its timing and views"
	@echo "make eco-bench    lock, design and bench sign-off checks of the patched copy"
	@echo "make compact-T    target T for release 2.0, the patched sources in the compact floorplan (FLOORPLAN=compact)"
	@echo "make compact-checks  the project's own checks on release 2.0's layout"
	@echo "make speed-T      target T for release 2.1, the 1.2 GHz grade of release 2.0 (FLOORPLAN=compact GRADE=1200)"
	@echo "make speed-checks the project's own checks on release 2.1's layout"
	@echo "make mend-T       target T for release 2.2, the grade with the mended sources (FLOORPLAN=compact GRADE=1200 MENDED=yes)"
	@echo "make mend-checks  the project's own checks on release 2.2's layout"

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
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.def --out $(SIGNOFF_OUT)-early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# CI builds release 2.2 alone. The earlier releases' targets stay, outside CI.
CI_CHECK_CASES = check-vt-case check-hold-buffers-case check-gating-case check-spares-case check-xprop-case \
                 check-scan-case check-cell-models-case check-bumps-case check-select-case check-gray check-gray-case \
                 bench-release-2-1

test: $(addprefix mend-,bench place check-floorplan check-floorplan-case early equiv equiv-case checks-placed $(CI_CHECK_CASES))

# ------------------------------------------------------------------------------
# Release 2.0
# ------------------------------------------------------------------------------

# compact-TARGET makes TARGET for release 2.0 from the patched sources. The
# patched copy is staged in a folder of its own, so that it can be made beside
# the ECO's.
compact-%:
	@$(MAKE) --no-print-directory eco-sources ECO_STAGING=build/compact/staging
	@$(MAKE) --no-print-directory $* FLOORPLAN=compact

# speed-TARGET makes TARGET for release 2.1, the same patched sources in the
# compact outline at 833 ps.
speed-%:
	@$(MAKE) --no-print-directory eco-sources ECO_STAGING=build/speed/staging
	@$(MAKE) --no-print-directory $* FLOORPLAN=compact GRADE=1200

COMPACT_CHECKS = check-vt check-hold-buffers check-gating check-spares check-scan check-xprop check-enables \
                 check-bumps check-power check-views check-floorplan

compact-checks:
	@$(MAKE) --no-print-directory eco-sources ECO_STAGING=build/compact/staging
	@$(MAKE) --no-print-directory -k $(COMPACT_CHECKS) FLOORPLAN=compact

# The quarter-load ratio of release 2.0 may rise by at most half a point over
# release 1.2's, both from the power check on their own layouts.
POWER_COMPARE_CASE = tests/cases/power_compare_rise

compact-power-compare:
	python3 scripts/power_compare.py --names release_1_2,release_2_0 \
	    --before build/eco/checks/power/ratio.txt --after build/compact/checks/power/ratio.txt

compact-power-compare-case:
	mkdir -p build/compact/checks/cases
	! python3 scripts/power_compare.py --before $(POWER_COMPARE_CASE)/before.txt --after $(POWER_COMPARE_CASE)/after.txt \
	    > build/compact/checks/cases/power_compare.log
	$(call expect_failures,build/compact/checks/cases/power_compare.log,$(POWER_COMPARE_CASE)/expected.txt)

# ------------------------------------------------------------------------------
# Release 2.1
# ------------------------------------------------------------------------------

# The grade runs release 1.2's patched sources. Their coverage and mutants
# are judged by the grade's whole sign-off, as for release 2.0.
speed-bench: eco-sources
	signoff run signoff/dfu_1200mhz.toml --only lock,design,bench --out build/signoff/speed-bench

speed-checks:
	@$(MAKE) --no-print-directory eco-sources ECO_STAGING=build/speed/staging
	@$(MAKE) --no-print-directory -k $(COMPACT_CHECKS) FLOORPLAN=compact GRADE=1200

# The quarter-load ratio of release 2.1 may rise by at most half a point over
# release 2.0's, both from the power check on their own layouts.
speed-power-compare:
	python3 scripts/power_compare.py --names release_2_0,release_2_1 \
	    --before build/compact/checks/power/ratio.txt --after build/speed/checks/power/ratio.txt

# ------------------------------------------------------------------------------
# Release 2.2
# ------------------------------------------------------------------------------

# mend-TARGET makes TARGET for release 2.2, the grade with the mended sources.
mend-%:
	@$(MAKE) --no-print-directory mend-sources
	@$(MAKE) --no-print-directory $* FLOORPLAN=compact GRADE=1200 MENDED=yes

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
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

SIGNOFF_JOBS ?= 4

# Release 1.2 is signed off on the ECO's layout, beside release 1.1.
ECO_SIGNOFF_CONFIG = signoff/dfu_eco.toml

signoff-eco-run: final
	$(MAKE) --no-print-directory eco
	signoff run $(ECO_SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) --out build/signoff/dfu_eco

eco-checks: eco
	$(MAKE) --no-print-directory -k check-spares-eco check-spares-eco-case eco-equiv-release-1-1 \
	    eco-equiv-release-1-1-case eco-bench-release-1-1 eco-timing-case eco-layout-checks

# make signoff builds and signs off release 2.2 alone, the layout first and
# then the sign-off on eight jobs, and the project's own checks run after it
# whatever its verdict. Releases 1.1 to 2.1 keep their layouts and are rebuilt
# by make signoff at commit fb737a8.
MEND_CHECKS = $(COMPACT_CHECKS) check-select check-cases check-floorplan-case check-select-case \
              check-gray check-gray-case mend-bench-release-2-1

mend-checks:
	@$(MAKE) --no-print-directory mend-sources
	@$(MAKE) --no-print-directory -k $(MEND_CHECKS) FLOORPLAN=compact GRADE=1200 MENDED=yes

signoff:
	$(MAKE) --no-print-directory -j 1 mend-picture
	status=0; \
	$(MAKE) --no-print-directory mend-signoff-run SIGNOFF_JOBS=8 || status=1; \
	$(MAKE) --no-print-directory -k mend-checks || status=1; \
	exit $$status
