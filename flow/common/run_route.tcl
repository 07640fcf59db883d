source flow/common/corners.tcl
read_stage 8_groute
read_constraints placement

# DETAILED ROUTE
# The guides are made again from the saved placement, then routed to a clean result
global_route -congestion_report_file $build/reports/9_1_route_congestion.rpt
detailed_route -output_drc $build/reports/9_1_route_drc.rpt -verbose 1
save_stage 9_1_route
report_route 9_1_route $build/reports/9_1_route_drc.rpt
