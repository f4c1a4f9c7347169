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

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [late_arrival $pin]}]
    }
    expr {$total / [llength $pins]}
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
# inputs, through the arcs that the mode leaves enabled.
proc launch_clock_pins {inst clocks} {
    set found {}
    set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
        if {[get_property $start is_register_clock]
            && ![string match fake* [get_property [get_cells -of_objects $start] ref_name]]
            && [clock_names $start] eq $clocks} {
            lappend found $start
        }
    }
    if {![llength $found]} {
        error "cts_repair.tcl: no register launches into [$inst getName]"
    }
    return $found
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
