# LAYER ADJUSTMENTS
# The crowded edges lie on M2 and M4 over the abutted slab banks 1 and 2,
# where wires run along the macros' tops into the channel mouths. With 0.25
# on every layer 28 edges went over. With the gated SRAMs and the scan chains
# in tree order, 0.25 on M2 and 0.10 on M4 left 12, and these leave one M2
# edge a track over, on an edge with free tracks. The saturation ECO routes
# with the same adjustments as the database that it edits.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.20
