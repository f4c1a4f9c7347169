# ==============================================================================
# floorplan.tcl  Die outline of dfu from the synthesized area
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}

set row_height   [expr {double([$site getHeight]) / $dbu}]
set site_width   [expr {double([$site getWidth]) / $dbu}]
set margin       [expr {8 * $row_height}]

# ------------------------------------------------------------------------------
# Synthesized area
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area  [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline is fixed in rows and sites by the flow settings, so that later
# synthesis changes the utilization and not the die.
set core_height [expr {$::env(DFU_CORE_ROWS) * $row_height}]
set core_width  [expr {$::env(DFU_CORE_SITES) * $site_width}]
set die_height  [expr {$core_height + 2.0 * $margin}]
set die_width   [expr {$core_width + 2.0 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set record [open $::env(REPORTS_DIR)/floorplan_area.txt w]
puts $record [format "synthesized_cell_area_um2 %.3f" $cell_area]
puts $record [format "macro_area_um2            %.3f" $macro_area]
puts $record [format "core_area_um2             %.3f" [expr {$core_width * $core_height}]]
puts $record [format "die_um                    %.3f %.3f" $die_width $die_height]
close $record

puts [format "dfu outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
          $cell_area $macro_area $core_width $core_height $die_width $die_height \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
