set block [ord::get_db_block]

# REGISTER LEAVES
# Clock pins of registers that no clock gate drives, each with the driver of
# its leaf net.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc ungated {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [driver_of $net]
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

set leaves {}
set checked {}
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
    dict set checked [$net getName] [ungated $net]
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [dict get $checked [$net getName]]} {
    lassign [$clock_pin getAvgXY] found x y
    lappend leaves [list $x $y $driver]
  }
}

# SRAM CLOCK BUFFERS
# Each SRAM gets a copy of the leaf driver of the nearest ungated register,
# fed from the same net, so that it is clocked as late as its registers
# without loading their leaf with 25 fF a pin.
set srams [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend srams $inst_name $pin_name
}

set index 0
dict for {inst_name pin_names} $srams {
  set sram [$block findInst $inst_name]
  lassign [[$sram findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y driver
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 161 "No ungated register leaf for $inst_name."
  }

  set master [$best getMaster]
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }

  set buffer [odb::dbInst_create $block $master sram_clock_$index]
  set net [odb::dbNet_create $block sram_clock_net_$index]
  $net setSigType CLOCK
  foreach mterm [$master getMTerms] {
    switch [$mterm getIoType] {
      INPUT { [$buffer findITerm [$mterm getName]] connect $parent }
      OUTPUT { [$buffer findITerm [$mterm getName]] connect $net }
    }
  }
  foreach pin_name $pin_names {
    [$sram findITerm $pin_name] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 162 "$inst_name clocked by [$master getName] from [$parent getName], [format %.1f [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]] um from its register leaf."
  incr index
}
global_connect
detailed_placement

# SCAN ORDER
# The top orders its own tails in scan_order.tcl.
if {$::env(DESIGN_NAME) ne "reduce_top"} {
  source [file join [file dirname [info script]] scan_tree_order.tcl]
}

# SRAM CLOCK GATES
source [file join [file dirname [info script]] sram_gates.tcl]

# CONSTRAINTS
# The port budgets count from the mean arrival at the registers, which the
# SDC finds only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts repaired"
