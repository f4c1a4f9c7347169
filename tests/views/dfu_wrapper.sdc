# ==============================================================================
# dfu_wrapper.sdc  Block port budgets at the wrapper, func mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The periods come from the func line of the block's constraints, and the
# core period from the speed grade's setting as there, else its default.
set dfu_mode func
set block_sdc [open constraints/dfu.sdc]
set block_text [read $block_sdc]
close $block_sdc
regexp -line {^\s*set func_period ([0-9.]+)} $block_text -> func_period
if {[info exists ::env(DFU_CORE_PERIOD)] && $::env(DFU_CORE_PERIOD) ne ""} {
    set func_period $::env(DFU_CORE_PERIOD)
}
regexp -line {^\s*func\s+\{([^\}]*)\}} $block_text -> func_periods
eval $func_periods

# ------------------------------------------------------------------------------
# Clocks, budgets and bounds
# ------------------------------------------------------------------------------

# The clocks stay ideal while the budgets are read, so that every port delay
# counts from the clock port. The model has no register to take as reference.
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/crossings.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
