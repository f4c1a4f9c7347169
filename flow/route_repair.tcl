# ==============================================================================
# route_repair.tcl  Setup and hold repair on extracted wires after route
# ==============================================================================

# The estimates of placement and global route differ from the extracted
# wires, so some paths end faster or slower than they were repaired for.
# Setup, hold and the slews on the test control trees are repaired once more
# on extracted wires, and the cells that this adds are routed in an
# incremental pass. The extraction reaches the timer only through a SPEF
# written and read back.
source [file join [file dirname [info script]] repair_setup.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
source [file join [file dirname [info script]] modes.tcl]

global_route -start_incremental
repair_test_controls
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) {*}$::hold_repair_args -verbose
detailed_placement
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
