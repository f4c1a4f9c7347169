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

# The tags and the queue stand halfway between bump rows, so the chip's bump
# array sets their height. Its first VDD bump lies at this point of the die.
export MACRO_PLACEMENT_TCL = flow/macros_compact.tcl
export DFU_FIRST_BUMP      = 25,10

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Up to four buffers may stand ahead of an SRAM tap's gate copy, so that a
# strong net near the root can land in the tap window (design specification,
# section 14.6).
export DFU_TAP_DELAY_STAGES = 4

# A unit gate's delay stages may hold its port registers at most this many
# picoseconds after the mean clock arrival at the slow corner, as the
# placement estimate gives it once the SRAM taps stand. Sign-off's window is
# 5% of the period (45.45 ps). On run r18 extraction read one port register
# of the prefetch queue 11.8 ps further from the mean than that estimate
# (u_pfq.request_slot_reg[2], 35.1 against 46.9 ps), so the limit leaves 15 ps.
export DFU_PORT_SKEW_LIMIT = 30

# Hold repair after the tree keeps to the ends that miss the margin, by a
# hook of the router (runs r18, trial 3: about 1,500 buffers a pass padded
# ends that met it).
export HOLD_REPAIR_HOOK    = tools/hold_repair.tcl

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# The tag and queue macros get M6 straps and M7 pairs of their own (design
# specification, section 14.7).
export DFU_DENSE_SRAM_UPPER = 1

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

$(RESULTS_DIR)/2_1_floorplan.odb:         flow/config_compact.mk
$(RESULTS_DIR)/2_2_floorplan_macro.odb:   flow/macros_compact.tcl
$(RESULTS_DIR)/4_1_cts.odb:               flow/config_compact.mk flow/port_skew.tcl tools/hold_repair.tcl
$(RESULTS_DIR)/5_1_grt.odb:               tools/hold_repair.tcl
$(RESULTS_DIR)/5_2_route.odb:             tools/hold_repair.tcl
