# ==============================================================================
# break_link.tcl  Two broken links in the stitched scan chains
# ==============================================================================

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# The flip-flop whose SI a net feeds, through buffers and inverters
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            set found [next_flop [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc chain_flop {chain position} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    for {set index 1} {$index <= $position} {incr index} {
        set flop [next_flop $net]
        set net  [[$flop findITerm QN] getNet]
    }
    return $flop
}

# Chain 3 is cut: its 400th flip-flop loses its scan input.
[[chain_flop 3 400] findITerm SI] disconnect

# Chain 5 skips its 300th flip-flop, whose scan input also feeds the next one.
set skipped [chain_flop 5 300]
set after   [chain_flop 5 301]
set net     [[$skipped findITerm SI] getNet]
[$after findITerm SI] disconnect
[$after findITerm SI] connect $net

write_def $::env(CASE_DEF)
