# ==============================================================================
# cts_repair.tcl  SRAM clock taps and repair after the tree
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------

# Sizing before the tree left some clock gates in LVT or RVT, and repair does
# not touch the cells of the tree once it stands. A unit gate's enable comes
# from the ports and must settle before the gate's own clock, which sits high
# in the tree, so every clock gate is taken in SLVT. At SS its enable setup
# is up to 19 ps shorter than in LVT and up to 49 ps shorter than in RVT.
set slvt_gates 0
foreach inst [$block getInsts] {
    if {[regexp {^(ICG\w+_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem]} {
        $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
        incr slvt_gates
    }
}
puts "dfu clock: $slvt_gates clock gates taken in SLVT"

# A unit gate sits high on the tree, ahead of its registers by the depth of
# its subtree, and its enable comes from the ports. Where the subtree is so
# deep that the enable misses its setup before repair, two buffers ahead of
# the gate's clock pin move the gate and its unit about 40 ps later, before
# the SRAM taps are chosen, and repair takes up the paths that leave the
# unit. One buffer left the prefetch queue's gate enable at +16 ps after
# routing.
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement
set delayed_gates 0
set delay_stages  {}
foreach gate [get_cells {u_clkrst.gen_core_gate*.u_gate.u_cell u_clkrst.u_ring_gate.u_cell}] {
    set enable [get_pins -of_objects $gate -filter "name == ENA"]
    set slack  [get_property $enable slack_max]
    if {$slack < 0.0} {
        set stages {}
        foreach stage {a b} {
            set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R \
                            -load_pins [get_pins -of_objects $gate -filter "name == CLK"] \
                            -buffer_name unit_clock_delay_${stage}_$delayed_gates -net_name unit_clock_delay_net_${stage}_$delayed_gates]
            set_dont_touch $buffer
            lappend stages [sta::sta_to_db_inst $buffer]
        }
        dict set delay_stages [get_full_name $gate] $stages
        puts [format "dfu clock: %s enable at %.1f ps, clock delayed by two buffers" [get_full_name $gate] $slack]
        incr delayed_gates
    }
}
puts "dfu clock: $delayed_gates unit gates delayed"

# A tap's load on the tree net that clocks a unit gate, or the gate's delay
# stages, moves every register of the unit. On the fifth trial of release 2.0
# two tap stages hung 47 um of wire on the net ahead of the data unit's gate,
# which moved its port registers 24 ps later. Where DFU_PORT_SKEW_LIMIT is set,
# the taps keep off those nets while any other net is within reach.
set ::unit_clock_cells {}
foreach gate [get_cells {u_clkrst.gen_core_gate*.u_gate.u_cell u_clkrst.u_ring_gate.u_cell}] {
    dict set ::unit_clock_cells [get_full_name $gate] 1
}
dict for {gate_name stages} $delay_stages {
    foreach stage $stages {
        dict set ::unit_clock_cells [$stage getName] 1
    }
}
proc clear_of_units {nets} {
    if {![info exists ::env(DFU_PORT_SKEW_LIMIT)]} {
        return $nets
    }
    set clear {}
    foreach net $nets {
        set loads_unit 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [dict exists $::unit_clock_cells [string map {\\ {}} [[$iterm getInst] getName]]]} {
                set loads_unit 1
            }
        }
        if {!$loads_unit} {
            lappend clear $net
        }
    }
    return [expr {[llength $clear] ? $clear : $nets}]
}

# ------------------------------------------------------------------------------
# SRAM clock taps
# ------------------------------------------------------------------------------

# Each macro clock pin joins the tree of its unit gate where it lands 30 to 40
# ps ahead of the registers that drive the macro, which eases hold at the
# macro inputs and setup behind its outputs. A pin takes 25 fF, which would
# slow a whole branch of the tree, so each macro gets a buffer of its own
# beside the pin. Long clock wires are estimated far from what extraction
# finds, so only tree nets within reach are tried. Every choice is timed, and
# the one that lands nearest the lead is kept.
#
# The lead is aimed at the middle of the window, within 5 ps. Placement
# estimates read it within 2 to 5 ps of extraction on run r08, once the
# extraction reached the timer.
set tap_lead   35.0
set tap_window 5.0

# A release may aim the taps of some macros elsewhere, by the budgets of the
# paths into and out of them: DFU_TAP_LEADS holds pairs of an instance
# pattern and a lead in ps, and the first pattern that matches counts.
proc macro_tap_lead {inst_name default} {
    if {[info exists ::env(DFU_TAP_LEADS)]} {
        foreach {pattern lead} $::env(DFU_TAP_LEADS) {
            if {[string match $pattern $inst_name]} {
                return $lead
            }
        }
    }
    return $default
}
set tap_reach  50.0
set tap_cells  {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set tap_delay_stages [expr {[info exists ::env(DFU_TAP_DELAY_STAGES)] ? $::env(DFU_TAP_DELAY_STAGES) : 0}]

source [file join [file dirname [info script]] clock_taps.tcl]

# Tries the tap beside the macro pin on each net and in each cell, and leaves
# it on the choice that lands nearest the lead ahead of the launching
# registers. Returns that choice.
proc place_tap {tap input nets cells pins launch place tap_lead} {
    $tap setLocation {*}$place
    set best {}
    set tried {}
    foreach net $nets {
        foreach cell $cells {
            set master [[ord::get_db] findMaster $cell]
            if {[$tap getMaster] ne $master} {
                $tap swapMaster $master
            }
            $input disconnect
            $input connect $net
            estimate_parasitics -placement
            set lead [expr {[mean_arrival $launch] - [late_arrival [sta_pin [lindex $pins 0]]]}]
            lappend tried [format %.0f $lead]
            if {![llength $best] || abs($lead - $tap_lead) < abs([lindex $best 2] - $tap_lead)} {
                set best [list $net $cell $lead]
            }
        }
    }
    puts "dfu clock: [$tap getName] aimed at $tap_lead ps, leads tried [lsort -integer -unique $tried]"

    lassign $best net cell lead
    set master [[ord::get_db] findMaster $cell]
    if {[$tap getMaster] ne $master} {
        $tap swapMaster $master
    }
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    return $best
}

# The register file has two clock pins on one net, and both join its tap.
set roots  [dict create]
set mterms [dict create]
foreach entry $::sram_clock_pins {
    lassign $entry inst_name mterm net_name
    dict set roots $inst_name $net_name
    dict lappend mterms $inst_name $mterm
}

set index 0
set taps  [dict create]
set kept_delays {}
dict for {inst_name root_name} $roots {
    set inst  [$block findInst $inst_name]
    set root  [$block findNet $root_name]
    set pins  [lmap mterm [dict get $mterms $inst_name] {$inst findITerm $mterm}]
    set macro_lead [macro_tap_lead $inst_name $tap_lead]

    # Place beside the first clock pin, on the macro's pin edge
    set pin_box [[lindex $pins 0] getBBox]
    set box     [$inst getBBox]
    set gap     [expr {round(4.0 * $dbu)}]
    set y       [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
        set x [expr {[$box xMin] - $gap}]
    } else {
        set x [expr {[$box xMax] + $gap}]
    }

    set tap_net [odb::dbNet_create $block "sram_clock_tap_net_$index"]
    $tap_net setSigType CLOCK
    foreach pin $pins {
        $pin connect $tap_net
    }
    set launch [launch_clock_pins $inst [clock_names [sta_pin [driver_of $root]]]]

    # Buffers on the tree of the unit gate
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tap_cells 0]] "sram_clock_tap_$index"]
    [$buffer findITerm Y] connect $tap_net
    $buffer setPlacementStatus PLACED
    set nets [clear_of_units [within_reach [strong_nets [tree_nets $root]] $x $y $tap_reach]]
    set buffer_best [place_tap $buffer [$buffer findITerm A] $nets $tap_cells $pins $launch [list $x $y] $macro_lead]
    set lead [lindex $buffer_best 2]
    set tap  [list $buffer [$buffer findITerm A] $nets $tap_cells $pins $launch [list $x $y] $macro_lead]

    # Where the unit's tree starts too late, as when the launching registers
    # sit under another unit gate, a copy of the unit gate with the same
    # enables, fed from the free-running tree, drives the buffer instead. The
    # copy drives one buffer, so smaller gates are tried too: several copies
    # may share a tree net, and with the unit gate's x8 clock pins on one net
    # the lead of data bank 0 fell from 35.9 ps alone to 13.3 ps.
    if {abs($lead - $macro_lead) > $tap_window} {
        lassign $buffer_best buffer_net buffer_cell
        set unit_gate [[driver_of $root] getInst]
        set gate [odb::dbInst_create $block [$unit_gate getMaster] "sram_clock_gate_$index"]
        set gate_net [odb::dbNet_create $block "sram_clock_gate_net_$index"]
        $gate_net setSigType CLOCK
        foreach pin {ENA SE} {
            [$gate findITerm $pin] connect [[$unit_gate findITerm $pin] getNet]
        }
        [$gate findITerm GCLK] connect $gate_net
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $gate_net
        $gate setPlacementStatus PLACED

        set free_nets  [tree_nets [source_net [[$unit_gate findITerm CLK] getNet]]]
        set gate_nets  [clear_of_units [within_reach [strong_nets $free_nets] $x $y [expr {2 * $tap_reach}]]]
        set gate_master [[$unit_gate getMaster] getName]
        set gate_flavor [regsub {^ICGx[0-9p]+(DC)?} $gate_master ""]
        set gate_cells  [list ICGx2$gate_flavor ICGx4$gate_flavor $gate_master]
        set gate_place [list $x [expr {$y + round(2.0 * $dbu)}]]
        set gate_lead  [lindex [place_tap $gate [$gate findITerm CLK] $gate_nets $gate_cells $pins $launch $gate_place $macro_lead] 2]
        set gate_tap   [list $gate [$gate findITerm CLK] $gate_nets $gate_cells $pins $launch $gate_place $macro_lead]

        # Where the tree builder drives its middle levels with small buffers,
        # the strong nets are the leaves, which land late, and the nets near
        # the root, which land far too early. Buffers ahead of the copy's
        # clock pin then bring an early net into the window, one stage at a
        # time. The frozen floorplan takes no stage.
        set delays {}
        set stage_taps [list $gate_tap]
        set best_stage 0
        set best_lead  $gate_lead
        for {set stage 1} {$stage <= $tap_delay_stages && abs($gate_lead - $macro_lead) > $tap_window} {incr stage} {
            set delay     [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tap_cells 0]] "sram_clock_delay_${index}_$stage"]
            set delay_net [odb::dbNet_create $block "sram_clock_delay_net_${index}_$stage"]
            $delay_net setSigType CLOCK
            set stage_input [lindex $gate_tap 1]
            set stage_net   [$stage_input getNet]
            $stage_input disconnect
            $stage_input connect $delay_net
            [$delay findITerm Y] connect $delay_net
            [$delay findITerm A] connect $stage_net
            $delay setPlacementStatus PLACED
            set delay_place [list $x [expr {$y - round(2.0 * $stage * $dbu)}]]
            set delay_cell  [list [lindex $tap_cells 0]]
            set delay_lead  [lindex [place_tap $delay [$delay findITerm A] $gate_nets $delay_cell $pins $launch $delay_place $macro_lead] 2]
            set gate_tap    [list $delay [$delay findITerm A] $gate_nets $delay_cell $pins $launch $delay_place $macro_lead]
            set gate_lead   $delay_lead
            lappend delays $delay
            lappend stage_taps $gate_tap
            if {abs($gate_lead - $macro_lead) < abs($best_lead - $macro_lead)} {
                set best_stage $stage
                set best_lead  $gate_lead
            }
        }

        # A stage of about 25 ps can step over the window. Given
        # DFU_TAP_NEAREST_STAGE, the stages past the one that landed nearest
        # the lead come out again, and the chain's head is placed anew.
        if {[info exists ::env(DFU_TAP_NEAREST_STAGE)] && $best_stage < [llength $delays]} {
            while {[llength $delays] > $best_stage} {
                set delay     [lindex $delays end]
                set delays    [lrange $delays 0 end-1]
                set delay_net [[$delay findITerm Y] getNet]
                set stage_net [[$delay findITerm A] getNet]
                foreach iterm [$delay_net getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm disconnect
                        $iterm connect $stage_net
                    }
                }
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $delay_net
            }
            set gate_tap  [lindex $stage_taps $best_stage]
            set gate_lead [lindex [place_tap {*}$gate_tap] 2]
        }

        if {abs($gate_lead - $macro_lead) < abs($lead - $macro_lead)} {
            set tap $gate_tap
            lappend kept_delays {*}$delays
        } else {
            foreach delay [lreverse $delays] {
                set delay_net [[$delay findITerm Y] getNet]
                set stage_net [[$delay findITerm A] getNet]
                foreach iterm [$delay_net getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm disconnect
                        $iterm connect $stage_net
                    }
                }
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $delay_net
            }
            odb::dbInst_destroy $gate
            odb::dbNet_destroy $gate_net
            place_tap $buffer [$buffer findITerm A] [list $buffer_net] [list $buffer_cell] $pins $launch [list $x $y] $macro_lead
        }
    }

    dict set taps $inst_name $tap
    incr index
}

# The delay moves every register of the unit later, and the SRAM taps load
# the tree nets that they join, which moves the units under those nets later
# too. The registers on port paths must stay near the mean arrival of all
# registers (design specification, section 14.6). Where DFU_PORT_SKEW_LIMIT
# is set, once the taps stand, a delayed gate whose port registers land
# further than that after the mean at the slow corner loses its stages, the
# one next to the gate first, until they are within it; the taps are then
# placed again below. Repair after the tree takes up the gate's enable.
if {[info exists ::env(DFU_PORT_SKEW_LIMIT)] && [dict size $delay_stages]} {
    source [file join [file dirname [info script]] port_skew.tcl]
    estimate_parasitics -placement
    dict for {gate_name stages} $delay_stages {
        set gate [$block findInst $gate_name]
        while {1} {
            lassign [port_register_offset $gate slow] offset register
            if {$offset <= $::env(DFU_PORT_SKEW_LIMIT) || ![llength $stages]} {
                break
            }
            set stage [lindex $stages end]
            set stages [lrange $stages 0 end-1]
            puts [format "dfu clock: %s port register %s at %.1f ps after the mean, %s taken out" \
                      $gate_name $register $offset [$stage getName]]
            remove_delay_stage $stage
            estimate_parasitics -placement
        }
        dict set delay_stages $gate_name $stages
        puts [format "dfu clock: %s keeps %d delay stages, port registers at most %.1f ps after the mean" \
                  $gate_name [llength $stages] $offset]
    }
}

# Taps that share a tree move each other's registers, so each tap is placed
# once more with all the others standing, and again while it lands outside
# the window.
global_connect
set chosen [dict create]
foreach round {1 2 3} {
    dict for {inst_name tap} $taps {
        lassign $tap tap_inst input nets cells pins launch place macro_lead
        set lead [expr {[mean_arrival $launch] - [late_arrival [sta_pin [lindex $pins 0]]]}]
        if {$round > 1 && abs($lead - $macro_lead) <= $tap_window} {
            continue
        }
        lassign [place_tap {*}$tap] net cell
        dict set chosen $inst_name [list [$net getName] $cell]
    }
}
foreach delay $kept_delays {
    $delay setDoNotTouch 1
}
dict for {inst_name tap} $taps {
    [lindex $tap 0] setDoNotTouch 1
    dict set taps $inst_name [concat $tap [dict get $chosen $inst_name]]
}

foreach entry $::sram_clock_pins {
    lassign $entry inst_name mterm
    if {[[[$block findInst $inst_name] findITerm $mterm] getNet] eq "NULL"} {
        error "cts_repair.tcl: $inst_name/$mterm is left without a clock"
    }
}

if {[info exists ::env(DFU_PORT_SKEW_LIMIT)]} {
    estimate_parasitics -placement
    dict for {gate_name stages} $delay_stages {
        lassign [port_register_offset [$block findInst $gate_name] slow] offset register
        puts [format "dfu clock: %s port registers at most %.1f ps after the mean with the taps placed (%s)" \
                  $gate_name $offset $register]
    }
}
dict for {inst_name tap} $taps {
    lassign $tap tap input nets cells pins launch place tap_lead net cell
    puts [format "dfu clock: %-34s on %-24s by %-20s %5.1f ps ahead of its registers" $inst_name $net $cell \
              [expr {[mean_arrival $launch] - [late_arrival [sta_pin [lindex $pins 0]]]}]]
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every output port gets a buffer of its own. Logic that scan stitching puts
# at a port after the flow buffered the ports gets one here.
set port_index 0
foreach port [get_ports -filter "direction == output"] {
    set net    [get_nets [get_name $port]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq "" || [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
        continue
    }
    set buffer [insert_buffer -net $net -buffer_cell BUFx2_ASAP7_75t_R \
                    -buffer_name port_buffer_$port_index -net_name port_net_$port_index]
    set_dont_touch $buffer
    incr port_index
}
puts "dfu ports: $port_index output ports buffered"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Port budgets follow the mean register arrival, so the constraints of every
# mode are read again now that the tree stands. Repair then works on global
# routes, whose clock skews are those that the route stage will see, so that
# hold is not repaired twice.
source [file join [file dirname [info script]] repair_setup.tcl]

estimate_parasitics -placement
repair_test_controls

global_route -congestion_iterations 30
estimate_parasitics -global_routing
source [file join [file dirname [info script]] modes.tcl]
repair_timing_helper

set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts [format "dfu timing after the tree: %-10s setup %8.1f ps, hold %8.1f ps" $scene \
              [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
