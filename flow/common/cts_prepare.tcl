# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at 19 ohm/um.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# Left on the clock net, the SRAMs would get a macro tree of their own,
# balanced apart from the registers. Their clock pins are taken off here and
# hung on the register tree by cts_repair.tcl.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL"} {
      lappend clock_nets [[$port getNet] getName]
    }
  }
}

set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in $clock_nets} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 160 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net for the tree."

# SRAM CLOCK GATES
# An SRAM's wrapper gates its clock to the access cycles. The tree builder
# would hang each gate on the tree as a register and put the SRAM one gate
# delay behind its registers, which costs hold buffers on every input pin.
# The gates come off the clock net here, and sram_gates.tcl hangs each one
# where its SRAM is clocked with the registers around it.
set ::sram_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set gated [[$inst findITerm GCLK] getNet]
  if {[$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getName] ni $clock_nets || $gated eq "NULL"} {
    continue
  }
  set loads 0
  set macro_loads 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr macro_loads
    }
  }
  if {$loads > 0 && $loads == $macro_loads} {
    lappend ::sram_gates [list [$inst getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
utl::info FLW 164 "Took [llength $::sram_gates] SRAM clock gates off the clock net for the tree."
