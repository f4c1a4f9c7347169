# ==============================================================================
# check_gating.tcl  Clock gate coverage and levels of the flip-flops
# ==============================================================================

set limit_percent 92.0
set clock_ports   {core_clk ring_clk}
set unit_prefix   u_clkrst.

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

foreach name {CHECK_DEF CHECK_LEFS} {
    if {![info exists ::env($name)]} {
        puts "FAIL  inputs: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_LEFS)] {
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

# ------------------------------------------------------------------------------
# Clock paths
# ------------------------------------------------------------------------------

# The gates between a clock net and its port, nearest the net first, through
# buffers and inverters. The result is {port gates problem}.
proc clock_path {net} {
    global path_of
    if {[info exists path_of($net)]} {
        return $path_of($net)
    }
    set result [list "" {} ""]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set result [list [$bterm getName] {} ""]
            return [set path_of($net) $result]
        }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            break
        }
    }
    if {$driver eq "NULL"} {
        set result [list "" {} "undriven net [$net getName]"]
    } elseif {[$driver findITerm GCLK] ne "NULL"} {
        set upstream [[$driver findITerm CLK] getNet]
        if {$upstream eq "NULL"} {
            set result [list "" [list $driver] "gate [$driver getName] has no clock"]
        } else {
            lassign [clock_path $upstream] port gates problem
            set result [list $port [linsert $gates 0 $driver] $problem]
        }
    } else {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] == 1 && [regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            set result [clock_path [[lindex $inputs 0] getNet]]
        } else {
            set result [list "" {} "clock from [$driver getName] ([[$driver getMaster] getName])"]
        }
    }
    return [set path_of($net) $result]
}

proc unit_of {name} {
    set dot [string first . $name]
    expr {$dot < 0 ? "top" : [string range $name 0 [expr {$dot - 1}]]}
}

# ------------------------------------------------------------------------------
# Flip-flops
# ------------------------------------------------------------------------------

# Spare flip-flops (spare_*) sit on the root of core_clk and are counted
# apart from the logic.
set flops 0
set gated 0
set spare_flops 0
set problems {}
set deep {}
set orphans {}
set stacked {}
set per_unit [dict create]
set unit_gates [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst findITerm GCLK] ne "NULL"} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
        continue
    }
    incr flops
    set name [string map {\\ {}} [$inst getName]]
    set unit [unit_of $name]
    dict update per_unit $unit counts {
        if {![info exists counts]} {
            set counts {0 0}
        }
        lset counts 0 [expr {[lindex $counts 0] + 1}]
    }

    set net [$clock getNet]
    if {$net eq "NULL"} {
        lappend problems "$name has no clock"
        continue
    }
    lassign [clock_path $net] port gates problem
    if {$problem ne ""} {
        lappend problems "$name: $problem"
        continue
    }
    if {$port ni $clock_ports} {
        lappend problems "$name is clocked from port $port"
        continue
    }
    if {[llength $gates] == 0} {
        continue
    }
    incr gated
    dict update per_unit $unit counts {
        lset counts 1 [expr {[lindex $counts 1] + 1}]
    }

    # The gate next to the root is a unit gate, and any gate below it is local.
    set names [lmap gate $gates {string map {\\ {}} [$gate getName]}]
    set outer [lindex $names end]
    if {[llength $gates] > 2} {
        lappend deep "$name behind [llength $gates] gates ([join $names {, }])"
    }
    if {![string match $unit_prefix* $outer]} {
        lappend orphans "$name behind $outer, which is not under a unit gate"
    } else {
        dict set unit_gates $outer $unit 1
    }
    foreach inner [lrange $names 0 end-1] {
        if {[string match $unit_prefix* $inner]} {
            lappend stacked "$name behind unit gate $inner under $outer"
        }
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

dict for {unit counts} [lsort -stride 2 -index 0 $per_unit] {
    lassign $counts total behind
    set gates [lsort [dict keys [dict filter $unit_gates script {gate units} {dict exists $units $unit}]]]
    puts [format "NOTE  unit %-10s %6d flip-flops, %6d gated, unit gates: %s" $unit $total $behind \
              [expr {[llength $gates] ? [join $gates {, }] : "none"}]]
}

puts "NOTE  spare flip-flops: $spare_flops, left out"

proc listed {items} {
    set text [join [lrange $items 0 4] {; }]
    if {[llength $items] > 5} {
        append text "; and [expr {[llength $items] - 5}] more"
    }
    return $text
}

verdict [expr {$flops > 0 && [llength $problems] == 0}] "clock paths" \
    [expr {[llength $problems] ? "[llength $problems] flip-flops not traced: [listed $problems]" : "$flops flip-flops traced to $clock_ports"}]

set share [expr {$flops ? 100.0 * $gated / $flops : 0.0}]
verdict [expr {$share >= $limit_percent}] "gated share" \
    [format "%d of %d flip-flops behind a clock gate, %.2f%% (at least %.0f%%)" $gated $flops $share $limit_percent]

verdict [expr {[llength $deep] == 0}] "gate levels" \
    [expr {[llength $deep] ? "[llength $deep] flip-flops behind more than two gates: [listed $deep]" : "no flip-flop behind more than two gates"}]

verdict [expr {[llength $orphans] == 0 && [llength $stacked] == 0}] "gate structure" \
    [expr {[llength $orphans] + [llength $stacked] ? [listed [concat $orphans $stacked]] : "every local gate is under a unit gate"}]

set spread {}
dict for {gate units} $unit_gates {
    if {[dict size $units] > 1} {
        lappend spread "$gate feeds [join [dict keys $units] {, }]"
    }
}
verdict [expr {[dict size $unit_gates] > 0 && [llength $spread] == 0}] "unit gates" \
    [expr {[llength $spread] ? [listed $spread] : "[dict size $unit_gates] unit gates, each feeding one unit"}]

if {$failures} {
    puts "GATING CHECK FAILED: $failures items"
    exit 1
}
puts "GATING CHECK PASSED"
