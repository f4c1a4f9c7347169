# ==============================================================================
# spares.tcl  Spare gates for metal-only fixes
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------

# Each cluster holds one of each kind beside a tie cell that holds every input
# low. The flip-flop keeps its clock on core_clk, since a register with a tied
# clock pin is an unclocked register to the timer.
set cluster_cells {
    inv   INVx4_ASAP7_75t_R
    buf   BUFx4f_ASAP7_75t_R
    nand  NAND2x1_ASAP7_75t_R
    nor   NOR2x1_ASAP7_75t_R
    aoi   AOI22x1_ASAP7_75t_R
    oai   OAI22x1_ASAP7_75t_R
    flop  DFFHQNx1_ASAP7_75t_R
}
set tie_cell  TIELOx1_ASAP7_75t_R
set max_share 1.0

# ------------------------------------------------------------------------------
# Cluster positions
# ------------------------------------------------------------------------------

# The flow sources this file inside a procedure, so the list that in_macro
# reads is global.
set ::spare_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend ::spare_macros $inst
    }
}
set macro_boxes $::spare_macros

proc in_macro {x y margin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach macro $::spare_macros {
        set box [$macro getBBox]
        if {$x > [$box xMin] / double($dbu) - $margin && $x < [$box xMax] / double($dbu) + $margin
            && $y > [$box yMin] / double($dbu) - $margin && $y < [$box yMax] / double($dbu) + $margin} {
            return 1
        }
    }
    return 0
}

# An even grid over the rows that are free of macros.
set points {}
set columns 8
set rows    5
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {$core_left + ($column + 0.5) * ($core_right - $core_left) / $columns}]
        set y [expr {$core_bottom + ($row + 0.5) * ($core_top - $core_bottom) / $rows}]
        if {![in_macro $x $y 2.0]} {
            lappend points [list $x $y]
        }
    }
}

# One cluster in the channel in front of each macro's pins, at mid height,
# 7 um out, past the halo and the room that is kept for hold buffers.
set channel_offset 7.0
foreach macro $macro_boxes {
    set box    [$macro getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$macro getOrient] in {MY R180 MX}} {
        set x [expr {[$box xMax] / double($dbu) + $channel_offset}]
    } else {
        set x [expr {[$box xMin] / double($dbu) - $channel_offset - 4.0}]
    }
    if {$x > $core_left + 1.0 && $x < $core_right - 5.0 && ![in_macro $x $middle 0.5]} {
        lappend points [list $x $middle]
    }
}

# ------------------------------------------------------------------------------
# Creation
# ------------------------------------------------------------------------------

set clock_net [[$block findBTerm core_clk] getNet]
set created   {}
set spare_area 0.0
set cluster   0
foreach point $points {
    lassign $point x y
    set tie_master [$db findMaster $tie_cell]
    set tie  [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
    set low  [odb::dbNet_create $block spare_${cluster}_low]
    [$tie findITerm L] connect $low
    lappend created $tie
    set offset 0.0
    foreach {kind cell} $cluster_cells {
        set inst [odb::dbInst_create $block [$db findMaster $cell] spare_${cluster}_$kind]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $low
            }
        }
        $inst setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set offset [expr {$offset + double([[$inst getMaster] getWidth]) / $dbu + 0.108}]
        lappend created $inst
    }
    $tie setLocation [expr {round(($x + $offset) * $dbu)}] [expr {round($y * $dbu)}]
    $tie setPlacementStatus PLACED
    $low setDoNotTouch 1
    incr cluster
}

# Repair and sizing leave the gates alone. The flip-flops stay free, since the
# tree builder stops on a sink that is not to be touched.
foreach inst $created {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {![string match *_flop [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
global_connect

# ------------------------------------------------------------------------------
# Budget
# ------------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match spare_* [$inst getName]] && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
set share [expr {100.0 * $spare_area / $cell_area}]
puts [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of %.1f um2 of placed cells" \
          $cluster [llength $created] $spare_area $share $cell_area]
if {$share > $max_share} {
    error "spares.tcl: spare cells take [format %.2f $share]% of cell area, over $max_share%"
}
