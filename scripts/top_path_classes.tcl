# LIBRARIES
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
set flow $env(CLASSES_FLOW)
foreach partition {reduce_frontend reduce_slice} {
  read_liberty $flow/$partition/views/${partition}_slow.lib
}

# DESIGN
set results $flow/reduce_top/results/asap7/reduce_top/base
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc $env(CLASSES_SDC)
set_propagated_clock [all_clocks]
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $results/6_final.spef
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# WORST SETUP SLACK BY CLASS
set report [open $env(CLASSES_REPORT) w]
proc worst {label args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts $::report [format "%-28s no path" $label]
    return
  }
  set path [lindex $paths 0]
  puts $::report [format "%-28s %8.1f ps  %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
worst "front end beats to slices" -through [get_pins -filter "direction == output" u_frontend/beat*] -to [get_pins u_slice*/beat*]
worst "slices to front end" -from [get_pins u_slice*/*] -to [get_pins u_frontend/*]
worst "slice drains to encoder" -through [get_pins -filter "direction == output" u_slice*/drain_*]
worst "scan lockup to scan_in" -from [get_pins u_slice*/*] -to [get_pins u_slice*/scan_in*]
worst "ingress inputs" -from [get_ports ingress*]
worst "ingress ready" -to [get_ports ingress*_ready]
worst "egress_ready" -from [get_ports egress_ready]
worst "egress outputs" -to [get_ports egress_*]
close $report
