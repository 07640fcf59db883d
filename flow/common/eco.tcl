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

# REROUTE OF VIOLATIONS
# The signal nets named in a router report lose their wires and are routed again from new
# guides. At the pointer files of the lane engine some pins stand beside the files' own
# supply rails, and a second start on those nets mostly clears them.
proc violation_nets {report} {
    set names {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        foreach {-> name} [regexp -all -inline {net:(\S+)} $line] { lappend names $name }
    }
    close $channel
    set nets {}
    foreach name [lsort -unique $names] {
        set net [[ord::get_db_block] findNet [string map {\\ {}} $name]]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend nets $net
    }
    return $nets
}

# Boxes of a router report as {layer x1 y1 x2 y2}, in microns
proc violation_boxes {report} {
    set boxes {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
            lappend boxes [list $layer $x1 $y1 $x2 $y2]
        }
    }
    close $channel
    return $boxes
}

# Blockages on the routing layer above each box, grown by GROW microns, so that a net whose
# reroute repeats its violations at a pin reaches the pin another way. Returns the blockages.
proc block_above {boxes grow} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDefUnits]
    set blockages {}
    foreach box $boxes {
        lassign $box name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} continue
        set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
        if {$above eq "NULL"} continue
        lappend blockages [odb::dbObstruction_create $block $above \
            [expr {round(($x1 - $grow) * $dbu)}] [expr {round(($y1 - $grow) * $dbu)}] \
            [expr {round(($x2 + $grow) * $dbu)}] [expr {round(($y2 + $grow) * $dbu)}]]
    }
    return $blockages
}

# Each round routes the violating nets again. A round that leaves the same count as the one
# before it routes them with blockages above the violations, which are taken away after the
# round, so that the route that repeated itself is not found again.
proc reroute_violations {name report rounds} {
    global build
    set count [count_violations $report]
    set last -1
    for {set round 1} {$round <= $rounds && $count > 0} {incr round} {
        set nets [violation_nets $report]
        set blockages {}
        if {$count == $last} { set blockages [block_above [violation_boxes $report] 0.25] }
        global_route -start_incremental
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental
        set report $build/reports/${name}_drc.rpt
        detailed_route -output_drc $report -verbose 1
        foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
        set last $count
        set count [count_violations $report]
        puts "eco $name: round $round routed [llength $nets] nets again[expr {[llength $blockages] ? " beside [llength $blockages] blockages" : ""}], $count violations left"
    }
    return $count
}
