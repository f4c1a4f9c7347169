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

# Times in ps, loads in fF.
switch -- $dfu_mode {
    func    { set core_period  909.0 ; set ring_period  5000.0 }
    mbist   { set core_period  909.0 ; set ring_period  5000.0 }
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
