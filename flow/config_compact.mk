# ==============================================================================
# config_compact.mk  Layout settings of release 2.0, compact outline
# ==============================================================================

include flow/config.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The compact outline of release 2.0 is derived in the design specification,
# section 14: 424 rows of 3,440 sites, 190.08 x 118.80 um at 1.6:1.
export DFU_CORE_ROWS       = 424
export DFU_CORE_SITES      = 3440
export DFU_UTILIZATION     = 0.658

# The queue and the tags stand in one column at the west edge.
export MACRO_PLACEMENT_TCL = flow/macros_compact.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Up to four buffers may stand ahead of an SRAM tap's gate copy, so that a
# strong net near the root can land in the tap window (design specification,
# section 14.6).
export DFU_TAP_DELAY_STAGES = 4

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

$(RESULTS_DIR)/2_1_floorplan.odb:         flow/config_compact.mk
$(RESULTS_DIR)/2_2_floorplan_macro.odb:   flow/macros_compact.tcl
$(RESULTS_DIR)/4_1_cts.odb:               flow/config_compact.mk
