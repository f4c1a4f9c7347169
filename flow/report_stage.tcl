# ==============================================================================
# report_stage.tcl  Cells, thresholds and timing of a stage in every mode
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] modes.tcl]

# The constraints are read once more on the parasitics, since port budgets
# count from the register nearest the mean clock arrival. The timer sees an
# extraction only once it is written and read back as SPEF, so the routed
# stages take that round trip.
switch -glob -- $stage {
    3_* - 4_* {
        set parasitics "placement estimates"
        estimate_parasitics -placement
    }
    5_1_* {
        set parasitics "global route estimates"
        estimate_parasitics -global_routing
    }
    default {
        set parasitics "extracted wires"
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $::env(RESULTS_DIR)/${stage}_report.spef
        read_spef $::env(RESULTS_DIR)/${stage}_report.spef
    }
}
source [file join [file dirname [info script]] modes.tcl]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Fill, decap and taps are left out of the counts. Hold buffers are those
# that hold repair named.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cells      0
set cell_area  0.0
set macro_area 0.0
set slvt       0
set hold       0
set hold_area  0.0
set spares     0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match {*FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]
        || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[string match hold* [$inst getName]]} {
        incr hold
        set hold_area [expr {$hold_area + $area}]
    }
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

puts [format "dfu %s: %d cells, %.1f um2 of cells, %.1f um2 of macros, utilization %.1f%%" \
          $stage $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "dfu %s: %d spare cells, %.1f um2, apart from the cells above" $stage $spares $spare_area]
puts [format "dfu %s: %d SLVT cells, %.1f%% of cells" $stage $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "dfu %s: %d hold buffers, %.1f um2, %.2f%% of cell area" \
          $stage $hold $hold_area [expr {100.0 * $hold_area / $cell_area}]]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

puts "dfu $stage: timing on $parasitics"
foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts [format "dfu %s: %-10s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $stage $scene \
              [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
              [sta::worst_slack -min -scene $scene]]
}

# ------------------------------------------------------------------------------
# SRAM clocks
# ------------------------------------------------------------------------------

# Lead of each macro clock over the mean late arrival at the registers of its
# clock that launch into it, at the slow corner of func.
foreach macro [get_cells -filter "ref_name =~ fake*"] {
    set clock_pin [lindex [get_pins -of_objects $macro -filter "is_clock == 1"] 0]
    set clocks    [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
    set inputs    [get_pins -of_objects $macro -filter "direction == input"]
    set arrivals  {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
        if {[get_property $start is_register_clock]
            && ![string match fake* [get_property [get_cells -of_objects $start] ref_name]]
            && [lmap clock [get_property $start clocks] {get_name $clock}] eq $clocks} {
            lappend arrivals [get_property $start arrival_max_rise]
        }
    }
    set landed [get_property $clock_pin arrival_max_rise]
    puts [format "dfu %s: %-34s clock %6.1f ps, %5.1f ps ahead of %d launching registers" $stage \
              [get_full_name $macro] $landed \
              [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $landed}] [llength $arrivals]]
}

# Worst hold slack at each macro's inputs over every scene, and the hold
# buffers in front of them: those in the fan-in of the macro's inputs.
set front_count 0
set front_area  0.0
set counted     [dict create]
foreach macro [get_cells -filter "ref_name =~ fake*"] {
    set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
    set worst  ""
    foreach pin $inputs {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < 1e9 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    set buffers 0
    foreach cell [get_fanin -to $inputs -only_cells -flat] {
        set name [get_full_name $cell]
        if {![regexp {^hold[0-9]+$} $name]} {
            continue
        }
        incr buffers
        if {![dict exists $counted $name]} {
            dict set counted $name 1
            set master [[$block findInst $name] getMaster]
            set front_area [expr {$front_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
            incr front_count
        }
    }
    puts [format "dfu %s: %-34s hold %6.1f ps at its inputs, %4d hold buffers in front" $stage \
              [get_full_name $macro] $worst $buffers]
}
puts [format "dfu %s: %d hold buffers in front of the macros, %.1f um2" $stage $front_count $front_area]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
