set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# SRAM CLOCK GATES
# Each SRAM gate goes next to its SRAM's clock pin and is fed from the tree
# above the leaf of the nearest ungated register. The gate takes the place of
# a leaf buffer, so the feed starts at that leaf's input net. Sizes and feeds
# are tried from the smallest gate and the lowest net up, and the first that
# clocks the SRAM an advance ahead of that register at the slow corner is kept,
# else the first that clocks it no later. The SRAMs' hold time is a flat
# 50 ps at every corner, so an SRAM clocked with its registers needed a hold
# buffer or two on most input pins (377 in the slice, 249 at the top, with
# no advance). The advance comes out of the gate's enable path, which had over
# 100 ps to spare at every level, and adds to the SRAM's read paths.
set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set feed_levels 3
set advance 20.0

proc gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc gate_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc gate_ungated {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [gate_driver $net]
    if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [gate_input_net $driver]
    if {$net eq "NULL"} {
      return 0
    }
  }
}

# Ungated register leaves
set gate_leaves {}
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
    dict set checked [$net getName] [gate_ungated $net]
  }
  set driver [gate_driver $net]
  if {$driver ne "NULL" && [dict get $checked [$net getName]]} {
    lassign [$clock_pin getAvgXY] found x y
    lappend gate_leaves [list $x $y $driver $inst]
  }
}

set_propagated_clock [all_clocks]
foreach entry $::sram_gates {
  lassign $entry gate_name clock_net
  set gate [$block findInst $gate_name]
  set sram_pin ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set sram_pin $iterm
      break
    }
  }
  lassign [$sram_pin getAvgXY] found pin_x pin_y

  set best ""
  set best_distance 0
  foreach leaf $gate_leaves {
    lassign $leaf x y driver register
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $driver $register]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 165 "No ungated register leaf for $gate_name."
  }
  lassign $best driver register

  # Feeds from the leaf's input net up the tree
  set feeds {}
  set net [gate_input_net $driver]
  while {$net ne "NULL" && [llength $feeds] < $feed_levels} {
    lappend feeds $net
    set feeder [gate_driver $net]
    if {$feeder eq "NULL"} {
      break
    }
    set net [gate_input_net $feeder]
  }

  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  set sram_pin_name "[string map {\\ {}} [[$sram_pin getInst] getName]]/[[$sram_pin getMTerm] getName]"
  set register_pin_name "[string map {\\ {}} [$register getName]]/CLK"
  set chosen ""
  foreach wanted [list $advance 0.0] {
    foreach feed $feeds {
      [$gate findITerm CLK] connect $feed
      foreach size $gate_sizes {
        $gate swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
        set sram_arrival [get_property [get_pins $sram_pin_name] arrival_max_rise]
        set register_arrival [get_property [get_pins $register_pin_name] arrival_max_rise]
        if {$sram_arrival <= $register_arrival - $wanted} {
          set chosen [list $feed $size $sram_arrival $register_arrival]
          break
        }
      }
      if {$chosen ne ""} {
        break
      }
      [$gate findITerm CLK] disconnect
    }
    if {$chosen ne ""} {
      break
    }
  }

  # With no feed early enough, the highest feed and the largest gate stand.
  if {$chosen eq ""} {
    set feed [lindex $feeds end]
    set size [lindex $gate_sizes end]
    [$gate findITerm CLK] connect $feed
    $gate swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set chosen [list $feed $size [get_property [get_pins $sram_pin_name] arrival_max_rise] \
                  [get_property [get_pins $register_pin_name] arrival_max_rise]]
  }
  lassign $chosen feed size sram_arrival register_arrival
  utl::info FLW 166 [format "%s: %s from %s, SRAM clocked at %.1f ps against %.1f ps at its register, %.1f um away." \
    $gate_name $size [$feed getName] $sram_arrival $register_arrival [expr {double($best_distance) / $micron}]]
}
set ::sram_gates {}
global_connect
detailed_placement
