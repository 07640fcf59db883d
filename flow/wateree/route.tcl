source [file dirname [file normalize [info script]]]/setup.tcl
read_db $build/3_cts.odb
read_sdc $::env(WATEREE_SDC)
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl

# GLOBAL ROUTE
# A trial of the channels: the candidate buses cross them on M5 and the
# enqueue buses of engines 2 and 3 run along them on M4 and M6.
set_routing_layers -signal M2-$top_max_layer -clock M4-$top_max_layer
set_global_routing_layer_adjustment M2-$top_max_layer 0.25
global_route -allow_congestion -congestion_report_file $build/reports/4_groute_congestion.rpt -verbose
estimate_parasitics -global_routing

set report $build/reports/4_groute.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
puts "stage 4_groute: [join [split [exec grep -E {worst slack|tns} $report] \n] {, }]"
save_stage 4_groute
