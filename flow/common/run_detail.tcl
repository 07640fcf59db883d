source flow/common/load.tcl
source flow/common/spares.tcl
read_stage 4_repair
read_constraints

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
report_spares
report_stage 5_detail
save_stage 5_detail
