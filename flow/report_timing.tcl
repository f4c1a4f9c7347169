# ==============================================================================
# report_timing.tcl  Placed timing of dfu in one mode
# ==============================================================================

# The mode comes from SIGNOFF_MODE, as the constraints read it.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
puts "dfu timing after placement, mode $mode, slow corner"
report_worst_slack -max
report_wns -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {capacitance slew fanout} -digits 1
