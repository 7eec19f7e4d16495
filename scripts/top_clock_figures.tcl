# LIBRARIES
# Slow corner only, with the partitions' slow models.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
foreach partition {reduce_frontend reduce_slice} {
  read_liberty $env(FIGURES_PARTITIONS)/$partition/views/${partition}_slow.lib
}

# REPORT
set report_lines {}
proc report {line} {
  global report_lines
  puts $line
  lappend report_lines $line
}
proc finish {status} {
  global report_lines
  set file [open $::env(FIGURES_REPORT) w]
  puts $file [join $report_lines \n]
  close $file
  exit $status
}

# DESIGN
read_db $env(FIGURES_ODB)
set block [ord::get_db_block]
if {[$block getName] ne "reduce_top"} {
  report "FAIL  $env(FIGURES_ODB) holds [$block getName], not reduce_top"
  finish 1
}
set ::clock_tree_built 1
read_sdc $env(FIGURES_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# A routed stage is read with its SPEF. Before routing the wires are
# estimated from the placement, with the clock nets priced on M5 as the tree
# was built.
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists env(FIGURES_SPEF)] && $env(FIGURES_SPEF) ne ""} {
  read_spef $env(FIGURES_SPEF)
  set parasitics "SPEF"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# HOLD BUFFERS
# Hold repair names its buffers hold followed by a number.
set hold_buffers 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
    dict incr hold_masters [[$inst getMaster] getName]
  }
}
report "hold buffers $hold_buffers"
foreach master [lsort [dict keys $hold_masters]] {
  report [format "  %-24s %6d" $master [dict get $hold_masters $master]]
}

# CLOCK ARRIVAL
# Late arrival of the rising edge at the clock pin of every register of the
# top, flops and lockup latches, by clock. Partitions and SRAMs are left out,
# so only the top's own tree is judged.
set db [ord::get_db]
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set master [$db findMaster [get_property [$pin instance] ref_name]]
  if {$master eq "NULL" || [$master isBlock] || ![$master isSequential]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  dict lappend arrivals [get_name [lindex $clocks 0]] \
    [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_full_name $pin]]
}
if {![dict exists $arrivals core_clk]} {
  report "FAIL  no register of the top is clocked by core_clk"
  finish 1
}

set spreads [dict create]
foreach clock [lsort [dict keys $arrivals]] {
  set rows [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [lindex $rows 0] first_late first_early first_pin
  lassign [lindex $rows end] last_late last_early last_pin
  set earliest [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  set spread [expr {$last_late - $first_late}]
  dict set spreads $clock $spread
  report [format "clock %s registers %d latency %.1f to %.1f ps spread %.1f ps (%s, SS)" \
    $clock [llength $rows] $first_late $last_late $spread $parasitics]
  report [format "  earliest %s" $first_pin]
  report [format "  latest   %s" $last_pin]
  report [format "  early arrival from %.1f ps, so %.1f ps from early to late with derates" \
    $earliest [expr {$last_late - $earliest}]]
}

# SCAN ENABLE TREE
# Worst slew over every pin that scan_en reaches through its buffers and
# inverters. The mode holds scan_en by case analysis, which is lifted here,
# so that the slews are those of the enable switching as a chain starts to
# shift.
unset_case_analysis [get_ports scan_en]
set enable_nets [list [[$block findBTerm scan_en] getNet]]
set enable_buffers 0
set enable_pins 0
set enable_slew 0.0
set enable_pin ""
while {[llength $enable_nets]} {
  set net [lindex $enable_nets 0]
  set enable_nets [lrange $enable_nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    incr enable_pins
    if {$slew > $enable_slew} {
      set enable_slew $slew
      set enable_pin $name
    }
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      incr enable_buffers
      lappend enable_nets [[$inst findITerm Y] getNet]
    }
  }
}
report [format "scan_en tree %d buffers, %d pins, worst slew %.1f ps (%s, SS)" \
  $enable_buffers $enable_pins $enable_slew $parasitics]
report "  at $enable_pin"

# BOUNDS
set failed 0
if {[info exists env(FIGURES_MAX_HOLD_BUFFERS)] && $env(FIGURES_MAX_HOLD_BUFFERS) ne ""} {
  if {$hold_buffers > $env(FIGURES_MAX_HOLD_BUFFERS)} {
    report "FAIL  $hold_buffers hold buffers, more than $env(FIGURES_MAX_HOLD_BUFFERS)"
    set failed 1
  } else {
    report "PASS  $hold_buffers hold buffers, at most $env(FIGURES_MAX_HOLD_BUFFERS)"
  }
}
if {[info exists env(FIGURES_MAX_SPREAD_PS)] && $env(FIGURES_MAX_SPREAD_PS) ne ""} {
  set spread [dict get $spreads core_clk]
  if {$spread >= $env(FIGURES_MAX_SPREAD_PS)} {
    report [format "FAIL  core_clk spread %.1f ps, not under %s ps" $spread $env(FIGURES_MAX_SPREAD_PS)]
    set failed 1
  } else {
    report [format "PASS  core_clk spread %.1f ps, under %s ps" $spread $env(FIGURES_MAX_SPREAD_PS)]
  }
}
if {[info exists env(FIGURES_MAX_SCAN_EN_SLEW_PS)] && $env(FIGURES_MAX_SCAN_EN_SLEW_PS) ne ""} {
  if {$enable_slew > $env(FIGURES_MAX_SCAN_EN_SLEW_PS)} {
    report [format "FAIL  scan_en slew %.1f ps, more than %s ps" $enable_slew $env(FIGURES_MAX_SCAN_EN_SLEW_PS)]
    set failed 1
  } else {
    report [format "PASS  scan_en slew %.1f ps, at most %s ps" $enable_slew $env(FIGURES_MAX_SCAN_EN_SLEW_PS)]
  }
}
finish $failed
