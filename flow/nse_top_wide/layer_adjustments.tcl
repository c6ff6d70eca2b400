# LAYER ADJUSTMENTS
# The main top's, with a Metal2 reserve of 0.40: after the tree every gcell
# edge over capacity lay in a column under a core strap, one track over with
# 13 counted, while the rest of the die kept tracks to spare.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.0
set_routing_layers -signal Metal2-Metal5
