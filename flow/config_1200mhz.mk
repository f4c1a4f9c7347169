# ==============================================================================
# config_1200mhz.mk  Layout settings of release 2.1, the 1.2 GHz grade
# ==============================================================================

include flow/config_compact.mk

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# The constraints take the core period from this setting (dfu.sdc).
export DFU_CORE_PERIOD     = 833

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The grade takes release 2.0's place in the chip floorplan, so its ports are
# fixed where release 2.0's committed abstract has them.
export PRE_IO_PLACEMENT_TCL = flow/pins_abstract.tcl
export DFU_PIN_ABSTRACT     = views/release_2_0/dfu.lef

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Sign-off's port-skew window is 5% of the period, 41.65 ps at 833 ps, and
# extraction has read a port register 11.8 ps later than the placement
# estimate, so the limit leaves about 4 ps beyond that (design
# specification, section 15.3).
export DFU_PORT_SKEW_LIMIT = 26

# The staging macros' chip enables have about 3 ps at 833 ps with their taps
# 10 to 15 ps ahead, so their taps are aimed at 10 ps, not 35.
export DFU_TAP_LEADS       = u_stage.* 10

# On run r20's second trial the four 25 ps stages ahead of the data banks'
# gate copies stepped over the window, and the banks landed 12 to 14 ps after
# their registers, with 733 hold buffers on the fill data. The grade keeps
# the stage count that lands nearest the lead.
export DFU_TAP_NEAREST_STAGE = 1

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

$(RESULTS_DIR)/2_1_floorplan.odb:         flow/config_1200mhz.mk
$(RESULTS_DIR)/3_2_place_iop.odb:         flow/pins_abstract.tcl views/release_2_0/dfu.lef
$(RESULTS_DIR)/4_1_cts.odb:               flow/config_1200mhz.mk
