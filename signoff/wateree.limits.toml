# Wateree-VLS top level: limits from the specification

kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS
# West edge, doorbells from the host queue manager
[[timing.port]]
name = ["db_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# East edge, descriptors to the packet builder
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# East edge, credit updates from the link layer
[[timing.port]]
name = ["cr_*"]
modes = ["func"]
input_ns = [0.0, 0.590]

# South edge, APB
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan shift, every port at the tester's timing
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "bench_desc_per_cycle_multi_lane"
min = 1.0

[[goal]]
figure = "bench_desc_per_cycle_one_lane"
min = 0.6666

# OUTLINE AT RTL FREEZE
# 416.88 x 200.88 um
[[goal]]
figure = "die_area_um2"
max = 83743.0
