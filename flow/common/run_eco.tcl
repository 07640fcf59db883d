source flow/common/corners.tcl
read_stage 9_1_route
read_constraints extracted
file delete $build/reports/9_2_eco_drc.rpt
macro_hold_margin $macro_hold_margin

source flow/$design/eco.tcl

save_stage 9_2_eco
report_route 9_2_eco [expr {[file exists $build/reports/9_2_eco_drc.rpt] ? "$build/reports/9_2_eco_drc.rpt" : "$build/reports/9_1_route_drc.rpt"}]
