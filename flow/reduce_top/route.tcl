source [file join [file dirname [info script]] .. common sram_pins.tcl]

# CLOCK LAYERS
# The tree is built on an M5 wire estimate (cts_prepare.tcl), so its nets
# above the leaves are kept on M5 to M7.
set_routing_layers -signal M2-M7 -clock M5-M7

# LAYER ADJUSTMENTS
# M6 runs over the slices, where it reaches no cell pin, and the grid's via
# stacks on the slices' inner straps are blockages already. A reserve there
# only pushed the west to east buses round the keep-out's corners, where
# release 1.1 had 317 of its 397 tracks of overflow, so M6 keeps none.
# M7 is the same over the slices and in the channels: with a 25% reserve the
# global route left 54 tracks of M7 overflow where the clock, scan_en and
# crossbar nets rise from the south row's pin edge beside the keep-out
# (y 89 to 90 um, x 184 to 220 um), with M7 used to 9% over the die. With
# none, one track of M2 remained at the north row's pin edge.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
