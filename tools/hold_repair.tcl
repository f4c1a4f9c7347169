# ==============================================================================
# hold_repair.tcl  laypnr hook: hold repair only where hold is missed
# ==============================================================================

# laypnr's repair_timing also pads ends that already meet the hold margin. On
# the compact floorplan each pass after the tree found 5 to 9 ends inside the
# margin, all with positive slack, and added about 1,500 buffers for them.
# -hold_missed_only keeps the repair to the ends that miss the margin. The
# flow's own calls take the list below, and the stock helper takes it too.
set ::hold_repair_args {-hold_missed_only}

if {[info commands ::stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::stock_repair_timing_helper {*}$args {*}$::hold_repair_args
    }
}
