include = ["signoff/reduce_top.limits.toml", "signoff/reduce_top.power.toml"]
design = "designs/reduce_top_sat.json"
patience = 2

# A copy of the base top's own layout and netlist, merged with the patched slice
[files]
synth = "build/flow/reduce_top/synth.v"
def = "build/flow/reduce_top_sat/final.def"
gds = "build/flow/reduce_top_sat/final.gds"

# The top's own layout is the base revision's DEF, which the frozen check
# refuses to compare with itself, so its start is the base revision's routed
# netlist.
[frozen]
start = "build/flow/reduce_top/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the saturating revision changes only the slice, so the top's own layout is the base revision's"

[[mode]]
name = "func"
sdc = ["constraints/reduce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reduce_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# The patched slice's pins and abstract are the base slice's
[[macro]]
name = "reduce_slice"
lef = "build/flow/reduce_slice/views/reduce_slice.lef"
gds = "build/flow/reduce_slice_sat/final.gds"
lib = { slow = "build/flow/reduce_slice_sat/views/reduce_slice_slow.lib", fast = "build/flow/reduce_slice_sat/views/reduce_slice_fast.lib", typical = "build/flow/reduce_slice_sat/views/reduce_slice_typical.lib" }
report = "build/signoff/reduce_slice_sat/report.json"

[[macro]]
name = "reduce_frontend"
lef = "build/flow/reduce_frontend/views/reduce_frontend.lef"
gds = "build/flow/reduce_frontend/final.gds"
lib = { slow = "build/flow/reduce_frontend/views/reduce_frontend_slow.lib", fast = "build/flow/reduce_frontend/views/reduce_frontend_fast.lib", typical = "build/flow/reduce_frontend/views/reduce_frontend_typical.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends on a lockup latch, which holds the last bit for the next partition's first flop"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_slice*/scan_in*" = 0, "u_frontend/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is stitched after global placement, and the top's chains run into the partitions' scan inputs, which the stitching rewires; a partition reads its scan inputs only while scan_en is high, as its own equivalence check shows"

[[allow]]
what = "constant_output"
names = ["egress_header[17]", "egress_header[18]", "egress_header[19]", "egress_header[20]", "egress_header[23]"]
reason = "the expected field (bits 20:17) is 0 on egress and bit 23 is reserved and sent as 0"

# RING BRIDGE AND RESETS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.request", "u_ring_core_access.acknowledge"]
reason = "the request and acknowledge levels of the bridge's handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.frame"]
to = ["u_ring_core_access.regs_out_address", "u_ring_core_access.regs_out_data", "u_ring_core_access.regs_out_write"]
reason = "the ring frame is held while its request is raised and is loaded on the core side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core_access.result_data", "u_ring_core_access.result_done"]
to = ["u_ring_bridge.frame"]
reason = "the result is held until it is acknowledged and is taken into the frame only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.stage1"]
reason = "the ring reset pin enters only its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["top_reset_n"]
reason = "the core reset is carried into ring_clk through the bridge's own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.stage1"]
reason = "the core reset pin enters its reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["top_reset_n", "u_frontend.core_rst_n", "u_slice*.core_rst_n"]
modes = ["func"]
reason = "these see the pin only through the synchronizer's scan_mode bypass, which is off in functional mode (scan_mode is tied low)"
