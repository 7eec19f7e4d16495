# Worst slack on the paths through the saturation clamp (the adder lanes'
# A5 registers to the slab write registers), from a sign-off run's netlist,
# parasitics, one corner a session.
set run $env(ECO_SIGNOFF)
set corner $env(ECO_CORNER)
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_verilog $run/layout/final.v
link_design reduce_slice
read_spef $run/parasitics/$corner.spef
# The constraints as sign-off reads them, with its 5% derate
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc constraints/reduce_slice_func.sdc
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set from [get_pins -hierarchical {u_accumulate.g_lane*.u_add.round_*/CLK}]
set to [get_pins -hierarchical {u_accumulate.write_word*/D}]
set delay [dict get {SS max FF min} $corner]
report_checks -path_delay $delay -from $from -to $to -format end -group_path_count 1
report_checks -path_delay $delay -from $from -to $to -fields {fanout cap slew}
