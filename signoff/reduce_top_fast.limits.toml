kind = "block"
kit = "asap7"
cells = 20000                  # twice the top's own estimate of 10,000

[limits]
ir_drop_pct = 2.5              # the top's share of 3% per rail; each partition has 0.5%

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 4.0  # encoder buffer SRAMs

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909              # the 1.1 GHz speed grade
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ingress*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]        # ready
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "egress*"
modes = ["func"]
input_ns = [0.0, 0.5]          # ready from the far neighbor
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 20

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"                     # scan ports, and every port in shift mode
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_dense_elements_per_cycle"
min = 15.0                     # sixteen elements a cycle at four lanes, less ramp and arbitration

[[goal]]
figure = "die_area_um2"
max = 77700.0                  # the 1.0 GHz grade's outline, so the faster grade is a drop-in

[[goal]]
figure = "power_mw"
max = 278.0                    # the engine's budget on the sustained dense workload, the same at either grade
