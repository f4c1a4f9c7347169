# ==============================================================================
# bench.mk  Bench checks of the mends of release 2.2
# ==============================================================================

MEND_RTL_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MEND_DESIGN)"))["files"]))')
MEND_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MEND_DESIGN)"))["bench"]["files"]))')
MEND_PERIOD_NS   = $(shell python3 -c 'import json; print(json.load(open("$(MEND_DESIGN)"))["clocks"][0]["period_ns"])')
MEND_CHECK_DIR   = build/mend/checks

# Release 2.1 runs release 1.2's patched RTL.
RELEASE_2_1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("speed/design.json"))["files"]))')

.PHONY: check-gray check-gray-case mend-bench-release-2-1

# ------------------------------------------------------------------------------
# Gray-coded error counts
# ------------------------------------------------------------------------------

# $(call gray_run,RTL FILES,LOG) runs the resets test of the mended bench with
# the monitor beside it. A failing run is judged from its log.
GRAY_MONITOR = tests/gray/dfu_gray_monitor.sv

gray_run = $(call simulate,dfu_tb dfu_gray_monitor,$(1) $(MEND_BENCH_FILES) $(GRAY_MONITOR) $(MACRO_MODELS),$(CELL_MODELS),+test=resets +period_ns=$(MEND_PERIOD_NS)) \
               > $(2) 2>&1 || true

check-gray: mend-sources
	@mkdir -p $(MEND_CHECK_DIR)/gray
	@$(call gray_run,$(MEND_RTL_FILES),$(MEND_CHECK_DIR)/gray/resets.log)
	@if grep '^GRAY FAIL' $(MEND_CHECK_DIR)/gray/resets.log; then \
	    echo "check-gray: the monitor failed ($(MEND_CHECK_DIR)/gray/resets.log)"; exit 1; \
	fi
	@grep -q '^GRAY PASS' $(MEND_CHECK_DIR)/gray/resets.log \
	    || { echo "check-gray: no verdict of the monitor ($(MEND_CHECK_DIR)/gray/resets.log)"; exit 1; }
	@grep '^BENCH' $(MEND_CHECK_DIR)/gray/resets.log | tail -1 | grep -q '^BENCH PASS$$' \
	    || { echo "check-gray: the bench did not end in BENCH PASS ($(MEND_CHECK_DIR)/gray/resets.log)"; exit 1; }
	@echo "check-gray: $$(sed -n 's/^GRAY PASS //p' $(MEND_CHECK_DIR)/gray/resets.log), BENCH PASS"

# Release 2.1's ring clears each code in one step, so the monitor must report
# a change of more than one bit there. Release 2.2's ring with the idle edges
# around the valid bit taken out must break the order of the valid bit.
GRAY_NO_SETTLE     = tests/cases/gray_no_settle
GRAY_NO_SETTLE_DIR = $(MEND_CHECK_DIR)/cases/gray_no_settle

# The sign-off command's mutant 108 takes out the idle edge after the valid
# bit of the issue count falls. It changes no port in zero-delay simulation,
# since the ring reads 0 while the valid bit is low, so the monitor must
# catch it.
GRAY_ISSUE_SETTLE     = tests/cases/gray_issue_settle
GRAY_ISSUE_SETTLE_DIR = $(MEND_CHECK_DIR)/cases/gray_issue_settle

check-gray-case: mend-sources eco-sources
	@mkdir -p $(MEND_CHECK_DIR)/cases
	@$(call gray_run,$(RELEASE_2_1_RTL_FILES),$(MEND_CHECK_DIR)/cases/gray.log)
	@grep -E '^GRAY FAIL .* [0-9a-f]+ -> [0-9a-f]+$$' $(MEND_CHECK_DIR)/cases/gray.log > $(MEND_CHECK_DIR)/cases/gray_steps.txt \
	    || { echo "check-gray-case: no change of more than one bit on release 2.1 ($(MEND_CHECK_DIR)/cases/gray.log)"; exit 1; }
	@echo "check-gray-case: $$(wc -l < $(MEND_CHECK_DIR)/cases/gray_steps.txt) changes of more than one bit on release 2.1, as expected"
	@rm -rf $(GRAY_NO_SETTLE_DIR)
	@mkdir -p $(GRAY_NO_SETTLE_DIR)
	@cp -r $(MEND_SOURCES)/rtl $(GRAY_NO_SETTLE_DIR)/
	@patch -p1 -d $(GRAY_NO_SETTLE_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet < $(GRAY_NO_SETTLE)/ring.patch \
	    || { echo "check-gray-case: $(GRAY_NO_SETTLE)/ring.patch does not apply"; exit 1; }
	@$(call gray_run,$(patsubst $(MEND_SOURCES)/%,$(GRAY_NO_SETTLE_DIR)/%,$(MEND_RTL_FILES)),$(GRAY_NO_SETTLE_DIR).log)
	@grep -E '^GRAY FAIL .* (Gray bit changed at the edge after the valid bit fell|valid bit rose at the edge after a Gray bit changed)$$' \
	    $(GRAY_NO_SETTLE_DIR).log > $(GRAY_NO_SETTLE_DIR)_steps.txt \
	    || { echo "check-gray-case: no Gray bit change next to the valid bit without the idle edges ($(GRAY_NO_SETTLE_DIR).log)"; exit 1; }
	@echo "check-gray-case: $$(wc -l < $(GRAY_NO_SETTLE_DIR)_steps.txt) Gray bit changes next to the valid bit without the idle edges, as expected"
	@rm -rf $(GRAY_ISSUE_SETTLE_DIR)
	@mkdir -p $(GRAY_ISSUE_SETTLE_DIR)
	@cp -r $(MEND_SOURCES)/rtl $(GRAY_ISSUE_SETTLE_DIR)/
	@patch -p1 -d $(GRAY_ISSUE_SETTLE_DIR) --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet < $(GRAY_ISSUE_SETTLE)/ring.patch \
	    || { echo "check-gray-case: $(GRAY_ISSUE_SETTLE)/ring.patch does not apply"; exit 1; }
	@$(call gray_run,$(patsubst $(MEND_SOURCES)/%,$(GRAY_ISSUE_SETTLE_DIR)/%,$(MEND_RTL_FILES)),$(GRAY_ISSUE_SETTLE_DIR).log)
	@grep -E '^GRAY FAIL .* issue_gray_reg Gray bit changed at the edge after the valid bit fell$$' \
	    $(GRAY_ISSUE_SETTLE_DIR).log > $(GRAY_ISSUE_SETTLE_DIR)_steps.txt \
	    || { echo "check-gray-case: no issue count Gray bit change after the valid bit fell with mutant 108 ($(GRAY_ISSUE_SETTLE_DIR).log)"; exit 1; }
	@if grep -E '^GRAY FAIL .* fill_gray_reg' $(GRAY_ISSUE_SETTLE_DIR).log; then \
	    echo "check-gray-case: the fill count failed with a change to the issue count alone ($(GRAY_ISSUE_SETTLE_DIR).log)"; exit 1; \
	fi
	@echo "check-gray-case: $$(wc -l < $(GRAY_ISSUE_SETTLE_DIR)_steps.txt) issue count Gray bit changes after the valid bit fell with mutant 108, as expected"

# ------------------------------------------------------------------------------
# Mended bench on the RTL of release 2.1
# ------------------------------------------------------------------------------

# The run with the NaN border case must end in BENCH FAIL with the three
# signalling NaNs of that case converted as release 2.1 does. Other failures
# are accepted only as uniform register write mismatches, which the model
# reports for the signalling NaN borders of its random descriptors.
MEND_OLD_RUN = config
MEND_OLD_DIR = $(MEND_CHECK_DIR)/release-2-1
MEND_OLD_LOG = $(MEND_OLD_DIR)/$(MEND_OLD_RUN).log

MEND_OLD_BORDERS = 'border_r of binary16 0x7C01 converted to 0x7F802000, expected 0x7FC02000' \
                   'border_g of binary16 0xFC05 converted to 0xFF80A000, expected 0xFFC0A000' \
                   'border_a of binary16 0x7D55 converted to 0x7FAAA000, expected 0x7FEAA000'

mend-bench-release-2-1: mend-sources eco-sources
	@mkdir -p $(MEND_OLD_DIR)
	@$(call simulate,dfu_tb,$(RELEASE_2_1_RTL_FILES) $(MEND_BENCH_FILES) $(MACRO_MODELS),$(CELL_MODELS),+test=$(MEND_OLD_RUN) +period_ns=$(MEND_PERIOD_NS)) \
	    > $(MEND_OLD_LOG) 2>&1 || true
	@tail -1 $(MEND_OLD_LOG) | grep -q '^BENCH FAIL' \
	    || { echo "mend-bench-release-2-1: the run did not end in BENCH FAIL ($(MEND_OLD_LOG))"; exit 1; }
	@grep '^BENCH FAIL \[' $(MEND_OLD_LOG) > $(MEND_OLD_DIR)/failures.txt \
	    || { echo "mend-bench-release-2-1: no failure lines in $(MEND_OLD_LOG)"; exit 1; }
	@for line in $(MEND_OLD_BORDERS); do \
	    grep -qF "] $$line" $(MEND_OLD_DIR)/failures.txt \
	        || { echo "mend-bench-release-2-1: no failure '$$line'"; exit 1; }; \
	done
	@printf '] %s\n' $(MEND_OLD_BORDERS) 'uniform register write mismatch: ' > $(MEND_OLD_DIR)/accepted.txt
	@if grep -vF -f $(MEND_OLD_DIR)/accepted.txt $(MEND_OLD_DIR)/failures.txt; then \
	    echo "mend-bench-release-2-1: the failures above are neither the border case nor uniform register writes"; exit 1; \
	fi
	@echo "mend-bench-release-2-1: $$(wc -l < $(MEND_OLD_DIR)/failures.txt) failures, the border case's three signalling NaNs" \
	    "and $$(grep -c 'uniform register write mismatch' $(MEND_OLD_DIR)/failures.txt) uniform register writes"
