# ==============================================================================
# pre_route.tcl : layers and capacity of the global route
# ==============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 keeps half its tracks free, as at placement, for pin access and the
# upright corridors beside row B. Metal3 is kept loose too, since crowding
# the lower layers is what slows detailed routing.
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
