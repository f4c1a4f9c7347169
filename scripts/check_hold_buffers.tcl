# ==============================================================================
# check_hold_buffers.tcl  Hold buffer share of standard-cell area
# ==============================================================================

set limit_percent 8.0

foreach name {CHECK_DEF CHECK_LEFS} {
    if {![info exists ::env($name)]} {
        puts "FAIL  hold buffers: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_LEFS)] {
    if {![file readable $path]} {
        puts "FAIL  hold buffers: cannot read $path"
        exit 1
    }
}

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
proc um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

# Hold repair names every buffer that it inserts hold<N>, and later stages
# keep the name when they resize it. A cell of that name that is not a
# buffer or a delay cell is reported, since the rule would then be unsafe.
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
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set spare_area 0.0
set spare_count 0
set strange {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + [um2 $master]}]
        incr spare_count
        continue
    }
    set area [um2 $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        if {![regexp {^(BUF|HB)} [$master getName]]} {
            lappend strange "[$inst getName] ([$master getName])"
        }
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$cell_area <= 0.0} {
    puts "FAIL  hold buffers: no standard cells in $::env(CHECK_DEF)"
    exit 1
}
if {[llength $strange]} {
    puts "FAIL  hold buffers: [llength $strange] cells named as hold buffers are no buffers, such as [lindex $strange 0]"
    exit 1
}

puts [format "NOTE  spare cells: %d cells, %.2f um2, left out of the cell area" $spare_count $spare_area]
set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%d buffers, %.2f of %.2f um2 of standard cells, %.2f%% (under %.0f%%)" \
                $hold_count $hold_area $cell_area $share $limit_percent]
if {$share < $limit_percent} {
    puts "PASS  hold buffers: $figure"
} else {
    puts "FAIL  hold buffers: $figure"
    exit 1
}
