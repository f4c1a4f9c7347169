# ==============================================================================
# parasitics.tcl  Wire values for estimates after placement
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, near M2. The tree is routed
# on M4 and M5, so clock estimates take M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# The platform gives the mesh layers no resistance, which stops the grid
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
