source [file dirname [file normalize [info script]]]/setup.tcl
read_db $build/3_cts.odb
read_sdc $::env(WATEREE_SDC)
set ::clock_tree_built 1
read_sdc $::env(WATEREE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# GLOBAL ROUTE
# The candidate buses cross the channels on M5, and the enqueue buses of
# engines 2 and 3 run along them on M4 and M6.
set_routing_layers -signal M2-$top_max_layer -clock M4-$top_max_layer
set_global_routing_layer_adjustment M2-$top_max_layer 0.25
global_route -allow_congestion -congestion_report_file $build/reports/4_route_congestion.rpt -verbose
estimate_parasitics -global_routing

set report $build/reports/4_route.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end -digits 1 >> $report
puts "stage 4_route global: [join [split [exec grep -E {worst slack|tns} $report] \n] {, }]"

# DETAILED ROUTE
detailed_route -output_drc $build/reports/4_route_drc.rpt -droute_end_iter 64 -verbose 0 \
  -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M4
set violations [llength [regexp -all -inline {violation type} [exec cat $build/reports/4_route_drc.rpt]]]
puts "stage 4_route detailed: $violations router violations"
save_stage 4_route
