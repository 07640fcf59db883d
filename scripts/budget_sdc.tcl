# Port budgets of one partition in one mode, written as a self-contained SDC
# from its final layout at the slow corner, with the register that the budgets
# count from
foreach lef $::env(BUDGET_LEFS) { read_lef $lef }
foreach lib $::env(BUDGET_LIBS) { read_liberty $lib }
read_db $::env(BUDGET_ODB)
read_spef $::env(BUDGET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(BUDGET_OUT)

set design [[ord::get_db_block] getName]
set inputs [llength [delete_from_list [all_inputs] [get_ports clk]]]
set outputs [llength [all_outputs]]
set channel [open $::env(BUDGET_OUT)]
set text [read $channel]
close $channel
if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference]} {
  puts "FAIL budget $design: no reference register in $::env(BUDGET_OUT)"
  exit 1
}
set early [get_property [get_pins $reference] arrival_min_rise]
set late [get_property [get_pins $reference] arrival_max_rise]
puts [format "budget %s %s: %d inputs and %d outputs from %s, clocked at %.1f ps (%.1f early, %.1f late); setup %.1f, hold %.1f ps" \
  $design $::env(BUDGET_MODE) $inputs $outputs $reference [expr {($early + $late) / 2}] $early $late [sta::worst_slack -max] [sta::worst_slack -min]]
