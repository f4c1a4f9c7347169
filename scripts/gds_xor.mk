# ==============================================================================
# gds_xor.mk  Held layers of release 1.2 against release 1.1
# ==============================================================================

# Included after checks.mk, whose ECO_CHECK_DIR and expect_failures it uses.

.PHONY: check-gds-xor check-gds-xor-case

GDS_XOR_BEFORE  ?= $(FLOW_RESULTS)/6_final.gds
GDS_XOR_AFTER   ?= $(ECO_RESULTS)/6_final.gds
GDS_XOR_TOP      = dfu
GDS_XOR_TECH     = $(ASAP7_DIR)/KLayout/asap7.lyt
GDS_XOR_CHANGED  = M1 V1 M2 V2 M3 V3 M4
GDS_XOR_THREADS  = 4
GDS_XOR_TIMEOUT  = 1200
GDS_XOR_CASE     = tests/cases/gds_xor_moved
GDS_XOR_MOVED    = $(ECO_CHECK_DIR)/cases/gds_xor_moved.gds

# GDS_XOR_FLAGS=--report-changed also counts the differences on the changed
# layers. They are shown as notes and do not enter the verdict.
GDS_XOR_FLAGS   ?=

# $(call gds_xor,BEFORE,AFTER,LOG) compares the held layers of two streams
# and shows the table. The exit status is the script's.
gds_xor = ( mkdir -p $(dir $(3)); status=0; \
            timeout $(GDS_XOR_TIMEOUT) $(PYTHON_EXE) scripts/gds_xor.py compare --before $(1) --after $(2) \
                --top $(GDS_XOR_TOP) --tech $(GDS_XOR_TECH) --changed $(GDS_XOR_CHANGED) \
                --threads $(GDS_XOR_THREADS) $(GDS_XOR_FLAGS) > $(3) 2>&1 || status=$$?; \
            [ $$status -ne 124 ] || echo "FAIL  gds xor: no verdict within $(GDS_XOR_TIMEOUT) s" >> $(3); \
            cat $(3); [ $$status -eq 0 ] || echo "log: $(3)"; exit $$status )

check-gds-xor:
	@$(call gds_xor,$(GDS_XOR_BEFORE),$(GDS_XOR_AFTER),$(ECO_CHECK_DIR)/gds_xor.log)
	@grep -q '^PASS  gds xor:' $(ECO_CHECK_DIR)/gds_xor.log

# Release 1.1 must fail against its own copy with one cell moved by a site.
check-gds-xor-case:
	@mkdir -p $(dir $(GDS_XOR_MOVED))
	@$(PYTHON_EXE) scripts/gds_xor.py move --input $(GDS_XOR_BEFORE) --output $(GDS_XOR_MOVED) --top $(GDS_XOR_TOP) \
	    $(shell cat $(GDS_XOR_CASE)/move.txt)
	@! $(call gds_xor,$(GDS_XOR_BEFORE),$(GDS_XOR_MOVED),$(ECO_CHECK_DIR)/cases/gds_xor.log)
	@$(call expect_failures,$(ECO_CHECK_DIR)/cases/gds_xor.log,$(GDS_XOR_CASE)/expected.txt)
