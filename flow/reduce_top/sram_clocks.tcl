set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SRAM CLOCK BUFFERS
# As in the common repair step, each encoder buffer SRAM is clocked by a copy
# of the leaf driver of its nearest ungated register, fed from the same net.
# A copy of a small leaf driver took twice its delay on the SRAM's clock pin,
# so the SRAM was clocked after the registers that feed it, and its 50 ps of
# hold took several buffers an input. Here the buffer is sized to the pin
# and fed from a strong net.
set sizes {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

proc sram_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc sram_ungated {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [sram_driver $net]
    if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      return 0
    }
    set net $next
  }
}

# Ungated register leaves
set leaves {}
set checked [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {![dict exists $checked [$net getName]]} {
    dict set checked [$net getName] [sram_ungated $net]
  }
  set driver [sram_driver $net]
  if {$driver ne "NULL" && [dict get $checked [$net getName]]} {
    lassign [$clock_pin getAvgXY] found x y
    lappend leaves [list $x $y $driver $inst]
  }
}

set srams [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend srams $inst_name $pin_name
}

estimate_parasitics -placement
set index 0
dict for {inst_name pin_names} $srams {
  set sram [$block findInst $inst_name]
  lassign [[$sram findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y driver register
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $driver $register]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 190 "No ungated register leaf for $inst_name."
  }
  lassign $best driver register
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }

  # The leaf's input net can be driven by a small buffer, which two SRAM
  # buffers slowed by 40 ps in one run, with the registers of its leaf. The
  # feed moves up the tree to the first net driven by a buffer of size eight
  # or more.
  while {1} {
    set feeder [sram_driver $parent]
    if {$feeder eq "NULL" || [regexp {^BUFx(8|[1-9][0-9])} [[$feeder getMaster] getName]]} {
      break
    }
    set next NULL
    foreach iterm [$feeder getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set parent $next
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sizes 0]] sram_clock_$index]
  set net [odb::dbNet_create $block sram_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$sram findITerm $pin_name] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED

  # Size
  # The smallest size that clocks the SRAM no later than its register, or
  # else the largest.
  set chosen [lindex $sizes end]
  foreach size $sizes {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set sram_arrival [get_property [get_pins "[string map {\\ {}} $inst_name]/[lindex $pin_names 0]"] arrival_max_rise]
    set register_arrival [get_property [get_pins "[string map {\\ {}} [$register getName]]/CLK"] arrival_max_rise]
    if {$sram_arrival <= $register_arrival} {
      set chosen $size
      break
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $chosen]
  utl::info FLW 191 "$inst_name clocked by $chosen from [$parent getName], [format %.1f [expr {double($best_distance) / $micron}]] um from its register leaf."
  incr index
}
set ::sram_clock_pins {}
