# ==============================================================================
# check_spares.tcl  Count, mix, ties and spread of the spare gates
# ==============================================================================

set limit_percent 1.0
set kinds         {inv buf nand nor aoi oai flop tie}
set channel_reach 20.0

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
set dbu   [$block getDbUnitsPerMicron]

proc um2 {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

proc is_logic {master} {
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
        || [string match ENDCAP* [$master getType]]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

# Spare cells are named spare_CLUSTER_KIND. Every other standard cell is logic.
set logic_area 0.0
set spare_area 0.0
set clusters   [dict create]
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {![is_logic $master]} {
        continue
    }
    if {[regexp {^spare_([0-9]+)_([a-z]+)$} [$inst getName] -> cluster kind]} {
        set spare_area [expr {$spare_area + [um2 $master]}]
        dict lappend clusters $cluster $kind $inst
    } else {
        set logic_area [expr {$logic_area + [um2 $master]}]
    }
}

if {[dict size $clusters] == 0 || $logic_area <= 0.0} {
    puts "FAIL  spare cells: no spare cells or no logic in $::env(CHECK_DEF)"
    exit 1
}

set mix {}
foreach kind $kinds {
    set count 0
    dict for {cluster members} $clusters {
        incr count [llength [lsearch -all -exact [dict keys $members] $kind]]
    }
    lappend mix "$count $kind"
}
puts "NOTE  spare mix: [join $mix {, }]"

# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------

set share [expr {100.0 * $spare_area / $logic_area}]
verdict [expr {$share <= $limit_percent}] "spare area" \
    [format "%d clusters, %.2f um2 against %.2f um2 of logic cells, %.2f%% (at most %.1f%%)" \
         [dict size $clusters] $spare_area $logic_area $share $limit_percent]

# ------------------------------------------------------------------------------
# Mix and ties
# ------------------------------------------------------------------------------

# Every gate input sits on its cluster's tie net, and the flip-flop's clock on
# a net that a clock buffer or the clock port drives.
set incomplete {}
set loose      {}
dict for {cluster members} $clusters {
    set missing {}
    foreach kind $kinds {
        if {![dict exists $members $kind]} {
            lappend missing $kind
        }
    }
    if {[llength $missing]} {
        lappend incomplete "cluster $cluster lacks [join $missing {, }]"
    }
    set tie_net "NULL"
    if {[dict exists $members tie]} {
        set tie_net [[[dict get $members tie] findITerm L] getNet]
    }
    dict for {kind inst} $members {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin  [[$iterm getMTerm] getName]
            set net  [$iterm getNet]
            set name "[$inst getName]/$pin"
            if {$net eq "NULL"} {
                lappend loose "$name is open"
            } elseif {$kind eq "flop" && $pin eq "CLK"} {
                if {$tie_net ne "NULL" && [$net getId] == [$tie_net getId]} {
                    lappend loose "$name is tied, which leaves the flip-flop unclocked"
                }
            } elseif {$tie_net eq "NULL" || [$net getId] != [$tie_net getId]} {
                lappend loose "$name is on [$net getName], not on its tie net"
            }
        }
    }
}

proc listed {items} {
    set text [join [lrange $items 0 4] {; }]
    if {[llength $items] > 5} {
        append text "; and [expr {[llength $items] - 5}] more"
    }
    return $text
}

verdict [expr {[llength $incomplete] == 0}] "spare mix" \
    [expr {[llength $incomplete] ? [listed $incomplete] : "every cluster holds [join $kinds {, }]"}]
verdict [expr {[llength $loose] == 0}] "spare inputs" \
    [expr {[llength $loose] ? [listed $loose] : "every input tied low, every flip-flop clocked"}]

# ------------------------------------------------------------------------------
# Spread
# ------------------------------------------------------------------------------

set core   [$block getCoreArea]
set centres {}
dict for {cluster members} $clusters {
    set box [[dict get $members [lindex [dict keys $members] 0]] getBBox]
    lappend centres [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Each quarter of the core holds a cluster.
set empty {}
set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
foreach {name east north} {south-west 0 0 south-east 1 0 north-west 0 1 north-east 1 1} {
    set found 0
    foreach centre $centres {
        lassign $centre x y
        if {($x >= $middle_x) == $east && ($y >= $middle_y) == $north} {
            incr found
        }
    }
    if {!$found} {
        lappend empty $name
    }
}
verdict [expr {[llength $empty] == 0}] "spare spread" \
    [expr {[llength $empty] ? "no cluster in the [join $empty {, }] quarter of the core" : "clusters in every quarter of the core"}]

# A cluster lies within reach of each macro's pin edge, which faces its channel.
set far {}
foreach macro $macros {
    set box  [$macro getBBox]
    set edge [expr {[$macro getOrient] in {MY R180 MX} ? [$box xMax] : [$box xMin]}]
    set edge_x [expr {double($edge) / $dbu}]
    set low_y  [expr {double([$box yMin]) / $dbu}]
    set high_y [expr {double([$box yMax]) / $dbu}]
    set nearest 1e9
    foreach centre $centres {
        lassign $centre x y
        set dy [expr {$y < $low_y ? $low_y - $y : ($y > $high_y ? $y - $high_y : 0.0)}]
        set distance [expr {hypot($x - $edge_x, $dy)}]
        set nearest [expr {min($nearest, $distance)}]
    }
    if {$nearest > $channel_reach} {
        lappend far [format "%s (%.1f um)" [$macro getName] $nearest]
    }
}
verdict [expr {[llength $far] == 0}] "spare channels" \
    [expr {[llength $far] ? "no cluster within $channel_reach um of the pin edge of [listed $far]" : "a cluster within $channel_reach um of the pin edge of each of [llength $macros] macros"}]

exit [expr {$failures ? 1 : 0}]
