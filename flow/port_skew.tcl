# ==============================================================================
# port_skew.tcl  Clock arrival of the port registers under a unit gate
# ==============================================================================

# Sourced by cts_repair.tcl once the tree stands. Sign-off holds the registers
# on port paths within a share of the period of the mean clock arrival of all
# registers; these procedures give the flow the same measure, so that it can
# keep a unit gate's delay stages from pushing them out.

# Names of the registers that capture a timed path from an input port other
# than a clock (path delay exceptions aside), or launch toward an output port
# with an output delay. Kept once found.
proc port_registers {} {
    if {[info exists ::dfu_port_registers]} {
        return $::dfu_port_registers
    }
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_sources [get_full_name $source] 1
        }
    }
    set inputs  [lmap port [all_inputs] { if {[dict exists $clock_sources [get_full_name $port]]} continue; set port }]
    set found {}
    foreach end [find_timing_paths -path_delay max -from $inputs -group_path_count 10000000] {
        if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} continue
        dict set found [get_full_name [get_cells -of_objects [[$end target_clk_path] pin]]] 1
    }
    set outputs {}
    foreach end [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 10000000] {
        if {[$end is_output_delay]} {
            lappend outputs [$end pin]
        }
    }
    # Input ports start some of these paths too, and have no instance.
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
            dict set found [get_full_name $cell] 1
        }
    }
    set ::dfu_port_registers $found
    return $found
}

# Instances clocked from a net, through the buffers, inverters and clock gates
# of the tree.
proc clocked_from {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[clocked_from [$out getNet]]
                }
            }
        } else {
            # The database escapes the brackets that the timer's names keep.
            lappend found [string map {\\ {}} [$inst getName]]
        }
    }
    return $found
}

# {offset register}: the latest port register under a gate, in the session's
# time unit after the mean arrival of its clock's registers at a scene.
proc port_register_offset {gate scene} {
    if {[info commands ::clock_arrival::sinks] eq ""} {
        error "port_skew.tcl: the constraints did not source the clock arrival helper"
    }
    set ports  [port_registers]
    set worst  -1e9
    set latest ""
    set arrivals {}
    set means {}
    foreach clock [all_clocks] {
        if {[$clock is_virtual]} continue
        set found [::clock_arrival::sinks [get_name $clock]]
        if {![dict exists $found $scene]} continue
        set pins [dict get $found $scene]
        set mean [::clock_arrival::mean $pins]
        dict for {pin time} $pins {
            dict set arrivals [get_full_name [$pin instance]] [expr {$time - $mean}]
        }
    }
    set timed 0
    foreach name [clocked_from [[$gate findITerm GCLK] getNet]] {
        if {![dict exists $arrivals $name]} continue
        incr timed
        if {![dict exists $ports $name]} continue
        set offset [dict get $arrivals $name]
        if {$offset > $worst} {
            set worst  $offset
            set latest $name
        }
    }
    if {!$timed} {
        error "port_skew.tcl: no register under [$gate getName] has a clock arrival"
    }
    if {$latest eq ""} {
        return [list 0.0 none]
    }
    return [list $worst $latest]
}

# Takes a delay buffer out of the clock path, joining its load to its input.
proc remove_delay_stage {stage} {
    set input_net  [[$stage findITerm A] getNet]
    set output_net [[$stage findITerm Y] getNet]
    $stage setDoNotTouch 0
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $stage} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output_net
}
