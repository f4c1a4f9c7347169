# ==============================================================================
# power_breakdown.mk  Cell power of the workloads by unit and kind
# ==============================================================================

.PHONY: power-breakdown

POWER_BREAKDOWN_RECORD ?= runs/r14_power_breakdown.rst

# The reports and dumps of check-power are read as they lie, so check-power
# must have run on the same routed netlist first.
power-breakdown:
	@PYTHONDONTWRITEBYTECODE=1 python3 scripts/power_breakdown.py --netlist $(POWER_NETLIST) --power $(POWER_DIR) \
	    --lef $(call kit_lef,RVT LVT SLVT) --macros $(SRAM_MACROS) --record $(POWER_BREAKDOWN_RECORD)
