# ==============================================================================
# modes.sdc  Case analysis of the func, shift and mbist modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Test ports
# ------------------------------------------------------------------------------

if {$dfu_mode eq "shift"} {
    # Scan shift: test mode on and every scan flip-flop takes scan_in.
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Mission and memory test: test mode off and functional capture.
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# BIST mux select
# ------------------------------------------------------------------------------

# The BIST muxes in front of the macros follow active_reg of dfu_mbist, which a
# start from the ring sets. Its output pin is QN on the mapped flip-flops, so
# the value is inverted there.
set bist_select_register u_mbist.active_reg*
set bist_select_pin [get_pins -of_objects [get_cells $bist_select_register] -filter "direction == output"]
set bist_selected   [expr {$dfu_mode eq "mbist"}]
if {[string match *QN [get_full_name $bist_select_pin]]} {
    set bist_selected [expr {!$bist_selected}]
}

if {$dfu_mode ne "shift"} {
    # Mission mode times the functional arms of the BIST muxes, mbist the test arms.
    set_case_analysis $bist_selected $bist_select_pin
}
