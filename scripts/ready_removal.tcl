# ==============================================================================
# ready_removal.tcl  Removal at the ready flops, one mode and corner
# ==============================================================================

foreach name {REMOVAL_LIBERTY REMOVAL_NETLIST REMOVAL_SPEF REMOVAL_SDC REMOVAL_MODE REMOVAL_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  ready removal: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(REMOVAL_LIBERTY) $::env(REMOVAL_NETLIST) $::env(REMOVAL_SPEF) $::env(REMOVAL_SDC)] {
    if {![file readable $path]} {
        puts "FAIL  ready removal: cannot read $path"
        exit 1
    }
}
set mode   $::env(REMOVAL_MODE)
set corner $::env(REMOVAL_CORNER)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach library $::env(REMOVAL_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(REMOVAL_NETLIST)
if {![link_design -no_black_boxes dfu]} {
    puts "FAIL  ready removal: cells of $::env(REMOVAL_NETLIST) are missing from the Liberty read"
    exit 1
}
read_spef $::env(REMOVAL_SPEF)

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(REMOVAL_SDC)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set clears [get_pins {u_issue.pref_ready_reg*/RESETN u_issue.tex_ready_reg*/RESETN}]
if {[llength $clears] != 2} {
    puts "FAIL  ready removal: [llength $clears] ready clear pins found, 2 expected"
    exit 1
}

proc endpoint_count {args} {
    set pins {}
    foreach path_end [sta::find_timing_paths {*}$args -group_path_count 100000000 -endpoint_path_count 1] {
        lappend pins [get_full_name [$path_end pin]]
    }
    return [llength [lsort -unique $pins]]
}

puts "RESET HOLD ENDPOINTS $mode $corner [endpoint_count -path_delay min -from [get_ports core_rst_n]]"
puts "TIMED ENDPOINTS $mode $corner [endpoint_count -path_delay min_max]"

foreach clear $clears {
    set path_ends [sta::find_timing_paths -path_delay min -from [get_ports core_rst_n] -to $clear \
                       -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_ends]} {
        puts "REMOVAL $mode $corner [get_full_name $clear] untimed"
        continue
    }
    set path_end [lindex $path_ends 0]
    puts [format "REMOVAL %s %s %s %s slack %.1f ps" $mode $corner [get_full_name $clear] \
              [$path_end check_role] [expr {[$path_end slack] * 1e12}]]
}
report_checks -path_delay min -from [get_ports core_rst_n] -to $clears -group_path_count 2 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1
