include = "signoff/reduce_slice.limits.toml"
design = "designs/reduce_slice.json"

[files]
synth = "build/flow/reduce_slice/synth.v"
def = "build/flow/reduce_slice/final.def"
gds = "build/flow/reduce_slice/final.gds"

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
sdc = ["constraints/reduce_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reduce_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# The bench runs the whole engine, so the front end's and the encoder's SRAMs need their models too
[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

# Scan flops replace the plain ones after the floorplan, and the chains are
# stitched in layout.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is stitched after global placement"

[[allow]]
what = "unread_input"
names = ["beat_last"]
reason = "the slice counts the beats of an element from its first beat, so the last flag is not needed"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends on a lockup latch, which holds the last bit for the next partition's first flop"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode only bypasses reset synchronizers, and the partitions hold none"
