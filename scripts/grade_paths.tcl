# ==============================================================================
# grade_paths.tcl  Failing setup paths of a routed netlist at one mode
# ==============================================================================

foreach name {PATHS_LIBERTY PATHS_NETLIST PATHS_SPEF PATHS_SDC PATHS_OUTPUT SIGNOFF_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  grade paths: $name is not set"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach library $::env(PATHS_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(PATHS_NETLIST)
if {![link_design -no_black_boxes dfu]} {
    puts "FAIL  grade paths: cells of $::env(PATHS_NETLIST) are missing from the Liberty read"
    exit 1
}
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)

# ------------------------------------------------------------------------------
# Failing ends
# ------------------------------------------------------------------------------

# Clock arrival of every register after the mean of its clock's registers.
set offsets {}
foreach clock {core_clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [lindex [dict values $means] 0]
    if {$clock eq "core_clk"} {
        set mean_ps [expr {$mean * 1e12}]
    }
    dict for {pin corners} $pins {
        dict set offsets [get_full_name [$pin instance]] [expr {([lindex [dict values $corners] 0] - $mean) * 1e12}]
    }
}

# One row per failing end, worst path only. The launch and capture clock
# arrivals show how much of each miss lies in the tree.
set limit  [expr {[info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 0.0}]
set paths  [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max $limit -sort_by_slack]
proc offset {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set name [get_full_name [$pin instance]]
    expr {[dict exists $::offsets $name] ? [format %.1f [dict get $::offsets $name]] : "-"}
}

set output [open $::env(PATHS_OUTPUT) w]
puts $output "mode\tslack_ps\tstart\tend\tlaunch_offset_ps\tcapture_offset_ps\tcells"
foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set cells [expr {[llength [[$path path] pins]] / 2}]
    puts $output [format "%s\t%.1f\t%s\t%s\t%s\t%s\t%d" $::env(SIGNOFF_MODE) [get_property $path slack] \
                      [get_full_name $start] [get_full_name $end] [offset $start] [offset $end] $cells]
}
close $output

# ------------------------------------------------------------------------------
# Worst paths in full
# ------------------------------------------------------------------------------

if {[info exists ::env(PATHS_REPORT)] && $::env(PATHS_REPORT) ne ""} {
    with_output_to_variable report {
        report_checks -path_delay max -path_group core_clk -group_path_count 300 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {fanout cap slew} -digits 1
    }
    set file [open $::env(PATHS_REPORT) w]
    puts $file $report
    close $file
}
puts "grade paths: [llength $paths] failing ends in $::env(SIGNOFF_MODE)"

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------

# Each macro's clock arrival, the mean arrival of the registers that launch
# into it, and the worst setup and hold slack into and out of it.
if {[info exists ::env(PATHS_MACROS)] && $::env(PATHS_MACROS) ne ""} {
    set file [open $::env(PATHS_MACROS) w]
    puts $file "mode\tmacro\tclock_ps\tlaunch_mean_ps\tlead_ps\tsetup_in_ps\tsetup_out_ps\thold_in_ps\thold_out_ps"
    foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
        set name   [get_full_name $macro]
        set inputs [get_pins -of_objects $macro -filter "direction == input"]
        set clock  ""
        foreach pin $inputs {
            if {[sta::is_clock $pin]} {
                set clock $pin
                break
            }
        }
        with_output_to_variable text [list report_arrival -digits 3 $clock]
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            puts "FAIL  grade paths: no clock arrival at [get_full_name $clock]"
            exit 1
        }
        set clock_ps [expr {($early + $late) / 2.0}]
        set launches {}
        foreach path [find_timing_paths -path_delay max -to $inputs -group_path_count 400 -endpoint_path_count 4] {
            set start [get_property $path startpoint]
            if {[$start is_top_level_port]} continue
            set start_name [get_full_name [$start instance]]
            if {[dict exists $::offsets $start_name]} {
                dict set launches $start_name [dict get $::offsets $start_name]
            }
        }
        set launch_mean [expr {[dict size $launches] ? [tcl::mathop::+ {*}[dict values $launches]] / [dict size $launches] : 0.0}]
        set worst {}
        foreach {delay side} {max to max from min to min from} {
            set found [find_timing_paths -path_delay $delay -$side [expr {$side eq "to" ? $inputs : $macro}] \
                           -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            lappend worst [expr {[llength $found] ? [format %.1f [get_property [lindex $found 0] slack]] : "-"}]
        }
        puts $file [format "%s\t%s\t%.1f\t%.1f\t%s\t%s" $::env(SIGNOFF_MODE) $name $clock_ps \
                        [expr {$::mean_ps + $launch_mean}] [format %.1f [expr {$::mean_ps + $launch_mean - $clock_ps}]] \
                        [join $worst \t]]
    }
    close $file
}
