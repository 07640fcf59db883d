source flow/common/load.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl
read_stage 2_scan
read_constraints

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
# Stitched by location once the flops have places, then placed again from there
stitch_scan_chains $scan_chains clk
estimate_parasitics -placement
repair_design

# The enable's fanout is repaired in shift, where scan_en switches
in_shift placement { repair_design }
global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1

# SPARE CELLS
place_spares $spare_clusters clk

report_stage 3_place
save_stage 3_place
