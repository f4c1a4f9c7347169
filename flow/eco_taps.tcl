# ==============================================================================
# eco_taps.tcl  SRAM clock taps chosen again on extracted wires
# ==============================================================================

# The taps are chosen at the tree on placement estimates, which read the
# lead 4 to 16 ps larger than extraction does (r08). Here each tap input
# moves to the tree net whose extracted arrival puts the macro clock nearest
# 35 ps ahead of its launching registers, the middle of the 30 to 40 ps
# window. The arrival on a net is read at its sink nearest the tap, and the
# tap keeps its cell and place. The wires of every net that gains or loses a
# pin are removed, for the incremental route that follows.
source [file join [file dirname [info script]] clock_taps.tcl]

set eco_lead   35.0
set eco_gain   2.0
set eco_reach  50.0
set block      [ord::get_db_block]
set eco_nets   {}

proc arrival_near {net x y} {
    set best ""
    set nearest ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set length [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$nearest eq "" || $length < $nearest} {
            set nearest $length
            set best [late_arrival [sta_pin $iterm]]
        }
    }
    return $best
}

foreach tap_net [$block getNets] {
    if {![string match sram_clock_tap_net_* [$tap_net getName]]} {
        continue
    }
    set pins {}
    foreach iterm [$tap_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend pins $iterm
        }
    }
    set macro  [[lindex $pins 0] getInst]
    set buffer [[driver_of $tap_net] getInst]

    # The movable input is the buffer's, or that of the unit gate copy
    # that drives it, which hangs on the free-running tree.
    set input [$buffer findITerm A]
    set copy  [[driver_of [$input getNet]] getInst]
    if {[$copy findITerm GCLK] ne "NULL"} {
        set input [$copy findITerm CLK]
        set nets  [tree_nets [source_net [$input getNet]]]
        set reach [expr {2 * $eco_reach}]
    } else {
        set root [$input getNet]
        while {[set driver [driver_of $root]] ne "NULL" && [[$driver getInst] findITerm GCLK] eq "NULL"
               && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            set root [[[$driver getInst] findITerm A] getNet]
        }
        set nets  [tree_nets $root]
        set reach $eco_reach
    }
    lassign [[$input getInst] getLocation] x y
    set nets [within_reach [strong_nets $nets] $x $y $reach]

    set launch [launch_clock_pins $macro [clock_names [sta_pin [lindex $pins 0]]]]
    set lead   [expr {[mean_arrival $launch] - [late_arrival [sta_pin [lindex $pins 0]]]}]
    set wanted [expr {[late_arrival [sta_pin $input]] + $lead - $eco_lead}]

    set old_net [$input getNet]
    set best    $old_net
    set best_at [late_arrival [sta_pin $input]]
    foreach net $nets {
        set at [arrival_near $net $x $y]
        if {$at ne "" && abs($at - $wanted) < abs($best_at - $wanted)} {
            set best    $net
            set best_at $at
        }
    }
    set expected [expr {$lead - ($best_at - [late_arrival [sta_pin $input]])}]

    if {$best ne $old_net && abs($expected - $eco_lead) + $eco_gain < abs($lead - $eco_lead)} {
        set owner [$input getInst]
        $owner setDoNotTouch 0
        $input disconnect
        $input connect $best
        $owner setDoNotTouch 1
        lappend eco_nets $old_net $best
        set verdict "moved to [$best getName]"
    } else {
        set verdict "kept on [$old_net getName]"
        set expected $lead
    }
    puts [format "dfu clock eco: %-34s %5.1f ps ahead, %s, %5.1f ps expected" \
              [$macro getName] $lead $verdict $expected]
}

foreach net [lsort -unique $eco_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "dfu clock eco: [llength [lsort -unique $eco_nets]] clock nets to route again"
