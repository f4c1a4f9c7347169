# ==============================================================================
# check_select.tcl  Timing of the BIST select, one mode and corner
# ==============================================================================

foreach name {SELECT_LIBERTY SELECT_NETLIST SELECT_SDC SELECT_MODE SELECT_CORNER SELECT_CHECKS SELECT_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  select timing: $name is not set"
        exit 1
    }
}
set spef [expr {[info exists ::env(SELECT_SPEF)] ? $::env(SELECT_SPEF) : ""}]
foreach path [concat $::env(SELECT_LIBERTY) $::env(SELECT_NETLIST) $::env(SELECT_SDC) $spef] {
    if {![file readable $path]} {
        puts "FAIL  select timing: cannot read $path"
        exit 1
    }
}
set mode   $::env(SELECT_MODE)
set corner $::env(SELECT_CORNER)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach library $::env(SELECT_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(SELECT_NETLIST)
if {![link_design -no_black_boxes dfu]} {
    puts "FAIL  select timing: cells of $::env(SELECT_NETLIST) are missing from the Liberty read"
    exit 1
}
if {$spef ne ""} {
    read_spef $spef
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
foreach sdc $::env(SELECT_SDC) {
    if {[catch {read_sdc $sdc} message]} {
        puts "FAIL  select timing: $sdc: $message"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Paths from the select
# ------------------------------------------------------------------------------

set select_cells [get_cells u_mbist.active_reg*]
if {[llength $select_cells] != 1} {
    puts "FAIL  select timing: [llength $select_cells] cells match u_mbist.active_reg*"
    exit 1
}

# Every end is sorted by the cell it lands on: an SRAM macro, a clock gate, or
# any other register.
proc end_class {pin} {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fake* $master]} {
        return macro
    }
    if {[string match ICG* $master]} {
        return gate
    }
    return register
}

set output [open $::env(SELECT_OUTPUT) w]
puts $output "mode\tcorner\tcheck\tclass\tendpoint\tslack_ps"
set failed 0

foreach check $::env(SELECT_CHECKS) {
    set delay [dict get {setup max hold min} $check]
    set paths [find_timing_paths -from $select_cells -path_delay $delay -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
    set count [dict create macro 0 gate 0 register 0]
    set worst [dict create]
    foreach path $paths {
        set pin   [get_property $path endpoint]
        set slack [get_property $path slack]
        set class [end_class $pin]
        dict incr count $class
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack [get_full_name $pin]]
        }
        puts $output [format "%s\t%s\t%s\t%s\t%s\t%.2f" $mode $corner $check $class [get_full_name $pin] $slack]
    }

    # The select must reach both the macro inputs and the gate enables, and
    # every end must meet its check.
    foreach class {macro gate register} {
        set ends [dict get $count $class]
        if {$ends == 0} {
            if {$class ne "register"} {
                puts "FAIL  select timing: $mode $corner $check: no timed path from u_mbist.active_reg to a $class end"
                set failed 1
            }
            continue
        }
        lassign [dict get $worst $class] slack pin
        set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
        if {$slack < 0} {
            set failed 1
        }
        puts [format "%s  select timing: %s %s %s: %d %s ends, worst %+.2f ps at %s" \
                  $verdict $mode $corner $check $ends $class $slack $pin]
    }
}
close $output

if {$failed} {
    exit 1
}
puts "SELECT WRITTEN $::env(SELECT_OUTPUT)"
