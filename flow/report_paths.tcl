# ==============================================================================
# report_paths.tcl  Endpoint slacks of the routed design in every scene
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] modes.tcl]

# The final stage report's view: the extraction, brought to the timer as SPEF,
# and the constraints read again on it. Given PATHS_SPEF, the timer reads that
# SPEF instead, so that the same view can be timed on another extraction.
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    read_spef $::env(PATHS_SPEF)
} else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/6_final_paths.spef
    read_spef $::env(RESULTS_DIR)/6_final_paths.spef
}
source [file join [file dirname [info script]] modes.tcl]

set count  $::env(PATHS_COUNT)
set output [open $::env(PATHS_OUTPUT) w]
puts $output "scene\tcheck\tsource\tendpoint\tslack_ns"

# Slack of the worst path to one endpoint over every path group, from the
# end-format report.
proc endpoint_slack {scene delay pin} {
    with_output_to_variable report [list report_checks -scene $scene -path_delay $delay -to $pin -format end]
    set worst ""
    foreach line [split $report "\n"] {
        if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]
            && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    expr {$worst eq "" ? "" : $worst / 1000.0}
}

# ------------------------------------------------------------------------------
# The flow's own worst endpoints
# ------------------------------------------------------------------------------

foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -scene $scene -path_delay $delay -group_path_count $count \
                       -endpoint_path_count 1 -sort_by_slack]
        set rows {}
        foreach path $paths {
            lappend rows [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
        foreach row [lrange [lsort -real -index 1 $rows] 0 [expr {$count - 1}]] {
            lassign $row endpoint slack
            puts $output [format "%s\t%s\tflow\t%s\t%.6f" $scene $check $endpoint [expr {$slack / 1000.0}]]
        }
    }
}

# ------------------------------------------------------------------------------
# Endpoints that the sign-off command ranks worst
# ------------------------------------------------------------------------------

# Given PATHS_EXTRA, a table of an earlier run of this script, its endpoints
# are timed too, so that both runs cover the same endpoints.
set rows {}
set listed [open $::env(PATHS_SIGNOFF) r]
while {[gets $listed line] >= 0} {
    lappend rows [lrange [split $line "\t"] 0 2]
}
close $listed
if {[info exists ::env(PATHS_EXTRA)] && $::env(PATHS_EXTRA) ne ""} {
    set extra [open $::env(PATHS_EXTRA) r]
    while {[gets $extra line] >= 0} {
        lassign [split $line "\t"] scene check source endpoint
        lappend rows [list $scene $check $endpoint]
    }
    close $extra
}
foreach row [lsort -unique $rows] {
    lassign $row scene check endpoint
    if {$scene eq "scene"} {
        continue
    }
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set pattern [string map {[ \\[ ] \\]} $endpoint]
    set pin [get_pins -quiet $pattern]
    if {$pin eq ""} {
        set pin [get_ports -quiet $pattern]
    }
    set slack [expr {$pin eq "" ? "" : [endpoint_slack $scene $delay $pin]}]
    puts $output [format "%s\t%s\tsignoff\t%s\t%s" $scene $check $endpoint \
                      [expr {$slack eq "" ? "none" : [format %.6f $slack]}]]
}
close $output
