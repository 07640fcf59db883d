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
# The written SDC holds the derates of the lib cells loaded here only, so the SRAM derates
# follow it as written in the constraints, for the partitions' SRAMs of flat timing
set written $build/final/wateree_${mode}_[string tolower $corner].sdc
write_sdc $written
set in [open constraints/sram_derate.sdc]
set out [open $written a]
puts $out "\n[read $in]"
close $in
close $out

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
# Clock gate enables, each against its gate's own clock
if {$mode eq "func"} {
  set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == ENA"]
  foreach {delay kind} {max setup min hold} {
    with_output_to_variable text { report_checks -path_delay $delay -to $gate_enables -format slack_only }
    set slacks [lmap {line group value} [regexp -all -inline -line {^\s*(\S*clk)\s+(-?[0-9.]+)} $text] { set value }]
    puts [format "gates %s %s: %d clock gate enables, worst %s %.1f ps" $mode $corner [llength $gate_enables] $kind \
      [tcl::mathfunc::min {*}$slacks]]
  }
  report_checks -path_delay max -to $gate_enables -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -to $gate_enables -group_path_count 5 -digits 1 >> $report
}
source $flow_dir/partition_clock.tcl
