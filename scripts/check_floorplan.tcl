# ==============================================================================
# check_floorplan.tcl  Placed layout against the floorplan and scan plan
# ==============================================================================
#
# Inputs from the environment: CHECK_DEF (placed DEF), CHECK_LEFS (technology
# LEF first), CHECK_RECORD (areas from the floorplan step), CHECK_CONFIG (flow
# settings). Exits 1 if any item fails or cannot be judged.

set failures 0

proc verdict {ok item detail} {
    global failures
    if {$ok} {
        puts "PASS  $item: $detail"
    } else {
        puts "FAIL  $item: $detail"
        incr failures
    }
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

foreach name {CHECK_DEF CHECK_LEFS CHECK_RECORD CHECK_CONFIG} {
    if {![info exists ::env($name)]} {
        puts "FAIL  inputs: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_RECORD) $::env(CHECK_CONFIG)] {
    if {![file readable $path]} {
        puts "FAIL  inputs: cannot read $path"
        exit 1
    }
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Flow settings and floorplan record
# ------------------------------------------------------------------------------

# A settings file that includes another reads it first, so that its own
# lines override.
proc read_settings {path} {
    global settings
    if {![file readable $path]} {
        puts "FAIL  inputs: cannot read $path"
        exit 1
    }
    set config [open $path]
    foreach line [split [read $config] \n] {
        if {[regexp {^\s*include\s+(\S+)\s*$} $line -> included]} {
            read_settings $included
        } elseif {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $config
}

set settings [dict create]
read_settings $::env(CHECK_CONFIG)

set record [dict create]
set file [open $::env(CHECK_RECORD)]
foreach line [split [read $file] \n] {
    if {[llength $line] >= 2} {
        dict set record [lindex $line 0] [lrange $line 1 end]
    }
}
close $file

set halo [expr {[dict exists $settings MACRO_ROWS_HALO_X] ? [dict get $settings MACRO_ROWS_HALO_X] : 0.0}]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect      [expr {$die_width / $die_height}]
verdict [expr {abs($aspect - 1.6) <= 0.005}] outline \
    [format "die %.2f x %.2f um, %.3f:1 (1.6:1)" $die_width $die_height $aspect]

set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    }
}
# The frozen floorplan starts at 56%, and a floorplan of its own names its
# planned utilization in the settings.
set planned [expr {[dict exists $settings DFU_UTILIZATION] ? [dict get $settings DFU_UTILIZATION] : 0.56}]
if {[dict exists $record synthesized_cell_area_um2]} {
    set synthesized [dict get $record synthesized_cell_area_um2]
    set start [expr {($synthesized + $macro_area) / $core_area}]
    verdict [expr {abs($start - $planned) <= 0.005}] utilization \
        [format "synthesized cells %.0f um2 and macros %.0f um2 fill %.1f%% of the core (%.1f%%); placed %.1f%%" \
             $synthesized $macro_area [expr {100 * $start}] [expr {100 * $planned}] [expr {100 * $placed_area / $core_area}]]
} else {
    verdict 0 utilization "the record has no synthesized_cell_area_um2"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The pins of every SRAM view lie on its left edge.
proc pin_side {inst} {
    switch -- [$inst getOrient] {
        R0 - MX   { return west }
        MY - R180 { return east }
        default   { return none }
    }
}

proc boxes_overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
          && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# The strip of a given depth in front of the pin edge.
proc pin_strip {inst from to} {
    lassign [box_of $inst] x1 y1 x2 y2
    if {[pin_side $inst] eq "west"} {
        return [list [expr {$x1 - $to}] $y1 [expr {$x1 - $from}] $y2]
    }
    return [list [expr {$x2 + $from}] $y1 [expr {$x2 + $to}] $y2]
}

set expected {fakeram_256x128 4 fakeram7_64x21 4 fakeram7_64x256 2 fakeregfile_64x64 1}
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend macros [[$inst getMaster] getName] $inst
    }
}
set counts [lmap {name count} $expected {expr {[dict exists $macros $name] ? [llength [dict get $macros $name]] : 0}}]
verdict [expr {$counts eq [dict values $expected]}] macros \
    "[join [lmap {name count} $expected found $counts {string cat "$found/$count $name"}] {, }]"

set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set all_macros [concat {*}[dict values $macros]]
set face_depth 5.0
foreach inst $all_macros {
    set name [$inst getName]
    lassign [box_of $inst] x1 y1 x2 y2
    lassign $core_box cx1 cy1 cx2 cy2
    verdict [expr {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}
                   && $x1 >= $cx1 - 1e-3 && $y1 >= $cy1 - 1e-3 && $x2 <= $cx2 + 1e-3 && $y2 <= $cy2 + 1e-3}] \
        "macro $name" "[$inst getPlacementStatus] at ([format %.2f $x1], [format %.2f $y1]) [$inst getOrient], inside the core wanted"

    # Pins face a free channel.
    set strip [pin_strip $inst 0.0 $face_depth]
    set blocked [expr {[pin_side $inst] eq "none" || [lindex $strip 0] < $cx1 - 1e-3 || [lindex $strip 2] > $cx2 + 1e-3}]
    foreach other $all_macros {
        if {$other ne $inst && [boxes_overlap $strip [box_of $other]]} {
            set blocked 1
        }
    }
    verdict [expr {!$blocked}] "pins of $name" "face [pin_side $inst], with $face_depth um of free core wanted in front"

    # Keep-outs: no standard cell inside the halo, and a blockage in front of the pins.
    set keep [list [expr {$x1 - $halo + 0.01}] [expr {$y1 - $halo + 0.01}] [expr {$x2 + $halo - 0.01}] [expr {$y2 + $halo - 0.01}]]
    set intruders 0
    foreach cell [$block getInsts] {
        if {![[$cell getMaster] isBlock] && [$cell isPlaced] && [boxes_overlap $keep [box_of $cell]]} {
            incr intruders
        }
    }
    set reserved 0
    set front [pin_strip $inst $halo [expr {$halo + 0.05}]]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set blockage_box [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        if {[boxes_overlap $front $blockage_box]
            && [lindex $blockage_box 1] <= $y1 + 1e-3 && [lindex $blockage_box 3] >= $y2 - 1e-3} {
            set reserved 1
        }
    }
    verdict [expr {$halo > 0 && $intruders == 0 && $reserved}] "keep-out of $name" \
        "$intruders cells within the $halo um halo, [expr {$reserved ? "a" : "no"}] blockage in front of the pins"
}

# Data banks stand in pairs at the north edge, pins facing each other.
if {[dict exists $macros fakeram_256x128]} {
    foreach bank [dict get $macros fakeram_256x128] {
        lassign [box_of $bank] x1 y1 x2 y2
        set partner ""
        foreach other [dict get $macros fakeram_256x128] {
            if {$other ne $bank && [boxes_overlap [pin_strip $bank 0.0 30.0] [box_of $other]]
                && [pin_side $other] ne [pin_side $bank]} {
                set partner [$other getName]
            }
        }
        verdict [expr {$partner ne "" && abs($y2 - [lindex $core_box 3]) <= 1.0}] "bank [$bank getName]" \
            "[format %.2f [expr {[lindex $core_box 3] - $y2}]] um below the north core edge, facing [expr {$partner eq "" ? "no bank" : $partner}]"
    }
}
foreach {master side edge} {fakeram7_64x256 west 2 fakeregfile_64x64 east 0} {
    if {![dict exists $macros $master]} {
        continue
    }
    foreach inst [dict get $macros $master] {
        set gap [expr {abs([lindex [box_of $inst] $edge] - [lindex $core_box $edge])}]
        verdict [expr {[pin_side $inst] eq $side && $gap <= 1.0}] "edge [$inst getName]" \
            "pins face [pin_side $inst] ($side wanted), [format %.2f $gap] um from its core edge"
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set sides {
    pref_* west  tex_* west  ureg_* east  miss_* north  fill_* north
    ring_* south scan_* south core_clk south core_rst_n south
}
set misplaced {}
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    set box ""
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set box $shape
        }
    }
    if {$box eq ""} {
        lappend misplaced "$name (not placed)"
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east"
                    : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    if {$side ne $want} {
        lappend misplaced "$name ($side, wants [expr {$want eq "" ? "a known side" : $want}])"
    } else {
        incr placed
    }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" \
    "$placed on their side[expr {[llength $misplaced] ? ", wrong: [join [lrange $misplaced 0 9] {, }]" : ""}][expr {[llength $misplaced] > 10 ? " and [expr {[llength $misplaced] - 10}] more" : ""}]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        if {[$driver findITerm GCLK] ne "NULL"} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

proc domain_of {inst} {
    global domain
    if {![info exists domain($inst)]} {
        set domain($inst) [clock_port [[$inst findITerm CLK] getNet]]
    }
    return $domain($inst)
}

proc first_sync_stage {inst} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        return 0
    }
    foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]
            && [[$iterm getInst] findITerm CLK] ne "NULL"} {
            return [expr {[domain_of [$iterm getInst]] ne [domain_of $inst]}]
        }
    }
    return 0
}

# Loads of a net, seen through buffers and inverters, which repair may put
# between a flip-flop and the next scan input, and through the scan_mode
# gate at the tail of each chain (its A input).
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set through [regexp {^(BUF|INV)x} [[$inst getMaster] getName]]
        if {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
            set through 1
        }
        if {$through} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[loads_of [$out getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk ring_clk}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set lengths [dict create]
set chained 0
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set problem ""
    set length 0
    set last ""
    set clocks {}
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    while {$problem eq "" && $net ne "NULL"} {
        set next ""
        set ends 0
        foreach load [loads_of $net] {
            if {[string match *dbBTerm $load]} {
                if {[$load getName] eq "scan_out\[$index\]"} {
                    set ends 1
                }
            } elseif {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} {
                if {$next ne ""} {
                    set problem "forks"
                }
                set next [$load getInst]
            }
        }
        if {$ends} {
            break
        }
        if {$next eq ""} {
            set problem [expr {$length ? "stops after [$last getName]" : "is not stitched"}]
            break
        }
        incr length
        set last $next
        lappend clocks [domain_of $next]
        if {$length > $scan_flops} {
            set problem "loops"
            break
        }
        set net [[$next findITerm QN] getNet]
    }
    if {$problem eq "" && $net eq "NULL"} {
        set problem "is not stitched"
    }
    if {$problem eq "" && [lsort -unique $clocks] ne [list [lindex $chain_clocks $index]]} {
        set problem "mixes clocks [lsort -unique $clocks]"
    }
    if {$problem eq "" && [first_sync_stage $last]} {
        set problem "ends on the first synchronizer stage [$last getName]"
    }
    verdict [expr {$problem eq ""}] "chain $index" \
        [expr {$problem eq "" ? "$length flip-flops on [lindex $chain_clocks $index]" : "scan_in\[$index\] $problem"}]
    dict lappend lengths [lindex $chain_clocks $index] $length
    incr chained $length
}
verdict [expr {$scan_flops > 0 && $chained == $scan_flops}] "chain coverage" "$chained of $scan_flops scan flip-flops in the chains"
set every [concat {*}[dict values $lengths]]
puts [format "NOTE  chain balance, all nine: %d to %d flip-flops, the shortest %.1f%% under the longest" \
          [tcl::mathfunc::min {*}$every] [tcl::mathfunc::max {*}$every] \
          [expr {100.0 * ([tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]) / max(1, [tcl::mathfunc::max {*}$every])}]]
dict for {clock counts} $lengths {
    set longest  [tcl::mathfunc::max {*}$counts]
    set shortest [tcl::mathfunc::min {*}$counts]
    verdict [expr {$longest > 0 && ($longest - $shortest) <= 0.10 * $longest}] "chain balance $clock" \
        "[llength $counts] chains of $shortest to $longest flip-flops (within 10%)"
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set tech [[ord::get_db] getTech]
proc level {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    expr {$layer eq "NULL" ? -1 : [$layer getRoutingLevel]}
}
set low  [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : ""}]
set high [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : ""}]
verdict [expr {[level $low] >= 1 && $high eq "M7"}] "signal layers" "flow routes signals on $low to $high (M1 to M7)"

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > [level M7]} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
verdict [expr {[llength $high_pins] == 0}] "pin layers" "[llength $high_pins] signal pins above M7"

set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                lappend supply_layers [[$shape getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
set top_supply [tcl::mathfunc::max -1 {*}[lmap name $supply_layers {level $name}]]
verdict [expr {"M8" in $supply_layers && "M9" in $supply_layers && $top_supply == [level M9]}] \
    "supply layers" "grid on [join $supply_layers { }] (mesh on M8 and M9, nothing above)"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures items"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
