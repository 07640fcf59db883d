include = "signoff/lane_engine.limits.toml"
design = "designs/lane_engine.json"

[files]
synth = "build/lane_engine/synth/synth.v"
def = "build/lane_engine/final/lane_engine.def"
gds = "build/lane_engine/final/lane_engine.gds"

# PORT BUDGETS
# Every partition port is registered on both sides of an 8 um channel: 400 ps for the sender, 100 ps for
# the channel and 641 ps for the receiver, out of the 1,141 ps left after setup uncertainty.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.741]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/lane_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Macros of the rest of the design, for the top testbench that tests this partition in place
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floor plan, and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_0", "scan_lockup_1"]
reason = "lockup latches at the ends of the two scan chains, where each chain leaves the partition for the top's clock tree"

# HOLD BENCH
# The engine alone at its pins, with a new QP enqueued around a held return, also one whose repeated offer
# waits 40 cycles for its grant, and around the grant that ends a visit
[[extra_bench]]
top = "le_hold_tb"
files = ["tests/lanes/le_hold_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+delay=3", "+delay=3 +repeat_delay=40", "+delay=5 +returned=20"]
