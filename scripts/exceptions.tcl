# ==============================================================================
# exceptions.tcl  Endpoints under each timing exception, one mode
# ==============================================================================

foreach name {EXCEPTIONS_LIBERTY EXCEPTIONS_NETLIST EXCEPTIONS_SDC EXCEPTIONS_MODE EXCEPTIONS_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  exceptions: $name is not set"
        exit 1
    }
}
set spef [expr {[info exists ::env(EXCEPTIONS_SPEF)] ? $::env(EXCEPTIONS_SPEF) : ""}]
foreach path [concat $::env(EXCEPTIONS_LIBERTY) $::env(EXCEPTIONS_NETLIST) $::env(EXCEPTIONS_SDC) $spef] {
    if {![file readable $path]} {
        puts "FAIL  exceptions: cannot read $path"
        exit 1
    }
}
set mode $::env(EXCEPTIONS_MODE)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach library $::env(EXCEPTIONS_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(EXCEPTIONS_NETLIST)
if {![link_design -no_black_boxes dfu]} {
    puts "FAIL  exceptions: cells of $::env(EXCEPTIONS_NETLIST) are missing from the Liberty read"
    exit 1
}
if {$spef ne ""} {
    read_spef $spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Each exception command is recorded with the SDC line that issued it, then
# passed on unchanged. The wrapper avoids braces in its commands, because the
# timer reads the caller's command text as a list to name the SDC line.
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path
                        set_case_analysis set_disable_timing set_clock_groups}
set exceptions {}

proc sdc_site {} {
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file tail [dict get $frame file]] ne "exceptions.tcl"} {
            return "[dict get $frame file]:[dict get $frame line]"
        }
    }
    return unknown
}

foreach command $exception_commands {
    rename $command original_$command
    proc $command {args} [format {
        lappend ::exceptions [list [sdc_site] %1$s $args]
        set call [linsert $args 0 original_%1$s]
        uplevel 1 $call
    } $command]
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
if {[catch {read_sdc $::env(EXCEPTIONS_SDC)} message]} { puts $::errorInfo; exit 1 }

foreach command $exception_commands {
    rename $command {}
    rename original_$command $command
}

if {![llength $exceptions]} {
    puts "FAIL  exceptions: no exception was read from $::env(EXCEPTIONS_SDC) in mode $mode"
    exit 1
}

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

proc endpoints {args} {
    set pins {}
    foreach path_end [sta::find_timing_paths {*}$args -group_path_count 100000000 -endpoint_path_count 1] {
        lappend pins [get_full_name [$path_end pin]]
    }
    return [lsort -unique $pins]
}

proc path_delay_endpoints {args} {
    set pins {}
    foreach path_end [sta::find_timing_paths {*}$args -group_path_count 100000000 -endpoint_path_count 1] {
        if {[$path_end is_path_delay]} {
            lappend pins [get_full_name [$path_end pin]]
        }
    }
    return [lsort -unique $pins]
}

# Only the pin selection of an exception is kept: -from, -through and -to
# with their rise and fall forms.
proc path_selection {arguments} {
    set selection {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend selection $word [lindex $arguments [incr index]]
        }
    }
    return $selection
}

proc case_pin {arguments} {
    return [lindex $arguments end]
}

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

set output [open $::env(EXCEPTIONS_OUTPUT) w]
puts $output [join {mode site command check endpoint} \t]

set timed [endpoints -path_delay min_max]
foreach pin $timed {
    set is_timed($pin) 1
    puts $output [join [list $mode - timed - $pin] \t]
}

foreach exception $exceptions {
    lassign $exception site command arguments
    set selection [path_selection $arguments]
    switch -- $command {
        set_max_delay {
            # A path delay replaces the setup check, so its paths are found
            # as they stand.
            set covered [dict create max [path_delay_endpoints -path_delay max {*}$selection]]
        }
        set_false_path {
            # A false path hides its paths, so it is lifted, the paths that
            # it held are found, and it is set again.
            set checks [expr {"-hold" in $arguments ? "min" : ("-setup" in $arguments ? "max" : "min_max")}]
            set side [expr {$checks eq "min" ? "-hold" : ($checks eq "max" ? "-setup" : "")}]
            unset_path_exceptions {*}$side {*}$selection
            set covered [dict create $checks [endpoints -path_delay $checks {*}$selection]]
            set_false_path {*}$arguments
        }
        set_case_analysis {
            # A constant covers the endpoints that are timed only without it.
            set pin [case_pin $arguments]
            set value [lindex $arguments 0]
            unset_case_analysis $pin
            set opened [endpoints -path_delay min_max]
            set_case_analysis $value $pin
            set covered [dict create min_max [lmap end $opened {expr {[info exists is_timed($end)] ? [continue] : $end}}]]
        }
        default {
            puts "FAIL  exceptions: $command at $site is not measured"
            exit 1
        }
    }
    dict for {check pins} $covered {
        if {![llength $pins]} {
            puts $output [join [list $mode $site $command $check -] \t]
        }
        foreach pin $pins {
            puts $output [join [list $mode $site $command $check $pin] \t]
        }
    }
}
close $output

# Every exception must stand as read once it has been measured.
if {[endpoints -path_delay min_max] ne $timed} {
    puts "FAIL  exceptions: the timed endpoints changed while the exceptions were measured"
    exit 1
}
puts "EXCEPTIONS WRITTEN mode $mode, [llength $exceptions] exceptions, [llength $timed] timed endpoints"
