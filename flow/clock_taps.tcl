# ==============================================================================
# clock_taps.tcl  Queries of the clock tree for the SRAM taps
# ==============================================================================

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_names {pin} {
    lsort [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc late_arrival {pin} {
    get_property $pin arrival_max_rise
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Nets of the tree below a root that carry the clock upright from a cell. The
# walk passes buffers and inverters but stops at clock gates, whose local
# enables must not gate a macro, and at the taps of other macros.
proc tree_nets {root} {
    set found {}
    set queue [list $root 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        if {!$inverted && [driver_of $net] ne "NULL"} {
            lappend found $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || [string match sram_clock_* [$inst getName]]} {
                continue
            }
            if {[string match BUF* $cell] || [string match INV* $cell]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output [expr {$inverted ^ [string match INV* $cell]}]
                }
            }
        }
    }
    return $found
}

# Clock pins of the registers of the macro's own clock that launch into its
# inputs, through the arcs that the mode leaves enabled, each with a weight.
# Every input counts once, shared among its registers, so that a wide bus
# that one register drives a bit weighs as much as its width and a control
# input with hundreds of registers behind it as one input.
proc launch_weights {macro clocks} {
    set weights [dict create]
    set inputs  0
    foreach input [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"] {
        set found {}
        foreach start [get_fanin -to $input -startpoints_only -flat -trace_arcs enabled] {
            if {[get_property $start is_register_clock]
                && ![string match fake* [get_property [get_cells -of_objects $start] ref_name]]
                && [clock_names $start] eq $clocks} {
                lappend found $start
            }
        }
        foreach start $found {
            set weight [expr {[dict exists $weights $start] ? [dict get $weights $start] : 0.0}]
            dict set weights $start [expr {$weight + 1.0 / [llength $found]}]
        }
        if {[llength $found]} {
            incr inputs
        }
    }
    if {!$inputs} {
        error "clock_taps.tcl: no register launches into [get_full_name $macro]"
    }
    dict for {start weight} $weights {
        dict set weights $start [expr {$weight / $inputs}]
    }
    return $weights
}

# Weighted mean late arrival at the launching registers.
proc launch_arrival {weights} {
    set total 0.0
    dict for {start weight} $weights {
        set total [expr {$total + $weight * [late_arrival $start]}]
    }
    return $total
}

proc nearest_pin {net x y} {
    set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
    set nearest {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set length [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
        if {$nearest eq "" || $length < $nearest} {
            set nearest $length
        }
    }
    return $nearest
}

# Nets driven by an x6 cell or a stronger one, or all of them where none is.
# A tap slows the registers behind its net, and on run r07 a gate copy on a
# branch that a BUFx2 drove put the staging unit's clock 116 ps after the
# mean, beyond the port skew limit.
proc strong_nets {nets} {
    set strong [lmap net $nets {
        set cell [[[[driver_of $net] getInst] getMaster] getName]
        expr {[regexp {x(\d+)} $cell -> drive] && $drive >= 6 ? $net : [continue]}
    }]
    expr {[llength $strong] ? $strong : $nets}
}

# Nets within reach of a place, or all of them where none is.
proc within_reach {nets x y reach} {
    set near [lmap net $nets {expr {[nearest_pin $net $x $y] <= $reach ? $net : [continue]}}]
    expr {[llength $near] ? $near : $nets}
}

# Tree nets that the searches above left out, whose clock lands where the
# best choice so far would have to start to reach the lead, nearest first.
# Within reach, a tree may offer only nets that start too late.
proc nets_at_arrival {nets tried best x y lead} {
    lassign $best best_net best_cell best_lead
    set wanted [expr {[late_arrival [sta_pin [driver_of $best_net]]] - ($lead - $best_lead)}]
    set found {}
    foreach net $nets {
        if {$net in $tried} {
            continue
        }
        if {abs([late_arrival [sta_pin [driver_of $net]]] - $wanted) <= 10.0} {
            lappend found [list $net [nearest_pin $net $x $y]]
        }
    }
    lmap entry [lrange [lsort -real -index 1 $found] 0 5] {lindex $entry 0}
}

# Root net of the free-running tree above a net.
proc source_net {net} {
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}
