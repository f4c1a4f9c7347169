# ==============================================================================
# taps.tcl  Row cutting, endcaps and well taps
# ==============================================================================

# Taps stand 25 um apart in a checkerboard, so every cell lies well within the
# 30 um that the kit allows along both wells.
tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y   $::env(MACRO_ROWS_HALO_Y)

# ------------------------------------------------------------------------------
# Rows without a tap
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set taps  [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [$box xMin]
    }
}

set untapped 0
foreach row [$block getRows] {
    set box   [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
        foreach x [dict get $taps [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                set found 1
                break
            }
        }
    }
    if {!$found} {
        incr untapped
    }
}
puts "dfu taps: [dict size $taps] tapped rows, $untapped row pieces without a tap"
if {$untapped} {
    error "taps.tcl: $untapped row pieces have no tap"
}
