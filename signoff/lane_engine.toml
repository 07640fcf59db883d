include = "signoff/lane_engine.limits.toml"
design = "designs/lane_engine.json"

[files]
synth = "build/lane_engine/synth/synth.v"
def = "build/lane_engine/final/lane_engine.def"
gds = "build/lane_engine/final/lane_engine.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floor plan, and the chains are stitched after global placement"
