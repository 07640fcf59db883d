# ECO ROUND ON THE ROUTED DATABASE
# Timing is read on the extracted wires that the caller loaded. Where it misses, the cells are repaired on global-route
# estimates, legalized, and only the nets whose pins were added, removed or moved lose their
# wires and are routed again.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return $nets
}

proc eco_round {name setup_margin hold_margin} {
    global build
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts "eco $name: extracted setup [format %.1f $setup], hold [format %.1f $hold]"
    if {$setup >= 0 && $hold >= 0} {
        puts "eco $name: timing met, nothing changed"
        return 0
    }

    set before {}
    foreach net [signal_nets] { dict set before [$net getName] [net_pins $net] }

    global_route -start_incremental
    estimate_parasitics -global_routing
    if {$setup < 0} { repair_timing -setup -setup_margin $setup_margin -repair_tns 100 }
    repair_timing -hold -hold_margin $hold_margin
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
    puts "eco $name: $changed nets routed again"
    detailed_route -output_drc $build/reports/${name}_drc.rpt -verbose 1
    return $changed
}
