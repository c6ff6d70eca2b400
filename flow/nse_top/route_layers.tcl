# LAYER ADJUSTMENTS
# Metal2 carries most pin access and Metal3 the short horizontal hops, so
# both keep more spare capacity than the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal Metal2-Metal5

# TILE ANTENNAS
source [file join [file dirname [info script]] tile_antennas.tcl]
