# ==============================================================================
# check_vt.tcl  SLVT share of the standard cells
# ==============================================================================

set limit_percent 25.0

foreach name {CHECK_DEF CHECK_LEFS} {
    if {![info exists ::env($name)]} {
        puts "FAIL  slvt share: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_LEFS)] {
    if {![file readable $path]} {
        puts "FAIL  slvt share: cannot read $path"
        exit 1
    }
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

# Taps, fill and decaps carry no logic and are left out, as are the macros.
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

# Spare cells (spare_*) are counted apart from the logic.
set counts [dict create R 0 L 0 SL 0 other 0]
set others {}
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
        dict incr counts $flavor
    } else {
        dict incr counts other
        lappend others [$master getName]
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
set slvt  [dict get $counts SL]
if {$total == 0} {
    puts "FAIL  slvt share: no standard cells in $::env(CHECK_DEF)"
    exit 1
}
if {[dict get $counts other]} {
    puts "FAIL  slvt share: [dict get $counts other] cells of no known threshold, such as [lindex [lsort -unique $others] 0]"
    exit 1
}

set share [expr {100.0 * $slvt / $total}]
puts [format "NOTE  thresholds: %d RVT, %d LVT, %d SLVT, and %d spare cells left out" [dict get $counts R] [dict get $counts L] $slvt $spares]
if {$share <= $limit_percent} {
    puts [format "PASS  slvt share: %d of %d standard cells, %.2f%% (at most %.0f%%)" $slvt $total $share $limit_percent]
} else {
    puts [format "FAIL  slvt share: %d of %d standard cells, %.2f%% (at most %.0f%%)" $slvt $total $share $limit_percent]
    exit 1
}
