# ==============================================================================
# scan_chains.tcl  Stitched netlist and chain table for the shift test
# ==============================================================================

foreach name {CHECK_DEF CHECK_LEFS CHECK_SCAN_REPORT CHECK_NETLIST CHECK_CHAINS} {
    if {![info exists ::env($name)]} {
        puts "FAIL  scan chains: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_SCAN_REPORT)] {
    if {![file readable $path]} {
        puts "FAIL  scan chains: cannot read $path"
        exit 1
    }
}

# ------------------------------------------------------------------------------
# Lengths from the stitch report
# ------------------------------------------------------------------------------

set chain_count 9
set lengths [dict create]
set clocks  [dict create]
set report [open $::env(CHECK_SCAN_REPORT)]
foreach line [split [read $report] \n] {
    if {[regexp {dfu scan: chain ([0-9]+) on ([a-z_]+), ([0-9]+) flip-flops} $line -> index clock length]} {
        if {[dict exists $lengths $index]} {
            puts "FAIL  scan chains: chain $index is reported twice in $::env(CHECK_SCAN_REPORT)"
            exit 1
        }
        dict set lengths $index $length
        dict set clocks  $index $clock
    }
}
close $report
for {set index 0} {$index < $chain_count} {incr index} {
    if {![dict exists $lengths $index]} {
        puts "FAIL  scan chains: chain $index is missing from $::env(CHECK_SCAN_REPORT)"
        exit 1
    }
}
if {[dict size $lengths] != $chain_count} {
    puts "FAIL  scan chains: [dict size $lengths] chains reported, $chain_count expected"
    exit 1
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

file mkdir [file dirname $::env(CHECK_NETLIST)]
write_verilog $::env(CHECK_NETLIST)

# ------------------------------------------------------------------------------
# Polarity
# ------------------------------------------------------------------------------

# Scan flip-flops have only QN, so each stage inverts, and repair may put
# inverters as well as buffers between stages. The loads of a net are found
# through both, each with the number of inversions on the way.
proc loads_of {net parity} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set through [expr {[regexp {^(INV|CKINV)} $master] ? 1 - $parity : $parity}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[loads_of [$out getNet] $through]
                }
            }
        } else {
            lappend found [list $iterm $parity]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list $bterm $parity]
    }
    return $found
}

set table [open $::env(CHECK_CHAINS) w]
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set parity 0
    set stages 0
    set invert ""
    while {$net ne "NULL" && $stages <= [dict get $lengths $index] + 1} {
        set next ""
        foreach load [loads_of $net $parity] {
            lassign $load term through
            if {[string match *dbBTerm $term]} {
                if {[$term getName] eq "scan_out\[$index\]"} {
                    set invert $through
                }
            } elseif {[$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "SI"} {
                set next [list [$term getInst] $through]
            }
        }
        if {$invert ne "" || $next eq ""} {
            break
        }
        lassign $next inst parity
        set parity [expr {1 - $parity}]
        incr stages
        set net [[$inst findITerm QN] getNet]
    }

    # A chain that cannot be followed is shifted with its report's polarity
    # guess, and the simulation shows where it breaks.
    if {$invert eq ""} {
        puts "NOTE  scan chains: chain $index cannot be followed from scan_in to scan_out in the netlist"
        set invert [expr {[dict get $lengths $index] % 2}]
    }
    puts $table "+chain_length_$index=[dict get $lengths $index] +chain_invert_$index=$invert"
    puts [format "NOTE  chain %d on %s: %d flip-flops in the report, %s at scan_out" \
              $index [dict get $clocks $index] [dict get $lengths $index] [expr {$invert ? "inverted" : "true"}]]
}
close $table
