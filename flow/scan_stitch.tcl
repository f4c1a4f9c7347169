# ==============================================================================
# scan_stitch.tcl  Stitch nine scan chains by location
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chains 0 to 7 shift on core_clk and chain 8 on ring_clk.
set chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk ring_clk}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# The clock port behind a clock net, through buffers, inverters and clock gates.
proc clock_port {net} {
    global clock_port_of
    set start $net
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[info exists clock_port_of($net)]} {
            return [set clock_port_of($start) $clock_port_of($net)]
        }
        foreach bterm [$net getBTerms] {
            return [set clock_port_of($start) [$bterm getName]]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set gate_clock [$driver findITerm CLK]
        if {$gate_clock ne "NULL" && [$driver findITerm GCLK] ne "NULL"} {
            set net [$gate_clock getNet]
            continue
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [set clock_port_of($start) ""]
}

proc domain_of {inst} {
    clock_port [[$inst findITerm CLK] getNet]
}

# A first synchronizer stage takes its D straight from a flip-flop of the other clock.
proc first_sync_stage {inst} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        return 0
    }
    foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
            if {[[$source getMaster] isSequential] && [$source findITerm CLK] ne "NULL"} {
                return [expr {[domain_of $source] ne [domain_of $inst]}]
            }
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Scan flip-flops by domain
# ------------------------------------------------------------------------------

set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [domain_of $inst]
    if {$clock ni $chain_clocks} {
        error "scan_stitch.tcl: [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

# The flops of a domain are cut into one vertical strip per chain, with equal
# counts. Each chain climbs the west half of its strip and comes down the east
# half, so it starts and ends near the scan ports on the south edge.
proc strips {entries count} {
    set entries [lsort -integer -index 1 $entries]
    set total   [llength $entries]
    set chains  {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        set strip [lrange $entries $first $last]
        set middle [lindex $strip [expr {[llength $strip] / 2}] 1]
        set up   {}
        set down {}
        foreach entry $strip {
            if {[lindex $entry 1] < $middle} {
                lappend up $entry
            } else {
                lappend down $entry
            }
        }
        set order [concat [lsort -integer -index 2 $up] [lsort -integer -decreasing -index 2 $down]]
        lappend chains [lmap entry $order {lindex $entry 0}]
    }
    return $chains
}

# No chain may end on a first synchronizer stage, so such a tail trades places
# with the nearest flop before it.
proc safe_tail {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![first_sync_stage [lindex $chain $index]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan_stitch.tcl: a chain holds only synchronizer stages"
    }
    if {$index != $last} {
        set tail  [lindex $chain $last]
        set chain [lreplace $chain $last $last [lindex $chain $index]]
        set chain [lreplace $chain $index $index $tail]
    }
    return $chain
}

set chains {}
foreach clock [lsort -unique $chain_clocks] {
    set count [llength [lsearch -all $chain_clocks $clock]]
    if {![dict exists $flops $clock]} {
        error "scan_stitch.tcl: no scan flip-flops on $clock"
    }
    foreach chain [strips [dict get $flops $clock] $count] {
        lappend chains $clock [safe_tail $chain]
    }
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch.tcl: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# scan_out is tied low in the RTL. Its port buffer is moved to the chain's
# last flop, or a tie cell on the port is replaced by a buffer. The tail is
# ANDed with scan_mode, because a tail without reset would otherwise leave
# scan_out unknown after reset in functional mode.
proc drive_scan_out {index tail} {
    set block  [ord::get_db_block]
    set port   [port_net "scan_out\[$index\]"]
    set gate   [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$index"]
    set net    [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $tail
    [$gate findITerm B] connect [port_net scan_mode]
    [$gate findITerm Y] connect $net
    set driver "NULL"
    foreach iterm [$port getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "NULL" && [$driver findITerm A] ne "NULL"} {
        set tie_net [[$driver findITerm A] getNet]
        [$driver findITerm A] connect $net
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
        return
    }
    if {$driver ne "NULL"} {
        odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port
}

set index 0
foreach {clock chain} $chains {
    set net [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    drive_scan_out $index $net
    puts [format "dfu scan: chain %d on %s, %d flip-flops, from %s to %s" \
              $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}

# ------------------------------------------------------------------------------
# Test control buffers
# ------------------------------------------------------------------------------

# The flow's port buffering passes over inputs under case analysis, so
# scan_en and scan_mode get their port buffer here. It is kept from buffer
# removal before global placement, and repair builds the scan_en tree behind it.
foreach name {scan_en scan_mode} {
    set port_net [port_net $name]
    set loads    [$port_net getITerms]
    set buffered [odb::dbNet_create $block "${name}_buffered"]
    foreach iterm $loads {
        $iterm connect $buffered
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] "${name}_buffer"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
    $buffer setDoNotTouch 1
}

global_connect
