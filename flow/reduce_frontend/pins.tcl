# The 1.1 GHz grade takes the 1.0 GHz grade's pins as they are.
if {[info exists ::env(PIN_FREEZE_FILE)]} {
  source [file join [file dirname [info script]] .. common pin_freeze.tcl]
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SIDE PINS
# The ingress ports come straight from the top's west edge, below and above
# the directory SRAMs, and beats, credits, releases, the register chain, the
# scan outputs and the clock go to the slices along the middle channel of the
# slice array. The pin plan keeps every west and east pin on its layer at the
# height it had when the block was first laid out, so that the top's routes
# to them keep their order whatever the block's width.
set plan_file [file join [file dirname [info script]] pin_plan.txt]
set plan [open $plan_file]
set die_width [expr {[$die dx] / double($dbu)}]
set planned 0
foreach line [split [read $plan] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line name edge layer y width height
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 151 "Pin $name of the pin plan is not a port of the block."
  }
  # A width of an odd number of database units would put half a unit of the
  # pin outside the die, so it is rounded up to an even number.
  set width [expr {2 * ceil($width * $dbu / 2 - 1e-6) / $dbu}]
  set x [expr {$edge eq "west" ? $width / 2 : $die_width - $width / 2}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr planned
}
close $plan
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] ni {FIRM FIXED LOCKED}
      && ![string match {core_rst_n} [$bterm getName]] && ![regexp {^(scan_en|scan_mode|scan_in|regs_in_)} [$bterm getName]]} {
    utl::error FLW 152 "Pin [$bterm getName] is neither in the pin plan nor on the south edge."
  }
}
utl::info FLW 153 "Placed $planned pins from the pin plan."

# SOUTH EDGE
# Reset, scan controls, scan inputs and the register chain input come from the
# top's own logic at the south edge.
set south_side [concat \
  [get_ports core_rst_n] [get_ports scan_en] [get_ports scan_mode] \
  [get_ports scan_in*] [get_ports regs_in_*]]
set_io_pin_constraint -region bottom:* -pin_names $south_side
