set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SLICE CLOCK DELAY
# The tree balances the slices by their slow timing views, which puts their
# latest registers level with the top's at SS. A slice's drain registers sit
# about 40 ps ahead of its latest at SS, and from SS to FF the top's long,
# wire heavy branches speed up less than the slices' short internal trees. At
# FF the encoder's drain registers were therefore clocked about 75 ps after
# the slices that launch into them, and each drain bit took up to six hold
# buffers. Each slice's clock pin therefore takes the same chain of five
# buffers after the tree (about 123 ps at SS and 62 ps at FF), which the
# drain paths pay from their setup slack of 200 ps and more. Every slice moves, so the crossings between slices keep their
# timing. The front end is left alone, because a later front end would lose
# hold on the ingress inputs instead.
set chain_master BUFx4f_ASAP7_75t_R
set chain_length 5

foreach partition {u_slice0 u_slice1 u_slice2 u_slice3} {
  set pin [[$block findInst $partition] findITerm core_clk]
  lassign [$pin getAvgXY] found x y
  set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  for {set index 0} {$index < $chain_length} {incr index} {
    set buffer [insert_buffer -buffer_cell $chain_master -load_pins [get_pins $partition/core_clk] \
      -location $location -buffer_name ${partition}_clock_delay -net_name ${partition}_clock_delay]
    set_dont_touch $buffer
  }
}
utl::info FLW 189 "Delayed the clock pins of the four slices by $chain_length $chain_master each."
