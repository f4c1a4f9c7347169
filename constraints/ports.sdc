# ==============================================================================
# ports.sdc  Drivers, loads and port budgets by interface
# ==============================================================================

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------------------

if {$dfu_mode eq "shift"} {
    set west_delay  [expr {0.30 * $core_period}]
    set east_delay  [expr {0.30 * $core_period}]
    set miss_delay  [expr {0.30 * $core_period}]
    set fill_delay  [expr {0.30 * $core_period}]
    set ring_delay  [expr {0.30 * $ring_period}]
} else {
    set west_delay   400.0
    set east_delay   320.0
    set miss_delay   450.0
    set fill_delay   380.0
    set ring_delay  2500.0
}
set test_core_delay [expr {0.30 * $core_period}]
set test_ring_delay [expr {0.30 * $ring_period}]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# Synthesis counts a delay at a port on a real clock from the clock's source
# and adds its own estimate of the tree. Given DFU_SYNTHESIS_PORT_CLOCKS, the
# budgets go on virtual copies of the clocks before the tree, so that they
# count from the registers' edge, as the mean-arrival reference does after
# it, and a unit gate's enable is timed against the gate's early clock.
if {[info exists ::env(DFU_SYNTHESIS_PORT_CLOCKS)] && $::env(DFU_SYNTHESIS_PORT_CLOCKS) ne ""
    && !([info exists ::clock_tree_built] && $::clock_tree_built)} {
    create_clock -name core_clk_ports -period $core_period
    create_clock -name ring_clk_ports -period $ring_period
    set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period) / 10.0}] [get_clocks core_clk_ports]
    set_clock_uncertainty -setup [expr {ceil(0.3 * $ring_period) / 10.0}] [get_clocks ring_clk_ports]
    set core_reference [list -clock core_clk_ports]
    set ring_reference [list -clock ring_clk_ports]
}

# ------------------------------------------------------------------------------
# West: prefetch request and texture issue
# ------------------------------------------------------------------------------

set west_inputs  [get_ports {pref_valid pref_data[*] tex_valid tex_data[*]}]
set west_outputs [get_ports {pref_ready tex_ready}]

set_input_delay  {*}$core_reference -max $west_delay $west_inputs
set_input_delay  {*}$core_reference -min 0.0         $west_inputs
set_output_delay {*}$core_reference -max $west_delay $west_outputs
set_output_delay {*}$core_reference -min 0.0         $west_outputs

# ------------------------------------------------------------------------------
# East: uniform register write
# ------------------------------------------------------------------------------

set east_inputs  [get_ports ureg_ready]
set east_outputs [get_ports {ureg_valid ureg_data[*]}]

set_input_delay  {*}$core_reference -max $east_delay $east_inputs
set_input_delay  {*}$core_reference -min 0.0         $east_inputs
set_output_delay {*}$core_reference -max $east_delay $east_outputs
set_output_delay {*}$core_reference -min 0.0         $east_outputs

# ------------------------------------------------------------------------------
# North: L1 miss request and fill return
# ------------------------------------------------------------------------------

set miss_inputs  [get_ports miss_ready]
set miss_outputs [get_ports {miss_valid miss_data[*]}]
set fill_inputs  [get_ports {fill_valid fill_id[*] fill_data[*]}]

set_input_delay  {*}$core_reference -max $miss_delay $miss_inputs
set_input_delay  {*}$core_reference -min 0.0         $miss_inputs
set_output_delay {*}$core_reference -max $miss_delay $miss_outputs
set_output_delay {*}$core_reference -min 0.0         $miss_outputs
set_input_delay  {*}$core_reference -max $fill_delay $fill_inputs
set_input_delay  {*}$core_reference -min 0.0         $fill_inputs

# ------------------------------------------------------------------------------
# South: register ring
# ------------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_reference -max $ring_delay $ring_inputs
set_input_delay  {*}$ring_reference -min 0.0         $ring_inputs
set_output_delay {*}$ring_reference -max $ring_delay $ring_outputs
set_output_delay {*}$ring_reference -min 0.0         $ring_outputs

# ------------------------------------------------------------------------------
# South: test
# ------------------------------------------------------------------------------

# Chains 0 to 7 shift on core_clk and chain 8 on ring_clk.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set test_controls     [get_ports {scan_en scan_mode}]

set_input_delay  {*}$core_reference -max $test_core_delay $core_scan_inputs
set_input_delay  {*}$core_reference -min 0.0              $core_scan_inputs
set_output_delay {*}$core_reference -max $test_core_delay $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0              $core_scan_outputs
set_input_delay  {*}$ring_reference -max $test_ring_delay [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_reference -min 0.0              [get_ports {scan_in[8]}]
set_output_delay {*}$ring_reference -max $test_ring_delay [get_ports {scan_out[8]}]
set_output_delay {*}$ring_reference -min 0.0              [get_ports {scan_out[8]}]

set_input_delay  {*}$core_reference -max $test_core_delay $test_controls
set_input_delay  {*}$core_reference -min 0.0              $test_controls
set_input_delay  {*}$ring_reference -max $test_ring_delay $test_controls -add_delay
set_input_delay  {*}$ring_reference -min 0.0              $test_controls -add_delay

# ------------------------------------------------------------------------------
# South: resets
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_reference -max 0.0 [get_ports core_rst_n]
set_input_delay  {*}$core_reference -min 0.0 [get_ports core_rst_n]
set_input_delay  {*}$ring_reference -max 0.0 [get_ports ring_rst_n]
set_input_delay  {*}$ring_reference -min 0.0 [get_ports ring_rst_n]
