# CLOCKS
set core_period 1000
set ring_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# MODE
# Functional mode keeps the scan muxes and the clock gate test enables closed, and the resets pass through their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The encoder buffer SRAMs have a typical view only, so they take twice the cell derate.
set typical_only [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports -filter "direction == output" egress_*]

# RING BRIDGE CROSSINGS
# The bridge moves held words between ring_clk and core_clk under a request and
# acknowledge that pass two-flop synchronizers. Each crossing is bounded to one
# functional core_clk period, so a held word has settled before its synchronized
# request is seen. Hold does not apply between the unrelated clocks.
set crossing_bound $core_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ingress ports on the west edge
set ingress_inputs [get_ports -filter "direction == input" ingress*]
set_input_delay {*}$core_outside -max 450 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 450 [get_ports ingress*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ingress*_ready]

# egress port on the east edge, timed to the far neighbour
set egress_outputs [get_ports -filter "direction == output" egress_*]
set_output_delay {*}$core_outside -max 500 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
set_input_delay {*}$core_outside -max 500 [get_ports egress_ready]
set_input_delay {*}$core_outside -min 0 [get_ports egress_ready]

# register ring on the south edge
set_input_delay {*}$ring_outside -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan chains 0 to 7 on core_clk and chain 8 on ring_clk, each with 30% of its period outside
set core_scan_budget [expr {0.30 * $core_period}]
set ring_scan_budget [expr {0.30 * $ring_period}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]

# RESETS
# Both reset pins are asserted asynchronously and enter two-flop synchronizers
# of their own clock. The input delay of 0 only gives the paths a start. The
# bound keeps the wire from the pin to the first stage within one functional
# core_clk period, and hold does not apply to an asynchronous input.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
