# LAYER ADJUSTMENTS
# Set just before the global route, so that placement keeps the floorplan's
# view of the routing room. Metal2 holds most of the pin access and is kept
# loose for the detailed router. Metal3 and Metal4 take the rest, since no
# signal may use Metal5.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
