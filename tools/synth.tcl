lassign $argv level out_dir rtl_dir sdc vts   ;# from the project root
if {$rtl_dir eq ""} {
  set rtl_dir rtl
}
# The functional SDC of the speed grade, the 1.0 GHz grade's by default
if {$sdc eq ""} {
  set sdc constraints/${level}_func.sdc
}
file mkdir $out_dir

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# MACROS BY LEVEL
set macros [dict create \
  reduce_slice {fakeram_256x64 fakeregfile_128x64} \
  reduce_frontend {fakeram7_256x34} \
  reduce_top {fakeram_256x64}]
set partitions {reduce_slice reduce_frontend}

# LIBRARIES
# Slow corner only. LVT comes first and sets the units, the macros' views come last.
if {$vts eq ""} {
  set vts {LVT RVT SLVT}
}
foreach vt $vts {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro [dict get $macros $level] {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
}
foreach macro [dict get $macros $level] {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 and the falling-edge, set and reset flops have no scan twin, so every
# register maps to DFFHQNx1 to x3, which the floorplan step swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DFFASR* DHL* DLL*}

# REGISTERS
# Registers keep their names, constant and equal ones included, and never store
# the complement, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$level eq "reduce_top"} {
  set_reset_inputs {core_rst_n ring_rst_n}
} else {
  set_reset_inputs {core_rst_n}
}

# SOURCES
set package $rtl_dir/reduce_pkg.sv
set sources [lsort [lsearch -all -inline -not -exact [glob $rtl_dir/*.sv] $package]]
if {$level eq "reduce_top"} {
  foreach partition $partitions {
    read_rtl -blackbox $partition
  }
}
read_rtl -top $level $package {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean arrival at the registers, not from the clock
# source, so synthesis must not charge the tree's depth to port paths.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
set_thread_count 4
synthesize -stages $out_dir/synth_stages
write_netlist $out_dir/synth.v

report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage > $out_dir/synth_cells.txt

# SUMMARY
set cell_count 0
set register_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
set by_vt [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {$master in [dict get $macros $level]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$master in $partitions} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(DFF|SDF)} $master]} {
    incr register_count
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
    dict incr by_vt $vt
  }
}

set report [open $out_dir/synth_report.txt w]
puts $report "level             $level"
puts $report "standard cells    $cell_count"
puts $report "registers         $register_count"
puts $report [format "cell area um2     %.1f" $cell_area]
puts $report "macros            $macro_count"
puts $report [format "macro area um2    %.1f" $macro_area]
puts $report [format "total area um2    %.1f" [expr {$cell_area + $macro_area}]]
dict for {vt count} $by_vt {
  puts $report [format "%-17s %d (%.1f%%)" "${vt}VT cells" $count [expr {$cell_count ? 100.0 * $count / $cell_count : 0.0}]]
}
close $report
