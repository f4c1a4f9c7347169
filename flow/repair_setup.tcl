# ==============================================================================
# repair_setup.tcl  Modes, hold cells and routing reserves for repair
# ==============================================================================

source [file join [file dirname [info script]] modes.tcl]

# Hold repair may use the delay cells, which give more delay per area than
# chains of BUFx2. The platform's list bars them with the other small cells,
# and the global route stage would bar them again from DONT_USE_CELLS, so the
# list is applied here and the variable is cleared.
# A hook of the router may add options to every hold repair.
set ::hold_repair_args {}
if {[info exists ::env(HOLD_REPAIR_HOOK)] && $::env(HOLD_REPAIR_HOOK) ne ""} {
    source $::env(HOLD_REPAIR_HOOK)
}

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

# scan_en and scan_mode are constant in every mode, so no repair sees the
# slews on their trees, which sign-off still holds to the limit. This frees
# them for one pass of repair_design and then holds them again as the modes
# hold them.
proc repair_test_controls {} {
    set test_controls [get_ports {scan_en scan_mode}]
    foreach mode {func mbist shift} {
        set_mode $mode
        unset_case_analysis $test_controls
    }
    repair_design -slew_margin 5
    foreach {mode value} {func 0 mbist 0 shift 1} {
        set_mode $mode
        set_case_analysis $value $test_controls
    }
    set_mode func
}
