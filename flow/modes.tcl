# ==============================================================================
# modes.tcl  Timing scenes of the func, mbist and shift modes
# ==============================================================================

# func keeps the flow's slow and fast scenes. mbist and shift get a pair each
# from the same libraries, so that one repair serves every mode.
#
# Port budgets count from the register nearest the mean clock arrival, which
# the constraints pick from the parasitics at hand. Sourced again once wires
# are estimated or extracted, this file reads the constraints anew and leaves
# the scenes as they are.
set ::clock_tree_built 1
set known_scenes [lmap scene [sta::scenes] {$scene name}]

set_mode func
set ::SIGNOFF_MODE func
read_sdc $::env(DFU_SDC)

foreach mode {mbist shift} {
    set ::SIGNOFF_MODE $mode
    read_sdc -mode $mode $::env(DFU_SDC)
    if {"${mode}_slow" ni $known_scenes} {
        define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
        define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
    }
}

set ::SIGNOFF_MODE func
set_mode func
