# ==============================================================================
# check_spares.tcl  Count, mix, ties, use and spread of the spare gates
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

# ------------------------------------------------------------------------------
# Used list
# ------------------------------------------------------------------------------

# A gate line of the list gives the spare, its output net and each wired input
# as pin=source. The other lines rewire pins of the logic and are not read here.
set used      [dict create]
set unread    {}
set used_list ""
if {[info exists ::env(CHECK_SPARES_USED)]} {
    set used_list $::env(CHECK_SPARES_USED)
    if {![file isfile $used_list] || ![file readable $used_list]} {
        puts "FAIL  inputs: cannot read $used_list"
        exit 1
    }
    set channel [open $used_list]
    set number  0
    while {[gets $channel line] >= 0} {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        if {![string match spare_* [lindex $fields 0]]} {
            continue
        }
        lassign $fields spare output
        if {[dict exists $used $spare]} {
            lappend unread "line $number lists $spare again"
            continue
        }
        set inputs [dict create]
        set broken [expr {[llength $fields] < 2 || [string match *=* $output]}]
        foreach field [lrange $fields 2 end] {
            if {![regexp {^([^=]+)=([^=]+)$} $field -> pin source] || [dict exists $inputs $pin]} {
                set broken 1
            } else {
                dict set inputs $pin $source
            }
        }
        if {$broken} {
            lappend unread "line $number is not written as spare, output net and pin=source inputs"
            continue
        }
        dict set used $spare [dict create output $output inputs $inputs]
    }
    close $channel
    if {[dict size $used] == 0 && [llength $unread] == 0} {
        lappend unread "no spare gate in $used_list"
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

proc tie_net {members} {
    if {![dict exists $members tie]} {
        return "NULL"
    }
    return [[[dict get $members tie] findITerm L] getNet]
}

proc on_net {net other} {
    expr {$net ne "NULL" && $other ne "NULL" && [$net getId] == [$other getId]}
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
# Used spares
# ------------------------------------------------------------------------------

# A used spare drives its listed net and takes each listed input off the tie
# net. An input whose source is a net of the change must be on that net, and
# the inputs that the list leaves out stay tied as its gate function assumes.
set misused  $unread
set new_nets {}
dict for {spare entry} $used {
    lappend new_nets [dict get $entry output]
}

dict for {spare entry} $used {
    if {![regexp {^spare_([0-9]+)_([a-z]+)$} $spare -> cluster kind]
        || ![dict exists $clusters $cluster] || ![dict exists [dict get $clusters $cluster] $kind]} {
        lappend misused "$spare is not in the layout"
        continue
    }
    set members [dict get $clusters $cluster]
    set inst    [dict get $members $kind]
    set tie_net [tie_net $members]
    set inputs  [dict get $entry inputs]
    set output  [dict get $entry output]
    set faults  {}

    dict for {pin source} $inputs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            lappend faults "no input $pin"
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend faults "$pin open"
        } elseif {[on_net $net $tie_net]} {
            lappend faults "$pin on its tie net"
        } elseif {$source in $new_nets && [$net getName] ne $source} {
            lappend faults "$pin on [$net getName], not on $source"
        }
    }

    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} {
                lappend faults "$pin open"
            } elseif {[$net getName] ne $output} {
                lappend faults "$pin on [$net getName], not on $output"
            }
        } elseif {[$iterm isInputSignal] && ![dict exists $inputs $pin]} {
            if {$net eq "NULL"} {
                lappend faults "$pin open"
            } elseif {$kind eq "flop" && $pin eq "CLK"} {
                if {[on_net $net $tie_net]} {
                    lappend faults "CLK tied"
                }
            } elseif {![on_net $net $tie_net]} {
                lappend faults "$pin on [$net getName], which the list leaves tied"
            }
        }
    }

    if {[llength $faults]} {
        lappend misused "$spare: [join $faults {, }]"
    }
}

proc ranges {numbers} {
    set numbers [lsort -integer $numbers]
    set parts   {}
    set first   [lindex $numbers 0]
    set last    $first
    foreach number [lrange $numbers 1 end] {
        if {$number != $last + 1} {
            lappend parts [expr {$first == $last ? $first : "$first-$last"}]
            set first $number
        }
        set last $number
    }
    lappend parts [expr {$first == $last ? $first : "$first-$last"}]
    return [join $parts {, }]
}

proc gates {count} {
    return [expr {$count == 1 ? "1 gate" : "$count gates"}]
}

# Counts and table of the spares used and left
if {$used_list ne ""} {
    set gate_kinds [lsearch -all -inline -not -exact $kinds tie]
    set taken      [dict create]
    set free       [dict create]
    set groups     [dict create]
    foreach kind $gate_kinds {
        dict set taken $kind 0
        dict set free  $kind 0
    }
    dict for {cluster members} $clusters {
        set left {}
        foreach kind $gate_kinds {
            if {![dict exists $members $kind]} {
                continue
            }
            if {[dict exists $used [[dict get $members $kind] getName]]} {
                dict incr taken $kind
            } else {
                dict incr free $kind
                lappend left $kind
            }
        }
        dict lappend groups $left $cluster
    }

    set taken_total 0
    set free_total  0
    set taken_text  {}
    set free_text   {}
    foreach kind $gate_kinds {
        incr taken_total [dict get $taken $kind]
        incr free_total  [dict get $free $kind]
        lappend taken_text "[dict get $taken $kind] $kind"
        lappend free_text  "[dict get $free $kind] $kind"
    }
    puts "NOTE  spares used: [join $taken_text {, }] ([gates $taken_total])"
    puts "NOTE  spares left: [join $free_text {, }] ([gates $free_total])"

    # One row for each set of kinds left, fewest kinds first
    set rows  {}
    set width [string length clusters]
    dict for {left members} $groups {
        set span  [ranges $members]
        set width [expr {max($width, [string length $span])}]
        lappend rows [list [llength $left] [lindex [lsort -integer $members] 0] $span \
                          [expr {[llength $left] ? [join $left {, }] : "none"}]]
    }
    set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
    puts "NOTE  spares left by cluster:"
    puts [format "NOTE    %-*s  %s" $width clusters "kinds left"]
    foreach row $rows {
        puts [format "NOTE    %-*s  %s" $width [lindex $row 2] [lindex $row 3]]
    }
}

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
# a net that a clock buffer or the clock port drives. Spares of the used list
# are judged apart.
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
    set tie_net [tie_net $members]
    dict for {kind inst} $members {
        if {[dict exists $used [$inst getName]]} {
            continue
        }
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

if {$used_list ne ""} {
    verdict [expr {[llength $misused] == 0}] "used spares" \
        [expr {[llength $misused] ? [listed $misused] : "[dict size $used] spare gates wired as $used_list lists them"}]
    verdict [expr {[llength $loose] == 0}] "spare inputs" \
        [expr {[llength $loose] ? [listed $loose] : "every input of the spares left tied low, every flip-flop left clocked"}]
} else {
    verdict [expr {[llength $loose] == 0}] "spare inputs" \
        [expr {[llength $loose] ? [listed $loose] : "every input tied low, every flip-flop clocked"}]
}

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
