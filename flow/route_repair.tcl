# ==============================================================================
# route_repair.tcl  Hold repair on extracted wires after detailed route
# ==============================================================================

# The estimates of placement and global route come out slower than the
# extracted wires, the clock tree by about a third, so some short paths end
# faster than they were repaired for. Hold, and the slews on the test control
# trees, are repaired once more on extracted wires, and the cells that this
# adds are routed in an incremental pass.
source [file join [file dirname [info script]] repair_setup.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
source [file join [file dirname [info script]] modes.tcl]

global_route -start_incremental
if {$::env(ECO_SRAM_TAPS)} {
    source [file join [file dirname [info script]] eco_taps.tcl]
}
repair_test_controls
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
