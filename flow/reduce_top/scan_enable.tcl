set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set db [ord::get_db]

# SCAN ENABLE TREE
# scan_en reaches the scan enable of every flop and clock gate of the top.
# The placer buffers it once, and no later step mends it because the net is
# constant in both modes. Its leaves carried up to 47 pins over long wires,
# and the slowest gate's pin read 0.3196 ns at SS against the 0.32 ns limit,
# while its upper nets changed with every placement. The tree is built here
# instead and kept from repair. Every pin gets a leaf buffer of its own
# 30 x 15 um bin with at most 24 pins. The leaves are then split in halves
# along the longer side, down from the port buffer, until a group of at most
# 12 spans no more than 80 um, and a connection longer than that gets
# repeaters every 80 um.
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set ::enable_node [$db findMaster BUFx8_ASAP7_75t_R]
set leaf_pins 24
set ::enable_group 12
set ::enable_reach [expr {round(80.0 * $micron)}]
set bin_x [expr {round(30.0 * $micron)}]
set bin_y [expr {round(15.0 * $micron)}]

set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set trunk [[$port_buffer findITerm Y] getNet]
set ::enable_cells [list $port_buffer]
set ::enable_nets [list $trunk]

proc enable_cell {master name location net} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  lappend ::enable_cells $cell
  lappend ::enable_nets $output
  return $output
}

proc enable_center {nodes} {
  set sum_x 0
  set sum_y 0
  foreach node $nodes {
    incr sum_x [lindex $node 1]
    incr sum_y [lindex $node 2]
  }
  return [list [expr {$sum_x / [llength $nodes]}] [expr {$sum_y / [llength $nodes]}]]
}

# Repeaters from a driver toward a place farther than the reach
proc enable_reach {net from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {int(ceil(double($length) / $::enable_reach)) - 1}]
  for {set step 1} {$step <= $steps} {incr step} {
    set share [expr {double($step) / ($steps + 1)}]
    set location [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    set net [enable_cell $::enable_node ${name}_$step $location $net]
  }
  return $net
}

# A group whose leaves lie round the monitor keep-out had its node placed at
# the keep-out's edge and wires led round it to the far side, which gave the
# worst leaf input 261.4 ps at SS. Such a group is split further.
proc enable_straddles {xs ys} {
  expr {[tcl::mathfunc::max {*}$xs] > [$::keep_out xMin] && [tcl::mathfunc::min {*}$xs] < [$::keep_out xMax]
        && [tcl::mathfunc::max {*}$ys] > [$::keep_out yMin] && [tcl::mathfunc::min {*}$ys] < [$::keep_out yMax]}
}

# Nodes are {pin x y}, each pin the input of a leaf buffer.
proc enable_split {net from nodes name} {
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $nodes] == 1 || ([llength $nodes] <= $::enable_group && $span_x + $span_y <= $::enable_reach
                                  && ![enable_straddles $xs $ys])} {
    set center [enable_center $nodes]
    set net [enable_reach $net $from $center ${name}_reach]
    foreach node $nodes {
      [lindex $node 0] connect $net
    }
    return
  }
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set nodes [lsort -integer -index $axis $nodes]
  set half [expr {[llength $nodes] / 2}]
  foreach part [list [lrange $nodes 0 [expr {$half - 1}]] [lrange $nodes $half end]] side {0 1} {
    set center [enable_center $part]
    set reached [enable_reach $net $from $center ${name}${side}_reach]
    set branch [enable_cell $::enable_node ${name}$side $center $reached]
    enable_split $branch $center $part ${name}$side
  }
}

# PINS
# The placer's buffers on the net go, and their pins come back to the trunk.
set pins {}
set nets [list $trunk]
set removed 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend nets [[$inst findITerm Y] getNet]
      foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
          $pin disconnect
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    } elseif {[regexp {^INV} $master]} {
      utl::error FLW 193 "scan_en passes inverter [$inst getName]."
    } else {
      $iterm disconnect
      lappend pins $iterm
    }
  }
  if {$net ne $trunk} {
    odb::dbNet_destroy $net
  }
}

# LEAVES
# A bin that the monitor keep-out crosses can hold pins on two sides of it,
# and their leaf was wired round the keep-out over a slice. Such a bin is
# split by the side of the keep-out that each pin lies on.
set ::keep_out [[lindex [$block getBlockages] 0] getBBox]
set keep_out $::keep_out
set bins [dict create]
foreach iterm $pins {
  lassign [$iterm getAvgXY] found x y
  set column [expr {$x / $bin_x}]
  set row [expr {$y / $bin_y}]
  set key [list $column $row]
  if {($column + 1) * $bin_x > [$keep_out xMin] && $column * $bin_x < [$keep_out xMax]
      && ($row + 1) * $bin_y > [$keep_out yMin] && $row * $bin_y < [$keep_out yMax]} {
    lappend key [expr {$x < [$keep_out xMin] ? "west" : $x > [$keep_out xMax] ? "east" : $y < [$keep_out yMin] ? "south" : "north"}]
  }
  dict lappend bins $key [list $iterm $x $y]
}
set leaves {}
set index 0
dict for {key members} $bins {
  set members [lsort -integer -index 1 $members]
  for {set first 0} {$first < [llength $members]} {incr first $leaf_pins} {
    set group [lrange $members $first [expr {$first + $leaf_pins - 1}]]
    set center [enable_center $group]
    set cell [odb::dbInst_create $block $leaf_master scan_en_leaf_$index]
    set net [odb::dbNet_create $block scan_en_leaf_${index}_net]
    [$cell findITerm Y] connect $net
    foreach member $group {
      [lindex $member 0] connect $net
    }
    $cell setLocation {*}$center
    $cell setPlacementStatus PLACED
    lappend ::enable_cells $cell
    lappend ::enable_nets $net
    lappend leaves [list [$cell findITerm A] {*}$center]
    incr index
  }
}

# BRANCHES
lassign [[$port_buffer findITerm Y] getAvgXY] found port_x port_y
enable_split $trunk [list $port_x $port_y] $leaves scan_en_node
global_connect

# The later repair steps size and remove buffers for area and slack, which a
# constant net never shows, so the tree is kept as it stands from here on.
foreach cell $::enable_cells {
  $cell setDoNotTouch 1
}
foreach net $::enable_nets {
  $net setDoNotTouch 1
}
utl::info FLW 192 "scan_en: [llength $pins] pins on [llength $leaves] leaves, [expr {[llength $::enable_cells] - [llength $leaves] - 1}] branch and repeater buffers, $removed buffers of the placer removed."
