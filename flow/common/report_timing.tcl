# Timing of a stage in one mode, with that mode's constraints as signoff reads them
source flow/common/load.tcl
read_stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
read_sdc constraints/${design}_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[llength [get_cells -quiet -hierarchical *cts*]] || $::env(FLOW_STAGE) eq "6_clock"} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    read_sdc constraints/${design}_$mode.sdc
}
estimate_parasitics -placement
set report $build/reports/$::env(FLOW_STAGE)_$mode.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout slew cap} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report
puts "timing $::env(FLOW_STAGE) $mode: [join [split [exec grep -E {^(worst slack|tns)} $report] \n] {, }]"
