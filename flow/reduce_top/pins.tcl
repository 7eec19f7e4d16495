# The 1.1 GHz grade takes the 1.0 GHz grade's pins as they are.
if {[info exists ::env(PIN_FREEZE_FILE)]} {
  source [file join [file dirname [info script]] .. common pin_freeze.tcl]
  return
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# INGRESS
# Each ingress pin is put level with the front end's own pin, on the same
# layer, so that the wire between them runs straight across the port strip.
set frontend [lindex [get_cells -filter "ref_name == reduce_frontend"] 0]
set frontend_inst [$block findInst [get_full_name $frontend]]
foreach port [get_ports ingress*] {
  set name [get_full_name $port]
  set iterm [$frontend_inst findITerm $name]
  set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
}

# EGRESS
# On the east edge south of the encoder buffer SRAMs, which stand flush with
# the core's east edge. egress_valid is gated by the top's reset register,
# which the south pins draw into the south-east corner too.
set buffer_bottom [expr {[$die dy] / $micron}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set buffer_bottom [expr {min($buffer_bottom, double([[$inst getBBox] yMin]) / $micron)}]
  }
}
set_io_pin_constraint -region right:4.0-[expr {$buffer_bottom - 2.0}] -pin_names [get_ports egress*]

# SOUTH EDGE
# The ring, both clocks, both resets and the scan ports reach the ring bridge,
# the reset synchronizers and the start of each chain, which sit in the south
# strip from the middle channel of the slice array eastward.
set middle_channel [expr {[$die dx] / $micron}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "reduce_slice"} {
    set middle_channel [expr {min($middle_channel, double([[$inst getBBox] xMax]) / $micron)}]
  }
}
set south_side [concat \
  [get_ports ring_*] [get_ports core_clk] [get_ports ring_clk] \
  [get_ports core_rst_n] [get_ports ring_rst_n] [get_ports scan_*]]
set_io_pin_constraint -region bottom:$middle_channel-[expr {[$die dx] / $micron - 4.0}] -pin_names $south_side
