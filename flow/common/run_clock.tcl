source flow/common/load.tcl
read_stage 5_detail
read_constraints
source flow/common/clock_gates.tcl
place_macro_gates ICGx5_ASAP7_75t_R
detailed_placement
source flow/$design/clock.tcl
set_propagated_clock [all_clocks]

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5

# SHIFT HOLD
# The scan paths and the enable tree
in_shift placement {
    repair_timing -hold -hold_margin 5
    puts "stage 6_clock shift: hold [format %.1f [sta::worst_slack -min]]"
}
detailed_placement
report_stage 6_clock
report_clock_skew >> $build/reports/6_clock.rpt
save_stage 6_clock
