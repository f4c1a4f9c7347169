# ==============================================================================
# dfu_wrapper.sdc  Block port budgets at the wrapper, func mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# The periods come from the func line of the block's constraints.
set dfu_mode func
set block_sdc [open constraints/dfu.sdc]
regexp -line {^\s*func\s+\{([^\}]*)\}} [read $block_sdc] -> func_periods
close $block_sdc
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
