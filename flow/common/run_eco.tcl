source flow/common/corners.tcl
read_stage 9_1_route
read_constraints extracted
file delete $build/reports/9_2_eco_drc.rpt
macro_hold_margin $macro_hold_margin

source flow/common/eco.tcl
source flow/$design/eco.tcl

# SHIFT ROUND
# Shift timing on the same wires, repaired the same way where it misses. The round keeps the
# stage's name, so that its router report is the one read below.
puts "eco 9_2_eco: shift mode"
in_shift extracted { eco_round 9_2_eco $setup_margin $hold_margin }

# Violations that the route left are routed again, net by net
reroute_violations 9_2_eco [route_report] 4

save_stage 9_2_eco
report_route 9_2_eco [route_report]
