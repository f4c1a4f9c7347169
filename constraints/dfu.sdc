# ==============================================================================
# dfu.sdc  Timing constraints of dfu in every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
    set dfu_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set dfu_mode $::env(SIGNOFF_MODE)
} else {
    set dfu_mode func
}

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# The 1.2 GHz grade sets the core period to 833 ps, by ::dfu_core_period in
# its sign-off settings or DFU_CORE_PERIOD in the flow's environment. Port
# budgets keep their absolute values at either period.
if {[info exists ::dfu_core_period]} {
    set func_period $::dfu_core_period
} elseif {[info exists ::env(DFU_CORE_PERIOD)] && $::env(DFU_CORE_PERIOD) ne ""} {
    set func_period $::env(DFU_CORE_PERIOD)
} else {
    set func_period 909.0
}

# Times in ps, loads in fF.
switch -- $dfu_mode {
    func    { set core_period $func_period ; set ring_period  5000.0 }
    mbist   { set core_period $func_period ; set ring_period  5000.0 }
    shift   { set core_period 10000.0 ; set ring_period 10000.0 }
    default { error "dfu.sdc: unknown mode '$dfu_mode' (func, shift or mbist)" }
}

# ------------------------------------------------------------------------------
# Constraint files
# ------------------------------------------------------------------------------

source constraints/clocks.sdc
source constraints/modes.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
