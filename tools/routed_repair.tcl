# REPAIR ON EXTRACTED WIRES
# Hold that drifted past the margin kept before routing is repaired here on
# extracted wires. The 5 ps kept cover the sign-off extraction's difference
# from this one at FF (-0.1 to +2.8 ps on the release 1.1 layouts) with room
# to spare. laypnr routes the changes and undoes rounds that lose.
#
# By default laypnr's hold repair also pads ends that meet the margin
# narrowly. At the top that padding was most of the repair: on the release
# 1.2 layout, 82 ends missed the margin and the repair put 825 hold buffers
# in, 178 of them on one slice's beat data, whose worst end then met hold by
# 47.9 ps at FF. -hold_missed_only aims only the ends that miss; it took 79
# buffers on the same database. The partitions keep the padding, since hold
# inside a block reads a few ps worse in flat timing than alone, and their
# counts are within their bounds.
set repair_args [list -setup_margin 10 -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]]
if {$::env(DESIGN_NAME) eq "reduce_top"} {
  lappend repair_args -hold_args {-hold_missed_only}
}
repair_routed_timing {*}$repair_args
