source flow/common/corners.tcl
read_stage 7_repair
read_constraints placement
macro_hold_margin $macro_hold_margin

# GLOBAL ROUTE
# Overflow stops the flow here, with the congestion report as the reason
if {[catch {global_route -congestion_report_file $build/reports/8_groute_congestion.rpt -verbose} message]} {
    puts "stage 8_groute: global route failed with overflow: $message"
    puts "stage 8_groute: congestion report $build/reports/8_groute_congestion.rpt"
    exit 1
}
puts "stage 8_groute: global route without overflow"

# REPAIR ON ROUTED ESTIMATES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
in_shift global_routing {
    repair_timing -hold -hold_margin $hold_margin
    puts "stage 8_groute shift: hold [format %.1f [sta::worst_slack -min -corner slow]] slow, [format %.1f [sta::worst_slack -min -corner fast]] fast"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/8_groute_incremental.rpt
check_placement -verbose
report_corners 8_groute global_routing
save_stage 8_groute
