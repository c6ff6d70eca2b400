# LAYER ADJUSTMENTS
# Metal2 carries most pin access and Metal3 the short horizontal hops, so
# both keep spare capacity. Under the core straps the via stacks leave 12 of
# 21 vertical tracks, and a Metal2 reserve of 0.5 counted such a column as
# full beside the read-select multiplexers while real tracks were free. Metal4 and Metal5 hold no cell pins, and a
# reserve there only pushed the write-data and crossbar nets between the
# SRAM stacks down onto Metal2, where they overflowed (runs/nse_top_route.rst).
# Their reserve is none: 0.05 took a whole track from each gcell edge once
# rounded down, and the last tracks over after the tree lay where those
# layers still had real tracks.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.0
set_routing_layers -signal Metal2-Metal5

# TILE ANTENNAS
source [file join [file dirname [info script]] tile_antennas.tcl]
