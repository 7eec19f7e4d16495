# REPAIR ON EXTRACTED WIRES
# Hold that drifted past the margin kept before routing is repaired here on
# extracted wires. The 5 ps kept cover the sign-off extraction's difference
# from this one at FF (-0.1 to +2.8 ps on the release 1.1 layouts) with room
# to spare. laypnr routes the changes and undoes rounds that lose.
repair_routed_timing -setup_margin 10 -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
