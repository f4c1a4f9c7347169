# ==============================================================================
# macros_compact.tcl  SRAM placement of the compact outline
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set banks   [macros_of fakeram_256x128]
set tags    [macros_of fakeram7_64x21]
set staging [macros_of fakeram7_64x256]
set queue   [macros_of fakeregfile_64x64]
if {[llength $banks] != 4 || [llength $tags] != 4 || [llength $staging] != 2 || [llength $queue] != 1} {
    error "macros.tcl: expected 4 data banks, 4 tag macros, 2 staging macros and 1 queue regfile"
}

# ------------------------------------------------------------------------------
# Channels and keep-outs
# ------------------------------------------------------------------------------

# Every macro pin sits on the macro's left edge, so R0 faces west and MY east.
# Rows under 14 um between two halos get no tap and are dropped, so a channel
# between facing macros keeps at least that much row.
set halo          $::env(MACRO_ROWS_HALO_X)
set site_width    0.054
set tapped_row    14.04
set pair_channel  [expr {$tapped_row + 2.0 * $halo}]

# Neighbouring macros stand apart by ten M4 tracks. Abutted, their M4
# obstructions broke the 72 nm spacing, and a pin 48 nm above the bottom edge
# of a stacked macro was reached by a wire too close to the macro below.
set macro_gap     0.48

# Room in front of the pins for five hold buffers (BUFx2, 0.0729 um2) per
# input, filled to 70%, kept by a soft blockage that only global placement sees.
proc hold_reserve {inst} {
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"
            && ![string match *clk* [$mterm getName]]} {
            incr inputs
        }
    }
    lassign [size_of $inst] width height
    set reserve [expr {5 * $inputs * 0.0729 / ($height * 0.70)}]
    expr {ceil($reserve / 0.054) * 0.054}
}

proc keep_out {inst side halo} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set box    [$inst getBBox]
    set margin [expr {round(($halo + [hold_reserve $inst]) * $dbu)}]
    set gap    [expr {round($halo * $dbu)}]
    if {$side eq "west"} {
        set x1 [expr {[$box xMin] - $margin}]
        set x2 [expr {[$box xMin] - $gap}]
    } else {
        set x1 [expr {[$box xMax] + $gap}]
        set x2 [expr {[$box xMax] + $margin}]
    }
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setSoft
}

# Positions are rounded down to the site grid in x and to the M4 track pitch in
# y, which puts the macro pins on tracks and keeps flush macros inside the core.
proc on_site {x} {
    global core_left
    expr {$core_left + floor(($x - $core_left) / 0.054 + 1e-6) * 0.054}
}

proc on_site_above {x} {
    global core_left
    expr {$core_left + ceil(($x - $core_left) / 0.054 - 1e-6) * 0.054}
}

proc on_track {y} {
    expr {floor($y / 0.048 + 1e-6) * 0.048}
}

proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [on_site $x] [on_track $y]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Arrangement
# ------------------------------------------------------------------------------

lassign [size_of [lindex $staging 0]] staging_width staging_height
lassign [size_of [lindex $banks 0]]   bank_width    bank_height
lassign [size_of [lindex $tags 0]]    tag_width     tag_height
lassign [size_of $queue]              queue_width   queue_height

# Staging is stacked at the east edge with pins facing west, as in the frozen
# floorplan, and the ureg output registers sit in the channel west of it.
set staging_left [on_site [expr {$core_right - $staging_width}]]
set stack_bottom [on_track [expr {$core_middle - $staging_height}]]
set ureg_channel [expr {$tapped_row + 2.0 * $halo + [hold_reserve [lindex $staging 0]]}]

# The data banks stand at the north edge in the frozen floorplan's two
# mirrored pairs.
set bank_block  [expr {4.0 * $bank_width + 2.0 * $pair_channel + $macro_gap}]
set bank_left   [on_site [expr {$staging_left - $ureg_channel - $bank_block}]]
set bank_bottom [on_track [expr {$core_top - $bank_height}]]

# The tag macros and the queue each draw about 0.5 mW from a few square
# micrometres, and the grid feeds them from the bumps above it. Stacked in one
# column at the west edge, fed from one side, they dropped VDD by 3.4% (first
# trial). Each group is therefore centred halfway between a VDD and a VSS
# bump of the bump column nearest the west edge: the tags west of bank 0,
# pins facing west, and the queue at the west edge, pins facing east. The
# two groups stand at different heights, so they share no channel, and the
# address arithmetic and the compare lie between them in front of the tags.
#
# Inside the grid each tag draws its current from the M7 straps above it (a
# VSS and a VDD strap, centres 1.184 um apart, repeating every 21.6 um from
# 2.0 um past the core edge, as flow/pdn.tcl lays them). Backed against bank
# 0 the tags stood between two pairs and dropped VDD by 4.4% (second trial),
# so the column is centred under the last pair that it can reach short of
# bank 0.
lassign [split $::env(DFU_FIRST_BUMP) ,] bump_x bump_y
set bump_pitch    50.0
set tag_stack     [expr {4.0 * $tag_height + 3.0 * $macro_gap}]
set strap_pitch   21.6
set pair_centre   [expr {$core_left + 2.0 + 0.592}]
while {$pair_centre + $strap_pitch + $tag_width / 2.0 <= $bank_left - $macro_gap} {
    set pair_centre [expr {$pair_centre + $strap_pitch}]
}
set tag_left      [on_site [expr {$pair_centre - $tag_width / 2.0}]]
set tag_bottom    [on_track [expr {$bump_y + 0.5 * $bump_pitch - $tag_stack / 2.0}]]
set queue_bottom  [on_track [expr {$bump_y + 1.5 * $bump_pitch - $queue_height / 2.0}]]
set west_channel  [expr {$tag_left - $halo - [hold_reserve [lindex $tags 0]] - $core_left}]

# ------------------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------------------

set under_bank [expr {$bank_bottom - $core_bottom}]
puts [format "dfu macros: bank block %.2f um at x %.2f, ureg channel %.2f um, west channel %.2f um, tags from y %.2f, queue from y %.2f, %.2f um under the banks" \
          $bank_block $bank_left $ureg_channel $west_channel $tag_bottom $queue_bottom $under_bank]
if {$west_channel < $tapped_row} {
    error "macros_compact.tcl: the channel in front of the tags is [format %.1f $west_channel] um, under $tapped_row um"
}
if {$tag_bottom < $core_bottom || $queue_bottom < $tag_bottom + $tag_stack + 2.0 * $halo
    || $queue_bottom + $queue_height > $core_top} {
    error "macros_compact.tcl: the tags and the queue do not fit between the bump rows"
}
if {$under_bank < 20.0} {
    error "macros_compact.tcl: only [format %.1f $under_bank] um remain under the data banks"
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

foreach inst $staging y [list [on_track [expr {$stack_bottom - $macro_gap}]] [expr {$stack_bottom + $staging_height}]] {
    place_sram $inst $staging_left $y R0
    keep_out $inst west $halo
}

# Each bank starts on the first site past its neighbour.
set x $bank_left
foreach inst $banks orientation {MY R0 MY R0} side {east west east west} gap [list $pair_channel $macro_gap $pair_channel 0.0] {
    place_sram $inst $x $bank_bottom $orientation
    keep_out $inst $side $halo
    set x [on_site_above [expr {$x + $bank_width + $gap}]]
}

place_sram $queue $core_left $queue_bottom MY
keep_out $queue east $halo

# The tag height is no multiple of the track pitch, so each row above rounds up.
set y $tag_bottom
foreach inst $tags {
    place_sram $inst $tag_left $y R0
    keep_out $inst west $halo
    set y [expr {ceil(($y + $tag_height + $macro_gap) / 0.048 - 1e-6) * 0.048}]
}
