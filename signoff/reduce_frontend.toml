include = "signoff/reduce_frontend.limits.toml"
design = "designs/reduce_frontend.json"

[files]
synth = "build/flow/reduce_frontend/synth.v"
def = "build/flow/reduce_frontend/final.def"
gds = "build/flow/reduce_frontend/final.gds"

# Partition budgets: a quarter of the period inside, so three quarters outside.
# A scan chain ends on a lockup latch that opens on the falling edge, so the
# scan outputs get a quarter outside.
[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 25.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0.0, 75.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/reduce_frontend_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reduce_frontend_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

# The bench runs the whole engine, so the slices' and the encoder's SRAMs need their models too
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Scan flops replace the plain ones after the floorplan, and the chains are
# stitched in layout.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ingress0_header[23]", "ingress1_header[23]", "ingress2_header[23]", "ingress3_header[23]"]
reason = "header bit 23 is reserved, sent as 0 and ignored (doc/interface.rst)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends on a lockup latch, which holds the last bit for the next partition's first flop"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode only bypasses reset synchronizers, and the partitions hold none"
