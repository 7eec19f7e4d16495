`verilator_config
// The package serves every partition, and the testbench indexes with plain integers
lint_off -rule UNUSEDPARAM -file "*rtl/reduce_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*tests/unit/slice_dispatch_tb.sv"
