# ==============================================================================
# pins.tcl  Port sides of dfu, following the macros
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc span_of {master_name axis} {
    set low  {}
    set high {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set box [$inst getBBox]
        set from [expr {$axis eq "x" ? [$box xMin] : [$box yMin]}]
        set to   [expr {$axis eq "x" ? [$box xMax] : [$box yMax]}]
        if {$low eq "" || $from < $low} { set low $from }
        if {$high eq "" || $to > $high} { set high $to }
    }
    if {$low eq ""} {
        error "pins.tcl: no instance of $master_name"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    format "%.3f-%.3f" [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]
}

proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_name $port}
}

# ------------------------------------------------------------------------------
# North
# ------------------------------------------------------------------------------

# The fill return lands over the data banks; miss requests leave from the
# north-west corner, where miss tracking sits.
set banks      [span_of fakeram_256x128 x]
set bank_left  [lindex [split $banks -] 0]
set core_left  [expr {double([$core xMin]) / $dbu}]

set_io_pin_constraint -region top:$banks -pin_names [port_names {fill_valid fill_id[*] fill_data[*]}]
set_io_pin_constraint -region top:$core_left-$bank_left -pin_names [port_names {miss_valid miss_ready miss_data[*]}]

# ------------------------------------------------------------------------------
# East and west
# ------------------------------------------------------------------------------

# The uniform register writes leave beside the staging macros, over which they
# run on M6.
set_io_pin_constraint -region right:[span_of fakeram7_64x256 y] -pin_names [port_names {ureg_valid ureg_ready ureg_data[*]}]
set_io_pin_constraint -region left:* -pin_names [port_names {pref_valid pref_ready pref_data[*] tex_valid tex_ready tex_data[*]}]

# ------------------------------------------------------------------------------
# South
# ------------------------------------------------------------------------------

set_io_pin_constraint -region bottom:* -pin_names [port_names {
    ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]
    scan_en scan_mode scan_in[*] scan_out[*]
    core_clk core_rst_n ring_clk ring_rst_n
}]
