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

# The APB chain's scan input in func: the constraints time it as an APB input
[[timing.port]]
name = ["scan_apb_in"]
modes = ["func"]
input_ns = [0.0, 4.0]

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

# In both modes: since shift leaves scan_en free, the crossing search of shift takes it as 0
# and reaches the reset synchronizers as func does
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func", "shift"]
reason = "outside reset pins, each into its own two-stage synchronizer with an asynchronous clear"

# The core reset synchronizer's output gates ready on its way into the APB side's ready synchronizer
[[crossing]]
scheme = "reset"
from = ["u_reset.u_core_sync.rst_sync_n"]
modes = ["func", "shift"]
reason = "the core reset synchronizer's output, asserted with rst_n and released two clk edges after it, gates the core's ready level into the APB side's two-stage ready synchronizer, so that ready falls at the pin's edge; ready itself stays 0 until the sweep ends, long after the release"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.core_ack", "u_regs.core_busy", "u_regs.core_ready"]
reason = "APB handshake: the request into the core and the acknowledge, busy and ready flags back, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.write", "u_apb.wdata", "u_apb.addr"]
to = ["u_regs.write_q", "u_regs.wdata_q", "u_regs.addr_q"]
reason = "APB command words, held by the slave while its request is up and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_err"]
to = ["u_apb.prdata", "u_apb.pslverr"]
reason = "core read data and error, held while the core's acknowledge is up and taken by the slave on the synchronized acknowledge"

[[allow]]
what = "latch"
names = ["scan_lockup_in_*"]
reason = "lockup latches between the top's clk chain halves and each partition's own chain, added by the scan stitching"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_le0/scan_in" = 0, "u_le1/scan_in" = 0, "u_le2/scan_in" = 0, "u_le3/scan_in" = 0, "u_va/scan_in" = 0 }
ports = ["scan_in*", "scan_out*", "scan_apb_in", "scan_apb_out"]
stage = "layout"
reason = "scan flops replace the plain flops after the floor plan, and the chains are stitched after global placement, through lockup latches into each partition's scan inputs; with scan_en at 0 the partitions take nothing from those inputs, so they are held in the functional comparison"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "le_event_pulse"
text = ["else if (total > 4'd8)"]
reason = "the backlog grows only in a cycle where both overflow drops of an engine fire (E0 and E2), and E0 passes at most one enqueue a cycle, so at most two such cycles can follow each other and the backlog stays below 3; a total above 8 needs a backlog of 7 and is never reached"

[[coverage.exclude]]
module = "top_counter"
text = ["end else if (sum[16]) begin"]
reason = "saturation needs 65,535 counted events without a clearing write; the fastest source is one malformed doorbell a cycle, so at least 65,536 cycles, half of the longest run's watchdog and about 4.8 s of simulation at the bench's rate of about 13,600 cycles a second, over the time the bench can spend; the bench may not preload a counter from inside the design"

# WHITE-BOX BENCH
# The errors run with the store backdoor bound into the macro models, at four shifts of its flips, so
# that single errors reach every context and pointer bit of every engine
[[extra_bench]]
top = "wateree_tb"
files = ["tb/wateree_tb_backdoor.sv", "tests/ecc/store_flip_shift.sv", "tb/wateree_tb.sv"]
inc = ["tb"]
defines = ["ECC_BACKDOOR"]
timescale = "1ns/1ps"
plusargs = ["+test=errors +seed=7", "+test=errors +seed=7 +store_flip_shift=1", "+test=errors +seed=7 +store_flip_shift=2",
            "+test=errors +seed=7 +store_flip_shift=3"]

# APB ACCESS UNDER A CORE RESET
# The core reset falls at every 0.5 ns from an access's request edge to one APB cycle after its
# acknowledge, and twice in its setup cycle. The bench works through the ports alone, since the
# mutant builds are flat.
[[extra_bench]]
top = "apb_reset_tb"
files = ["tests/apb/apb_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=apb_reset"]
