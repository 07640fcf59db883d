source flow/common/corners.tcl
read_stage 6_clock
read_constraints placement
macro_hold_margin $macro_hold_margin
buffer_bare_ports


# TIMING REPAIR AT BOTH CORNERS
# Setup is repaired with margin for routing, and hold at the fast corner, where it binds
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# SHIFT HOLD AT BOTH CORNERS
in_shift placement {
    repair_timing -hold -hold_margin $hold_margin
    puts "stage 7_repair shift: hold [format %.1f [sta::worst_slack -min -corner slow]] slow, [format %.1f [sta::worst_slack -min -corner fast]] fast"
}
detailed_placement
check_placement -verbose
report_corners 7_repair
save_stage 7_repair
