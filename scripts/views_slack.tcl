# ==============================================================================
# views_slack.tcl  Port slack of dfu inside the wrapper
# ==============================================================================

suppress_msg 1212

set view $::env(VIEWS_VIEW)
foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}

# ------------------------------------------------------------------------------
# Block as its model or flat
# ------------------------------------------------------------------------------

if {$view eq "model"} {
    read_liberty $::env(VIEWS_MODEL)
} else {
    read_verilog $::env(VIEWS_NETLIST)
}
read_verilog tests/views/dfu_wrapper.v
link_design dfu_wrapper

# The SPEF is renamed for the wrapper, so that each port net keeps its wire
# from the wrapper port to its cells.
if {$view eq "flat"} {
    read_spef $::env(VIEWS_SPEF)
    report_parasitic_annotation -report_unannotated
}

read_sdc tests/views/dfu_wrapper.sdc

# ------------------------------------------------------------------------------
# Slack at every port
# ------------------------------------------------------------------------------

# An input that reaches no timing check has no slack, though the timer gives
# an unloaded input port one.
proc port_slack {port side} {
    set slack [get_property $port slack_$side]
    if {abs($slack) > 1e20} {
        return none
    }
    if {[get_property $port direction] eq "input" && ![llength [get_fanout -from $port -flat -endpoints_only]]} {
        return none
    }
    return [format %.2f $slack]
}

set table [open $::env(VIEWS_OUTPUT) w]
puts $table "port\tdirection\tsetup\thold"
foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$name in {core_clk ring_clk}} {
        continue
    }
    set port [get_ports $name]
    puts $table [join [list $name [get_property $port direction] [port_slack $port max] [port_slack $port min]] \t]
}
close $table
puts "views: [llength [get_ports *]] ports of the $view view written to $::env(VIEWS_OUTPUT)"
