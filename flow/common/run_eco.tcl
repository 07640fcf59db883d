source flow/common/corners.tcl
read_stage 9_1_route
read_constraints extracted
file delete $build/reports/9_2_eco_drc.rpt
macro_hold_margin $macro_hold_margin

source flow/$design/eco.tcl

# Violations that the route left are routed once more, where the ECO did not route
if {![file exists $build/reports/9_2_eco_drc.rpt] && [count_violations $build/reports/9_1_route_drc.rpt]} {
    detailed_route -output_drc $build/reports/9_2_eco_drc.rpt -verbose 1
}

save_stage 9_2_eco
report_route 9_2_eco [route_report]
