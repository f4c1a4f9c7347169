# ==============================================================================
# eco_timing.tcl  Slacks at the pins that the format ECO rewires
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_TIMING_ODB)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] .. flow modes.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(ECO_TIMING_OUTPUT)].spef
write_spef $spef
read_spef $spef
source [file join [file dirname [info script]] .. flow modes.tcl]

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# The rewired pins of the map, and the D pin of every register of the format
# entry, whether the change reaches it or not.
set endpoints {}
set map [open $::env(ECO_MAP)]
while {[gets $map line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || [string match spare_* $line]} {
        continue
    }
    lappend endpoints [lindex $line 0]
}
close $map
for {set bit 0} {$bit < 11} {incr bit} {
    lappend endpoints "u_decode.res1_format_entry_reg\[$bit\]\$_DFF_P_/D"
}
set endpoints [lsort -unique $endpoints]

# The worst over every path group, through the pin, or over the design
# when no pin is given.
proc worst_slack {scene delay pin} {
    set through [expr {$pin eq "" ? {} : [list -through $pin]}]
    set slacks [lmap path [find_timing_paths -scene $scene -path_delay $delay {*}$through -group_path_count 1] {
        get_property $path slack
    }]
    if {[llength $slacks] == 0} {
        return "none"
    }
    format %.1f [tcl::mathfunc::min {*}$slacks]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set output [open $::env(ECO_TIMING_OUTPUT) w]
puts $output "scene\tpin\tsetup_ps\thold_ps"
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    foreach reference $endpoints {
        set pin [get_pins [string map {[ \\[ ] \\]} $reference]]
        puts $output [format "%s\t%s\t%s\t%s" $scene $reference \
                          [worst_slack $scene max $pin] [worst_slack $scene min $pin]]
    }
    puts $output [format "%s\tdesign\t%s\t%s" $scene [worst_slack $scene max ""] [worst_slack $scene min ""]]
}
close $output
