# ==============================================================================
# repair_setup.tcl  Modes, hold cells and routing reserves for repair
# ==============================================================================

source [file join [file dirname [info script]] modes.tcl]

# Hold repair may use the delay cells, which give more delay per area than
# chains of BUFx2. The platform's list bars them with the other small cells,
# and the global route stage would bar them again from DONT_USE_CELLS, so the
# list is applied here and the variable is cleared.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set ::env(DONT_USE_CELLS) ""

# M5 to M7 cross the macros, whose obstructions end at M4, and take no cell
# pins, so they keep a smaller reserve than the platform's 25%. M6 carries
# the ureg wires over the staging macros, and M5 the channel west of them,
# where global route overflowed by a track at the platform's reserve.
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15
