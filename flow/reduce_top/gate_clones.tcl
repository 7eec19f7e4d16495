set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# CLOCK GATE COPIES
# The encoder's entries are placed by bit along the middle channel, so the
# registers of one clock gate lie up to 300 um apart. Their gated subtree then
# took its arrival from long wires, which moved far more from estimate to
# route and from SS to FF than the ungated registers beside them, and every
# path between the two kinds needed hold buffers. Each gate whose registers
# spread wider than a bin is copied once for every 40 um bin that holds its
# registers, and each copy stands among them, so that the tree reaches it as
# it reaches a leaf of ungated registers. Bins are 40 um along the channels
# and 20 um across, so that none holds registers on both sides of the
# monitor keep-out.
set bin_x [expr {round(40.0 * $micron)}]
set bin_y [expr {round(20.0 * $micron)}]

proc clone_center {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# A gate and its copies take their test enable from the scan enable leaf of
# their own registers, so that no leaf reaches across the channel. The
# scan enable nets are kept from repair, so each is opened for the change.
proc set_local_enable {gate members} {
  set enable [[[[lindex $members 0 0] getInst] findITerm SE] getNet]
  set pin [$gate findITerm SE]
  set nets [list $enable]
  if {[$pin getNet] ne "NULL"} {
    lappend nets [$pin getNet]
  }
  set kept [lmap net $nets {$net isDoNotTouch}]
  foreach net $nets {
    $net setDoNotTouch 0
  }
  $pin disconnect
  $pin connect $enable
  foreach net $nets flag $kept {
    $net setDoNotTouch $flag
  }
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
set copied 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }

  # Registers by bin
  set bins [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend bins [list [expr {$x / $bin_x}] [expr {$y / $bin_y}]] [list $iterm $x $y]
  }
  if {[dict size $bins] < 2} {
    continue
  }

  # The gate keeps the first bin and moves to it. Every other bin gets a copy
  # on the same enable and clock.
  set master [$gate getMaster]
  set inputs {}
  foreach pin {CLK ENA} {
    lappend inputs $pin [[$gate findITerm $pin] getNet]
  }
  set index 0
  dict for {key members} $bins {
    lassign [clone_center [lmap member $members {lrange $member 1 2}]] x y
    if {$index == 0} {
      $gate setLocation $x $y
      set_local_enable $gate $members
      incr index
      continue
    }
    set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
    foreach {pin net} $inputs {
      [$copy findITerm $pin] connect $net
    }
    set_local_enable $copy $members
    set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
    incr index
  }
  incr copied
}
utl::info FLW 187 "Copied $copied clock gates $copies times, one copy for each bin of their registers."

global_connect
detailed_placement
