include = "signoff/vl_arbiter.limits.toml"
design = "designs/vl_arbiter.json"

[files]
synth = "build/vl_arbiter/synth/synth.v"
def = "build/vl_arbiter/final/vl_arbiter.def"
gds = "build/vl_arbiter/final/vl_arbiter.gds"

[[mode]]
name = "func"
sdc = ["constraints/vl_arbiter_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vl_arbiter_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floor plan, and the chains are stitched after global placement"
