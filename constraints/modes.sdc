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

# A BIST start from the ring sets active_reg of dfu_mbist during functional
# operation, one cycle ahead of the first March write, so the select of the
# BIST muxes gets no constant. func and mbist time the select and both arms of
# every mux at core_clk.
