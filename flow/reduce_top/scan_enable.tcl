set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SCAN ENABLE LEAVES
# scan_en reaches the scan enable of every flop and clock gate of the top.
# Its tree is buffered during placement, whose leaves carried up to 47 pins
# over long wires, and the slowest gate's pin read 0.3196 ns at SS against
# the 0.32 ns limit. Constant nets are not repaired after that. Every pin now
# gets a leaf buffer of its own bin instead, each driving at most 24 pins
# within 30 x 15 um, and the placement's tree drives only those buffers.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set leaf_pins 24
set bin_x [expr {round(30.0 * $micron)}]
set bin_y [expr {round(15.0 * $micron)}]

set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set nets [list [[$port_buffer findITerm Y] getNet]]
set tree_nets {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}

set leaves 0
set pins 0
set leaf_nets {}
foreach net $tree_nets {
  set bins [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend bins [list [expr {$x / $bin_x}] [expr {$y / $bin_y}]] [list $iterm $x $y]
  }

  dict for {key members} $bins {
    set members [lsort -integer -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $leaf_pins} {
      set group [lrange $members $first [expr {$first + $leaf_pins - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $group {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      set buffer [odb::dbInst_create $block $leaf_master scan_en_leaf_$leaves]
      set leaf_net [odb::dbNet_create $block scan_en_leaf_$leaves]
      lappend leaf_nets $leaf_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf_net
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $leaf_net
        incr pins
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr leaves
    }
  }
}
global_connect

# The later repair steps size and remove buffers for area and slack, which a
# constant net never shows, so the tree is kept as it stands from here on.
foreach net [concat $tree_nets $leaf_nets] {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
utl::info FLW 192 "scan_en: $pins pins on $leaves leaf buffers of at most $leaf_pins pins, under [llength $tree_nets] nets of the placement's tree."
