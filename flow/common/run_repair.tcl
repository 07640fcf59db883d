source flow/common/load.tcl
read_stage 3_place
read_constraints
estimate_parasitics -placement

source flow/$design/repair.tcl
in_shift placement { repair_design }
detailed_placement
report_stage 4_repair
save_stage 4_repair
