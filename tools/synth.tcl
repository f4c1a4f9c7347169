# ==============================================================================
# synth.tcl  Synthesis of dfu for the slow corner
# ==============================================================================

set top      $::env(SYNTHESIS_TOP)
set output   $::env(SYNTHESIS_OUTPUT)
set sources  $::env(SYNTHESIS_SOURCES)
set liberty  $::env(SYNTHESIS_LIBERTY)
set lef      $::env(SYNTHESIS_LEF)
set dont_use $::env(SYNTHESIS_DONT_USE)
set sdc      $::env(SYNTHESIS_SDC)

# The word 'reference' asks only for the reference without the scan outputs,
# which the stitched netlist drives.
set task     [expr {[llength $argv] ? [lindex $argv 0] : "netlist"}]

file mkdir $output

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first file sets the units, so the standard cells come first and the
# SRAM views last.
read_liberty -dont_use $dont_use {*}$liberty
read_lef {*}$lef
set_thread_count $::env(SYNTHESIS_THREADS)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers keep their names, polarity and count, so that the equivalence
# check and the RTL checks pair them with the source one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources

if {$task eq "reference"} {
    remove_ports scan_out
    write_reference -findings $output/reference_scan.found $output/reference_scan.v
    exit
}

read_sdc -read_dir /opt/signoff $sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synthesize -effort medium -stages $output/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_results
report_results          > $output/results.txt
report_cell_usage -flat > $output/cell_usage.txt
report_design_area      > $output/area.txt
report_estimate         > $output/estimate.txt
report_checks -path_count 20 > $output/paths.txt

write_netlist $output/$top.v
write_reference -findings $output/reference.found $output/reference.v
