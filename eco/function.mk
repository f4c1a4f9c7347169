# ==============================================================================
# function.mk  Patched sources and bench of the ECO
# ==============================================================================

ECO_DESIGN  = eco/design.json
ECO_SOURCES = build/eco/src
ECO_STAGING = build/eco/staging
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch

ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')
ECO_PERIOD_NS   = $(shell python3 -c 'import json; print(json.load(open("$(ECO_DESIGN)"))["clocks"][0]["period_ns"])')

.PHONY: eco-sources eco-bench eco-bench-release-1-1

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The patches are applied without fuzz, so that one that no longer fits its
# file exactly is refused. Only files whose content changed are copied from
# the staging folder, and the others keep their dates.
eco-sources:
	@rm -rf $(ECO_STAGING)
	@mkdir -p $(ECO_STAGING) $(ECO_SOURCES)
	@cp -r rtl model tb $(ECO_STAGING)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_STAGING) --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
	        || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete --out-format='eco-sources: %n' $(ECO_STAGING)/ $(ECO_SOURCES)/

# ------------------------------------------------------------------------------
# Bench on the patched copy
# ------------------------------------------------------------------------------

eco-bench: eco-sources
	signoff run signoff/dfu_eco.toml --only lock,design,bench --out build/signoff/eco-bench

# ------------------------------------------------------------------------------
# Patched bench on the RTL of release 1.1
# ------------------------------------------------------------------------------

# The run with the format sweep must end in BENCH FAIL, and each failure
# must name a wrong decode of a new format code, with both codes named.
ECO_OLD_RUN   = config
ECO_OLD_DIR   = build/eco/release-1-1
ECO_OLD_LOG   = $(ECO_OLD_DIR)/$(ECO_OLD_RUN).log
ECO_NEW_CODES = 0x0C 0x17

eco-bench-release-1-1: eco-sources
	@mkdir -p $(ECO_OLD_DIR)
	@$(call simulate,dfu_tb,$(RTL_FILES) $(ECO_BENCH_FILES) $(MACRO_MODELS),$(CELL_MODELS),+test=$(ECO_OLD_RUN) +period_ns=$(ECO_PERIOD_NS)) \
	    > $(ECO_OLD_LOG) 2>&1 || true
	@tail -1 $(ECO_OLD_LOG) | grep -q '^BENCH FAIL' \
	    || { echo "eco-bench-release-1-1: the run did not end in BENCH FAIL ($(ECO_OLD_LOG))"; exit 1; }
	@grep '^BENCH FAIL \[' $(ECO_OLD_LOG) > $(ECO_OLD_DIR)/failures.txt \
	    || { echo "eco-bench-release-1-1: no failure lines in $(ECO_OLD_LOG)"; exit 1; }
	@if grep -v $(foreach code,$(ECO_NEW_CODES),-e 'format $(code) decoded') $(ECO_OLD_DIR)/failures.txt; then \
	    echo "eco-bench-release-1-1: the failures above are not on format $(ECO_NEW_CODES)"; exit 1; \
	fi
	@for code in $(ECO_NEW_CODES); do \
	    grep -q "format $$code decoded" $(ECO_OLD_DIR)/failures.txt \
	        || { echo "eco-bench-release-1-1: no failure on format $$code"; exit 1; }; \
	done
	@echo "eco-bench-release-1-1: $$(wc -l < $(ECO_OLD_DIR)/failures.txt) failures, all on format $(ECO_NEW_CODES)"
