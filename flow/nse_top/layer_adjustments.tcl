# LAYER ADJUSTMENTS
# Metal2 carries most pin access and Metal3 the short horizontal hops, so
# both keep spare capacity. Under the core straps the via stacks leave 12 of
# 21 vertical tracks, and a Metal2 reserve of 0.5 counted such a column as
# full while real tracks were free.
#
# Metal4 and Metal5 hold no cell pins and keep no reserve: a reserve there
# pushed the write-data and crossbar nets between the SRAM stacks down onto
# Metal2, and 0.05 took a whole track from each gcell edge once rounded down.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.0
set_routing_layers -signal Metal2-Metal5

