# CLOCK
set period 1000
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Functional mode keeps the scan muxes and the clock gate test enables closed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the cell derate.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The top owns half the period between partitions, each partition a quarter.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.75 * $period}]

proc budget_inputs {ports} {
  upvar outside outside budget budget
  set_input_delay {*}$outside -max $budget $ports
  set_input_delay {*}$outside -min 0 $ports
}

proc budget_outputs {ports} {
  upvar outside outside budget budget
  set_output_delay {*}$outside -max $budget $ports
  set_output_delay {*}$outside -min 0 $ports
}

# reset, already synchronized at the top
budget_inputs [get_ports core_rst_n]

# beats from the front end
# Each slice is clocked through a delay chain at its clock pin, so its
# registers run after the front end's, and the short routes to the two west
# slices missed hold at the top by up to 15 ps, which took three buffers a
# bit there. The slice takes that margin on its own side.
budget_inputs [get_ports -filter "direction == input" beat_*]
set_input_delay {*}$outside -min -15 [get_ports -filter "direction == input" beat_*]
budget_outputs [get_ports beat_credit]
budget_outputs [get_ports release_*]

# drain to the encoder
budget_outputs [get_ports -filter "direction == output" drain_*]
budget_inputs [get_ports drain_credit]

# register chain
budget_inputs [get_ports regs_in_*]
budget_outputs [get_ports regs_out_*]

# scan chains
# Each chain ends on a lockup latch that opens on the falling edge, so its
# output gets a quarter of the period outside instead of three quarters.
budget_inputs [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.25 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
