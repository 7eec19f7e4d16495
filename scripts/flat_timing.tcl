set flow_dir $env(FLAT_FLOW)
set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set report_file $env(FLAT_REPORT)

# INPUTS
# Every level's final netlist and SPEF. A missing file stops the session, so
# that no level is timed on its estimate or left out.
set levels {reduce_top reduce_slice reduce_frontend}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach level $levels {
  foreach file [list $flow_dir/$level/final.v $flow_dir/$level/results/asap7/$level/base/6_final.spef] {
    if {![file readable $file]} {
      puts stderr "flat timing: cannot read $file"
      exit 1
    }
  }
}

# LIBRARIES
# One corner a session, so that no arc takes another corner's delays. The
# SRAM views are typical only.
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flavour [dict get {slow SS fast FF} $corner]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${flavour}_nldm_*.lib*]] 0]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34} {
  read_lef $platform/lef/$macro.lef
  read_liberty $lib_dir/$macro.lib
}

# DESIGN
foreach level {reduce_slice reduce_frontend reduce_top} {
  read_verilog $flow_dir/$level/final.v
}
link_design -hier reduce_top

# PARASITICS
# Read ahead of the constraints, so that the port budgets count from
# arrivals on the extracted clock wires.
read_spef $flow_dir/reduce_top/results/asap7/reduce_top/base/6_final.spef
read_spef -path u_frontend $flow_dir/reduce_frontend/results/asap7/reduce_frontend/base/6_final.spef
foreach slice $slices {
  read_spef -path $slice $flow_dir/reduce_slice/results/asap7/reduce_slice/base/6_final.spef
}

# CONSTRAINTS
# The top's own SDC, with the clocks propagated through the partitions'
# trees. The SRAMs inside the partitions have typical views too, so they take
# the doubled derate that their own SDCs give them.
# The SDC's port budgets count from the register nearest the mean clock
# arrival (at_mean_arrival). The top's sign-off reads the partitions as
# timing views, so there that mean is over the top's own registers. Linked
# flat, it would take in every partition's registers too, which the tree
# clocks about 30 ps later, and every port budget would move by that much.
# The SDC is therefore read from a copy in which each budget counts from the
# top-level register nearest the mean arrival of the top's own registers.
proc top_reference {clock} {
  set_propagated_clock [get_clocks $clock]
  set pins {}
  set total 0.0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {[string first / $name] == [string last / $name] && $arrival ne ""} {
      lappend pins [list $pin $arrival]
      set total [expr {$total + $arrival}]
    }
  }
  if {![llength $pins]} {
    error "no top-level register on $clock"
  }
  set mean [expr {$total / [llength $pins]}]
  set best ""
  foreach item $pins {
    lassign $item pin arrival
    set gap [expr {abs($arrival - $mean)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $pin
      set best_gap $gap
    }
  }
  lappend ::port_references [format "%s %s %.1f" $clock [get_full_name $best] [get_property $best arrival_max_rise]]
  return [list -clock $clock -reference_pin $best]
}

set ::clock_tree_built 1
set ::port_references {}
# The mode's SDC of the speed grade, by default the 1.0 GHz grade's
set sdc_path constraints/reduce_top_${mode}.sdc
if {[info exists env(FLAT_SDC)] && $env(FLAT_SDC) ne ""} {
  set sdc_path $env(FLAT_SDC)
}
set file [open $sdc_path]
set text [read $file]
close $file
if {![regsub -all {\[at_mean_arrival ([a-z_]+)\]} $text {[top_reference \1]} text]} {
  puts stderr "flat timing: no at_mean_arrival in $sdc_path"
  exit 1
}
set sdc_file [file tempfile sdc_name .sdc]
puts $sdc_file $text
close $sdc_file
set status [catch {read_sdc $sdc_name} message]
file delete $sdc_name
if {$status} {
  puts stderr "flat timing: cannot read $sdc_path: $message"
  exit 1
}
set_propagated_clock [all_clocks]
set partition_srams [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $partition_srams
set_timing_derate -late 1.10 -cell_delay $partition_srams

# REPORT
# The paths between registers are listed apart from the port paths, and both
# means are given with the register that each port budget counts from.
proc worst_of {kind from to} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -from $from -to $to -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  expr {$count ? $total / $count : 0.0}
}

set core_registers [all_registers -clock core_clk -edge_triggered -clock_pins]
set top_registers {}
foreach pin $core_registers {
  if {[string first / [get_full_name $pin]] == [string last / [get_full_name $pin]]} {
    lappend top_registers $pin
  }
}

set registers [all_registers]
set out [open $report_file w]
puts $out [format "mode %s corner %s" $mode $corner]
puts $out [format "setup ws ps                %8.1f" [worst_slack -max]]
puts $out [format "setup tns ps               %8.1f" [total_negative_slack -max]]
puts $out [format "hold ws ps                 %8.1f" [worst_slack -min]]
puts $out [format "hold tns ps                %8.1f" [total_negative_slack -min]]
puts $out [format "setup ws registers ps      %8.1f" [worst_of max $registers $registers]]
puts $out [format "hold ws registers ps       %8.1f" [worst_of min $registers $registers]]
puts $out [format "core_clk mean all ps       %8.1f" [mean_arrival $core_registers]]
puts $out [format "core_clk mean top ps       %8.1f" [mean_arrival $top_registers]]
foreach reference $::port_references {
  puts $out "port reference $reference"
}
close $out

report_parasitic_annotation -report_unannotated > $report_file.annotation
report_checks -path_delay max -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -from $registers -to $registers -group_path_count 10 -format end >> $report_file
report_checks -path_delay min -from $registers -to $registers -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay max -from $registers -to $registers -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay min -from $registers -to $registers -fields {slew cap fanout} -digits 1 >> $report_file
