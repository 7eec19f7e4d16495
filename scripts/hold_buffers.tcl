# LIBRARIES
# Fast corner only, where hold is tightest.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
  }
}
foreach lib [expr {[info exists env(HOLD_LIBS)] ? $env(HOLD_LIBS) : ""}] {
  read_liberty $lib
}

# DESIGN
if {[catch {read_db $env(HOLD_ODB)} message] || [ord::get_db_block] eq "NULL"} {
  puts "FAIL  cannot read $env(HOLD_ODB): $message"
  exit 1
}
set block [ord::get_db_block]

# HOLD BUFFERS
# Hold repair names its buffers hold followed by a number.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
if {![llength $hold_buffers]} {
  puts "FAIL  $env(HOLD_ODB) holds no hold buffers"
  exit 1
}

# CONSTRAINTS
# The SDC that the flow writes names the slow library in its driving cells.
# That library is not loaded here, so the name is dropped and the same cell
# is found in the fast one.
set file [open $env(HOLD_SDC)]
set text [read $file]
close $file
regsub -all -- {-library \S+ } $text {} text
set sdc_file [file tempfile sdc_name .sdc]
puts $sdc_file $text
close $sdc_file
set status [catch {read_sdc $sdc_name} message]
file delete $sdc_name
if {$status} {
  puts "FAIL  cannot read $env(HOLD_SDC): $message"
  exit 1
}
set_propagated_clock [all_clocks]

# PARASITICS
# Without a SPEF the wires are estimated from the placement, with the clock
# nets on M5 as the tree was built.
if {[info exists env(HOLD_SPEF)] && $env(HOLD_SPEF) ne ""} {
  read_spef $env(HOLD_SPEF)
} else {
  source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# LOADS BEHIND BUFFERS
# Every input pin or output port that a net reaches through buffers, hold
# buffers or others.
proc buffered_loads {net} {
  global net_loads
  set name [get_full_name $net]
  if {[dict exists $net_loads $name]} {
    return [dict get $net_loads $name]
  }
  dict set net_loads $name {}
  set loads {}
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      lappend loads $port
    }
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock] && [get_property $cell is_buffer]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set next [get_nets -quiet -of_objects $output]
        if {$next ne ""} {
          lappend loads {*}[buffered_loads $next]
        }
      }
    } else {
      lappend loads $pin
    }
  }
  set loads [lsort -unique $loads]
  dict set net_loads $name $loads
  return $loads
}

# ENDPOINT CLASSES
# A load that is not a timing endpoint stands for the endpoint of the worst
# hold path through it. A register whose worst hold path starts at an input
# port is counted with the ports, because the port budget sets that path.
set flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set flops [get_full_name $cell] 1
}
set latches [dict create]
foreach cell [all_registers -level_sensitive -cells] {
  dict set latches [get_full_name $cell] 1
}

proc worst_hold_path {args} {
  return [lindex [find_timing_paths -path_delay min -group_path_count 1 {*}$args] 0]
}

proc classify {load} {
  global flops latches
  set name [get_full_name $load]
  set path [worst_hold_path -to $load]
  if {$path ne "" && [get_full_name [get_property $path endpoint]] ne $name} {
    set path ""
  }
  set slack ""
  set start "-"
  if {$path ne ""} {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
  }
  if {[sta::object_type $load] eq "Port" || [$load is_top_level_port]} {
    return [list "register to output port" $name $slack $start]
  }
  if {$path eq ""} {
    set through [worst_hold_path -through $load]
    if {$through eq ""} {
      return [list other $name "" "-"]
    }
    return [classify [get_property $through endpoint]]
  }

  set cell [get_cells -of_objects $load]
  set cell_name [get_full_name $cell]
  if {[get_property $cell is_memory]} {
    return [list "macro input" $name $slack $start]
  }
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return [list "partition input" $name $slack $start]
  }
  if {[dict exists $latches $cell_name]} {
    return [list "lockup latch" $name $slack $start]
  }
  set port [get_property $load lib_pin_name]
  if {[dict exists $flops $cell_name] && $port in {D SI}} {
    if {[[get_property $path startpoint] is_top_level_port]} {
      return [list "input port to register" $name $slack $start]
    }
    return [list [expr {$port eq "SI" ? "scan input" : "register data"}] $name $slack $start]
  }
  return [list other $name $slack $start]
}

# BUFFERS BY CLASS
# A buffer whose loads fall in several classes counts once, in the class of
# its load with the least hold slack.
set net_loads [dict create]
set endpoint_classes [dict create]
set classes_of_load [dict create]
set buffer_counts [dict create]
set endpoint_buffers [dict create]
set mixed 0
foreach buffer $hold_buffers {
  set found {}
  foreach output [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    foreach load [buffered_loads $net] {
      if {![dict exists $classes_of_load $load]} {
        dict set classes_of_load $load [classify $load]
      }
      lappend found [dict get $classes_of_load $load]
    }
  }
  if {![llength $found]} {
    set found [list [list other [$buffer getName] "" "-"]]
  }
  foreach entry $found {
    lassign $entry class endpoint slack start
    dict set endpoint_classes $endpoint [list $class $slack $start]
  }
  if {[llength [lsort -unique [lmap entry $found {lindex $entry 0}]]] > 1} {
    incr mixed
  }
  set worst [lindex [lsort -real -index 2 [lmap entry $found {
    lreplace $entry 2 2 [expr {[lindex $entry 2] eq "" ? 1e9 : [lindex $entry 2]}]
  }]] 0]
  dict incr buffer_counts [lindex $worst 0]
  dict incr endpoint_buffers [lindex $worst 1]
}

# TABLE
set order {"scan input" "register data" "macro input" "input port to register"
  "register to output port" "lockup latch" "partition input" other}
set endpoint_counts [dict create]
dict for {endpoint entry} $endpoint_classes {
  dict incr endpoint_counts [lindex $entry 0]
}
set lines [list [format "%-26s %10s %8s" class endpoints buffers]]
set total_endpoints 0
set total_buffers 0
foreach class $order {
  set endpoints [expr {[dict exists $endpoint_counts $class] ? [dict get $endpoint_counts $class] : 0}]
  set buffers [expr {[dict exists $buffer_counts $class] ? [dict get $buffer_counts $class] : 0}]
  lappend lines [format "%-26s %10d %8d" $class $endpoints $buffers]
  incr total_endpoints $endpoints
  incr total_buffers $buffers
}
lappend lines [format "%-26s %10d %8d" total $total_endpoints $total_buffers]
lappend lines "[$block getName]: $total_buffers hold buffers, $mixed of them with loads in more than one class"
puts [join $lines \n]
if {[info exists env(HOLD_REPORT)] && $env(HOLD_REPORT) ne ""} {
  set file [open $env(HOLD_REPORT) w]
  puts $file [join $lines \n]
  close $file
}

# BOUND
if {[info exists env(HOLD_MAX_BUFFERS)] && $env(HOLD_MAX_BUFFERS) ne ""} {
  if {$total_buffers > $env(HOLD_MAX_BUFFERS)} {
    puts "FAIL  [$block getName]: $total_buffers hold buffers, over $env(HOLD_MAX_BUFFERS)"
    exit 1
  }
  puts "PASS  [$block getName]: $total_buffers hold buffers, at most $env(HOLD_MAX_BUFFERS)"
}

# ENDPOINTS
# One line an endpoint: class, hold slack, buffers counted to it, endpoint
# and the startpoint of its worst hold path.
if {[info exists env(HOLD_ENDPOINTS)] && $env(HOLD_ENDPOINTS) ne ""} {
  set file [open $env(HOLD_ENDPOINTS) w]
  dict for {endpoint entry} $endpoint_classes {
    lassign $entry class slack start
    set buffers [expr {[dict exists $endpoint_buffers $endpoint] ? [dict get $endpoint_buffers $endpoint] : 0}]
    puts $file [format "%-24s %8s %3d %s %s" [string map {" " _} $class] \
      [expr {$slack eq "" ? "-" : [format %.2f $slack]}] $buffers $endpoint $start]
  }
  close $file
}
