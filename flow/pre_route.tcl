# ==============================================================================
# pre_route.tcl : layers and capacity of the global route
# ==============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 keeps half its tracks free, as at placement, for pin access and the
# upright corridors beside row B. Metal3 gives up less: the pins of row A's
# macros face south onto it, and at 0.5 or 0.4 the route overflowed by 42
# and 24 tracks beside work_bank0. At 0.3 nothing overflows.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
