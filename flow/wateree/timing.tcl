# Setup and hold of the final top in one mode at one corner, from its extracted parasitics
source [file dirname [file normalize [info script]]]/setup.tcl
set mode $::env(WATEREE_MODE)
read_db $build/final/wateree.odb
read_spef $build/final/wateree.spef
set ::clock_tree_built 1
read_sdc constraints/wateree_$mode.sdc
set_propagated_clock [all_clocks]
# Written at each corner with the port budgets' reference register as this session
# picked it among the top's own, for flat timing and the hand-off
write_sdc $build/final/wateree_${mode}_[string tolower $corner].sdc

set report $build/reports/final_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 1 >> $report
report_clock_latency -include_internal_latency -digits 1 >> $report
puts [format "timing %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $mode $corner \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
# The enable tree, where shift leaves scan_en free
if {$mode eq "shift"} {
  source flow/common/enable.tcl
  report_enable "shift $corner"
}
source $flow_dir/partition_clock.tcl
