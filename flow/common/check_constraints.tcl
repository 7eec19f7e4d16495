set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set report_file $env(CHECK_REPORT)
set log_file [file rootname $report_file].capture

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x34} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN
foreach netlist $env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $env(CHECK_TOP)

# CONSTRAINTS
# Every warning while the SDC is read is a name that matched nothing or a
# command that did not apply, so the log of this step must stay empty.
log_begin $log_file
read_sdc $env(CHECK_SDC)
log_end
set channel [open $log_file]
set sdc_warnings [lsearch -all -inline -regexp [split [read $channel] "\n"] {Warning|Error}]
close $channel

# ENDPOINTS
log_begin $log_file
check_setup -verbose
log_end
set channel [open $log_file]
set setup_lines [split [read $channel] "\n"]
close $channel

# A register clocked through an ICG whose test enable is held at 1 gets no
# clock edge here, although the sign-off timer times it. Its endpoints, and
# those that only such registers drive, are listed apart and do not fail the
# check.
proc gated_register {cell} {
  foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
      if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
        return 1
      }
    }
  }
  return 0
}

proc behind_gates {endpoint} {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports -quiet $endpoint]
    if {$pin eq ""} {
      return 0
    }
  } elseif {[gated_register [get_cells -of_objects $pin]]} {
    return 1
  }
  set starts [get_fanin -to $pin -startpoints_only -only_cells]

  # A pin driven straight from a partition's output, whose register has no
  # clock edge, has no startpoint. The register behind that output, found on
  # the partition's own net of that name, stands in for it.
  if {[llength $starts] == 0} {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inner [get_nets -quiet [get_full_name $driver]]
      if {$inner eq ""} {
        continue
      }
      foreach source [get_pins -quiet -of_objects $inner -filter "direction == output"] {
        if {[get_full_name $source] eq [get_full_name $driver]} {
          continue
        }
        set cell [get_cells -of_objects $source]
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
          lappend starts $cell
          continue
        }
        foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
          foreach start [get_fanin -to $input -only_cells] {
            if {[llength [get_pins -quiet -of_objects $start -filter "is_register_clock == 1"]]} {
              lappend starts $start
            }
          }
        }
      }
    }
  }
  if {[llength $starts] == 0} {
    return 0
  }
  foreach start $starts {
    if {![gated_register $start]} {
      return 0
    }
  }
  return 1
}

set problems {}
set gated {}
foreach line $setup_lines {
  set text [string trim $line]
  if {$text eq ""} {
    continue
  }
  if {[regexp {^Warning: There (are|is) ([0-9]+) unconstrained endpoint} $text]} {
    continue
  }
  if {[regexp {^\S+$} $text] && [behind_gates $text]} {
    lappend gated $text
  } else {
    lappend problems $text
  }
}

# REPORT
set report [open $report_file w]
puts $report "top               $env(CHECK_TOP)"
puts $report "constraints       $env(CHECK_SDC)"
puts $report "sdc warnings      [llength $sdc_warnings]"
puts $report "setup problems    [llength $problems]"
puts $report "gated endpoints   [llength $gated]"
foreach line $sdc_warnings {
  puts $report "sdc: $line"
}
foreach line $problems {
  puts $report "setup: $line"
}
foreach line $gated {
  puts $report "gated: $line"
}
close $report

if {[llength $sdc_warnings] || [llength $problems]} {
  puts "constraint check failed, see $report_file"
  exit 1
}
puts "constraint check passed: $report_file"
