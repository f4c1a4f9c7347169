# ==============================================================================
# power_ratio.tcl  Power of one workload on the routed netlist
# ==============================================================================

foreach name {POWER_LIBERTY POWER_NETLIST POWER_SDC POWER_SPEF POWER_VCD POWER_MACROS POWER_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  power report: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(POWER_LIBERTY) $::env(POWER_NETLIST) $::env(POWER_SDC) $::env(POWER_SPEF) $::env(POWER_VCD)] {
    if {![file readable $path]} {
        puts "FAIL  power report: cannot read $path"
        exit 1
    }
}
set output $::env(POWER_OUTPUT)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
if {![link_design -no_black_boxes dfu]} {
    puts "FAIL  power report: cells of $::env(POWER_NETLIST) are missing from the Liberty read"
    exit 1
}

# The parasitics go in before the constraints, whose port budgets count from
# the mean clock arrival at hand. The mode comes from SIGNOFF_MODE.
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_vcd -scope dfu_tb/dut $::env(POWER_VCD)
report_activity_annotation -report_unannotated > $output/annotation.txt

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

set macros {}
foreach macro $::env(POWER_MACROS) {
    set macros [concat $macros [get_cells -quiet -filter "ref_name == $macro" *]]
}
if {![llength $macros]} {
    puts "FAIL  power report: no instance of $::env(POWER_MACROS)"
    exit 1
}

report_power -format json -digits 6 > $output/power.json
report_power -instances $macros -format json -digits 6 > $output/macros.json
report_power -instances [get_cells *] -format json -digits 6 > $output/instances.json

set masters [open $output/masters.txt w]
foreach cell [get_cells *] {
    puts $masters "[get_full_name $cell] [get_property $cell ref_name]"
}
close $masters
puts "POWER REPORT WRITTEN [llength $macros] macros"
