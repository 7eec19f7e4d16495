# DONT-USE CELLS
# The stock route step sets no dont-use list, so a grade that bars cells
# names them in REPAIR_DONT_USE.
if {[info exists ::env(REPAIR_DONT_USE)]} {
  set_dont_use $::env(REPAIR_DONT_USE)
}

# REPAIR ON EXTRACTED WIRES
# Hold that drifted past the margin kept before routing is repaired here on
# extracted wires. The 5 ps kept cover the sign-off extraction's difference
# from this one at FF (-0.1 to +2.8 ps on the release 1.1 layouts) with room
# to spare. laypnr routes the changes and undoes rounds that lose.
#
# At the top, laypnr's hold repair also padded ends that met the margin
# narrowly, and that padding was most of the repair: on the release 1.2
# layout, 82 ends missed the margin and it put 825 hold buffers in, 178 of
# them on one slice's beat data, whose worst end then met hold by 47.9 ps at
# FF. -hold_missed_only aims only the ends that miss. Without the padding,
# sign-off read the front end to slice crossings 7.9 ps below this repair
# (+6.0 against -1.9 ps at FF): it gives the top's long clock wire to the
# west slices' branch 4.9 ps more delay, and the clock port's driver a few
# ps more, which the common path does not take back. The top's margin of
# 12 ps covers that 7.9 ps with 4 ps to spare: on the same database sign-off
# then read +5.9 ps at FF. The partitions keep 5 ps and the padding,
# since hold inside a block reads a few ps worse in flat timing than alone,
# and their counts are within their bounds.
set repair_args [list -setup_margin 10 -hold_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]]
if {$::env(DESIGN_NAME) eq "reduce_top"} {
  set repair_args [list -setup_margin 10 -hold_margin 12 -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]]
}
repair_routed_timing {*}$repair_args
