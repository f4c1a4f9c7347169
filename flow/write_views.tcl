# ==============================================================================
# write_views.tcl  Abstract, netlist and parasitics of dfu
# ==============================================================================

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set output $::env(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The grid makes pins of its M9 straps only. The chip's M8 straps meet the
# block's M8 straps too, so these join the supply pins before the abstract is
# written.
foreach net_name {VDD VSS} {
    set net  [$block findNet $net_name]
    set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
                odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            }
        }
    }
    $bpin setPlacementStatus FIRM
}

write_abstract_lef -bloat_occupied_layers $output/abstract.lef

# Obstructions are kept on the routing layers that the block uses, M1 to M7.
# Those on M8 and M9 would cover the chip's grid, and those on the threshold
# layers mean nothing to the chip's router.
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set source [open $output/abstract.lef]
set lines  [split [string trimright [read $source] \n] \n]
close $source

set target [open $output/dfu.lef w]
puts $target "# [string repeat = 78]"
puts $target "# dfu.lef  Abstract of dfu, written by flow/write_views.tcl"
puts $target "# [string repeat = 78]"
set in_obstruction 0
set keep 1
foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && [string trim $line] eq "END"} {
        set in_obstruction 0
        set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep [expr {$layer in $routing_layers}]
    }
    if {$keep} {
        puts $target $line
    }
}
close $target
file delete $output/abstract.lef

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Taps, fill and decap have no signal pins and stay out of the netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
        if {![llength $signals]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $output/dfu.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Layer and via resistances as the flow's final report takes them. The kit's
# extraction rules hold one RC model, so every corner gets the same file.
source $::env(HANDOFF_PARASITICS)
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
foreach corner $::env(HANDOFF_CORNERS) {
    write_spef $output/dfu_$corner.spef
}
