# ==============================================================================
# config.mk  Layout settings of dfu on ASAP7
# ==============================================================================

export DESIGN_NAME         = dfu
export DESIGN_NICKNAME     = dfu
export PLATFORM            = asap7
export SDC_FILE            = constraints/dfu.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# RVT gives the flip-flops, taps and fill. Synthesis maps to RVT and LVT, and
# SLVT is left to timing repair.
export ASAP7_USE_VT        = RVT LVT SLVT
export CORNER              = WC
export CORNERS             = slow fast

include flow/sram.mk

SRAM_LIBS                  = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS     = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS     = $(SRAM_LIBS)
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# The platform's own list is replaced, so that DFFHQx4 (no scan twin) stays
# out of repair as well.
override DONT_USE_CELLS    = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*
export DONT_USE_CELLS

export GDS_ALLOW_EMPTY     = fake.*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline was fixed at RTL freeze from the synthesized area of that time,
# 56% utilization at 1.6:1. The core holds 458 rows of 3,712 sites.
export DFU_CORE_ROWS       = 458
export DFU_CORE_SITES      = 3712

export PRE_FLOORPLAN_TCL   = flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TAPCELL_TCL         = flow/taps.tcl
export PDN_TCL             = flow/pdn.tcl

export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = flow/pins.tcl

# Spare gates join after the last global placement, so that they take the
# gaps between placed logic.
export POST_GLOBAL_PLACE_TCL         = flow/spares.tcl

# Pins on the east and west edges use M6, which crosses the SRAMs, whose
# obstructions reach M4.
export IO_PLACER_H         = M6
export IO_PLACER_V         = M5
export PLACE_DENSITY       = 0.60
export BUFFER_PORTS_ARGS   = -buffer_cell BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# The hooks are inputs of their stages, so that an edit reruns the flow from
# the stage that reads it.
$(RESULTS_DIR)/2_1_floorplan.odb:        flow/config.mk flow/sram.mk flow/floorplan.tcl flow/scan_swap.tcl
$(RESULTS_DIR)/2_2_floorplan_macro.odb:  flow/macros.tcl
$(RESULTS_DIR)/2_3_floorplan_tapcell.odb: flow/taps.tcl
$(RESULTS_DIR)/2_4_floorplan_pdn.odb:    flow/pdn.tcl
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: flow/scan_stitch.tcl
$(RESULTS_DIR)/3_2_place_iop.odb:        flow/pins.tcl
$(RESULTS_DIR)/3_3_place_gp.odb:         flow/spares.tcl

# ==============================================================================
# Clock tree, routing and finishing
# ==============================================================================

# Estimates take the clock wires on M5 and give M8 and M9 their resistance.
export LAYER_PARASITICS_FILE = flow/parasitics.tcl

# SDC_FILE is unset after placement, so the hooks read the constraints again
# under a name of their own.
export DFU_SDC             = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The SRAM clock pins leave the tree builder and join the register tree after
# it. Repair runs in the hook, once every mode is loaded.
export PRE_CTS_TCL           = flow/cts_macros.tcl
export POST_CTS_TCL          = flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Trunk wires of 40 um at most keep the tree's slews and skew alike on
# placement estimates and on global routes.
export CTS_BUF_DISTANCE    = 40

# Hold repair keeps 10 ps in hand until the wires are extracted.
export SETUP_SLACK_MARGIN  = 0
export HOLD_SLACK_MARGIN   = 10

# ------------------------------------------------------------------------------
# Global and detailed route
# ------------------------------------------------------------------------------

# Repair at global route covers every mode too.
export PRE_GLOBAL_ROUTE_TCL  = flow/grt_setup.tcl

# Setup and hold are repaired once more on extracted wires after detailed
# route. The flow's
# extraction reads within 1.4 ps of sign-off on hold and up to 15 ps slower
# on long setup paths (run r08), so the margins hold r08's figures.
export POST_DETAIL_ROUTE_TCL = flow/route_repair.tcl
export ROUTED_SETUP_MARGIN   = 30
export ROUTED_HOLD_MARGIN    = 12

# ------------------------------------------------------------------------------
# Stage inputs after placement
# ------------------------------------------------------------------------------

$(RESULTS_DIR)/4_1_cts.odb:   flow/cts_macros.tcl flow/cts_repair.tcl flow/clock_taps.tcl flow/repair_setup.tcl flow/modes.tcl flow/parasitics.tcl
$(RESULTS_DIR)/5_1_grt.odb:   flow/grt_setup.tcl flow/repair_setup.tcl flow/modes.tcl
$(RESULTS_DIR)/5_2_route.odb: flow/route_repair.tcl flow/repair_setup.tcl flow/modes.tcl
