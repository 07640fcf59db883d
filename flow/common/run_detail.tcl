source flow/common/load.tcl
read_stage 4_repair
read_constraints

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
report_stage 5_detail
save_stage 5_detail
