source [file join [file dirname [info script]] .. common cts_prepare.tcl]

# PARTITION CLOCK PINS
# The common step takes every block's clock pin off the tree. The partitions
# go back on, so that the tree builder balances them by the insertion delay in
# their timing views, and only the buffer SRAMs wait for cts_repair.tcl.
set block [ord::get_db_block]
set srams_only {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {[[$inst getMaster] getName] in {reduce_slice reduce_frontend}} {
    [$inst findITerm $pin_name] connect [$block findNet $net_name]
  } else {
    lappend srams_only $entry
  }
}
set ::sram_clock_pins $srams_only
utl::info FLW 163 "Left [llength $::sram_clock_pins] SRAM clock pins off the tree, partitions on it."

# CLOCK GATES
source [file join [file dirname [info script]] gate_clones.tcl]
