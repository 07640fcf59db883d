# ROUTED TIMING ECO
# One round at both corners on extracted wires, with the flow's margins
eco_round 9_2_eco $setup_margin $hold_margin

# ENABLE SLEW
# scan_en is a constant in func, so no func repair sees the slew of its nets, and the shift
# passes before routing work on estimates. On extracted wires 28 scan enable pins came out at
# 323 ps against the 320 ps limit, so the routed database gets a slew repair in shift, on
# global-route estimates with a margin, and the nets that it changed are routed again.
in_shift extracted {
    set before {}
    foreach net [signal_nets] { dict set before [$net getName] [net_pins $net] }
    global_route -start_incremental
    estimate_parasitics -global_routing
    repair_design -slew_margin 10
    detailed_placement
    set changed 0
    foreach net [signal_nets] {
        set key [$net getName]
        if {[dict exists $before $key] && [dict get $before $key] eq [net_pins $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr changed
    }
    global_route -end_incremental
    puts "eco 9_2_eco: shift slew repair, $changed nets routed again"
    if {$changed} { detailed_route -output_drc $build/reports/9_2_eco_drc.rpt -verbose 1 }
}
