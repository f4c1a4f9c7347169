# ==============================================================================
# eco_layers.tcl  Routing layers of the nets an ECO touches
# ==============================================================================

set_net_routing -layers $::eco_route_layers [get_nets $::eco_route_nets]
