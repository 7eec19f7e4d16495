kind = "block"
kit = "asap7"
cells = 38000                  # twice the estimate of 19,000

[limits]
ir_drop_pct = 0.5              # the partition's share of 3% per rail; the top has 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x34 = 3.0     # directory SRAMs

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
name = "*"
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 8650.0                   # the 1.0 GHz grade's outline, so the faster grade is a drop-in
