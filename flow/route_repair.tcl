# ==============================================================================
# route_repair.tcl  Hold repair on extracted wires after detailed route
# ==============================================================================

# Extraction finds about half the wire capacitance that placement and global
# route estimate, so short paths come out faster than they were repaired for.
# Hold is repaired once more on extracted wires, and the cells that this adds
# are routed in an incremental pass.
source [file join [file dirname [info script]] repair_setup.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
source [file join [file dirname [info script]] modes.tcl]

global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
