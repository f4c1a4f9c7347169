# ==============================================================================
# cts_macros.tcl  Set the SRAM clock pins aside before the tree
# ==============================================================================

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of their registers. Their clock pins are disconnected here and join
# the register tree once it is built (cts_repair.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
            continue
        }
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}

puts "dfu clock: [llength $::sram_clock_pins] SRAM clock pins set aside"
