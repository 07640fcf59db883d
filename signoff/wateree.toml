include = ["signoff/wateree.limits.toml", "signoff/wateree_bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/synth/wateree/synth.v"
def = "build/wateree/final/wateree.def"
gds = "build/wateree/final/wateree.gds"

# Scan inputs in func: the specification times them only in shift, so the constraints give them
# half the func period, and this entry holds the constraints to that.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.588]

[[mode]]
name = "func"
sdc = ["constraints/wateree_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wateree_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# The partitions' abstracts obstruct M1 to M6 over the whole outline, pins included. The top is
# placed and routed against copies whose M4 to M6 obstructions near the edge are the partition's
# own metal from its GDS, so these are the LEFs that the layout was made with.
[[macro]]
name = "lane_engine"
lef = "build/wateree/partitions/lane_engine.lef"
gds = "build/lane_engine/final/lane_engine.gds"
lib = { slow = "build/lane_engine/views/lane_engine_ss.lib", typical = "build/lane_engine/views/lane_engine_tt.lib", fast = "build/lane_engine/views/lane_engine_ff.lib" }

[[macro]]
name = "vl_arbiter"
lef = "build/wateree/partitions/vl_arbiter.lef"
gds = "build/vl_arbiter/final/vl_arbiter.gds"
lib = { slow = "build/vl_arbiter/views/vl_arbiter_ss.lib", typical = "build/vl_arbiter/views/vl_arbiter_tt.lib", fast = "build/vl_arbiter/views/vl_arbiter_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "outside reset pins, each into its own two-stage synchronizer with an asynchronous clear"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_apb_in", "scan_apb_out"]
stage = "layout"
reason = "scan flops replace the plain flops after the floor plan, and the chains are stitched after global placement"
