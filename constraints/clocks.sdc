# ==============================================================================
# clocks.sdc  Clocks, uncertainty and derates of dfu
# ==============================================================================

# ------------------------------------------------------------------------------
# core_clk and ring_clk
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Setup uncertainty is 3% of the period, rounded up to 0.1 ps.
set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period) / 10.0}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $ring_period) / 10.0}] [get_clocks ring_clk]
set_clock_uncertainty -hold  8.0                                      [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so their delays get twice the
# derate of the standard cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x21 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late  1.10 $sram_cells
