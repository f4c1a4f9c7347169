# ==============================================================================
# congestion.tcl  Routing congestion picture of a placed DEF
# ==============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The flow's signal layers and its global-route adjustment for the kit.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $::env(PICTURE_REPORT)

# The heat map is filled only in a session with the viewer, which runs here
# without a display.
gui::set_heatmap Routing rebuild
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} \
    $::env(PICTURE_PNG)
exit
