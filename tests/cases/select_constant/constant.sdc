# ==============================================================================
# constant.sdc  BIST select held constant, as in release 2.1
# ==============================================================================

set bist_select_pin [get_pins -of_objects [get_cells u_mbist.active_reg*] -filter "direction == output"]
set bist_selected   [expr {$dfu_mode eq "mbist"}]
if {[string match *QN [get_full_name $bist_select_pin]]} {
    set bist_selected [expr {!$bist_selected}]
}

if {$dfu_mode ne "shift"} {
    set_case_analysis $bist_selected $bist_select_pin
}
