source flow/common/load.tcl
read_stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
set failures {}

# UNMATCHED CONSTRAINTS
# Every query of the constraints must find something
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::unchecked_$query
    proc $query args [string map [list QUERY $query] {
        set found [::unchecked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::failures "constraint matches nothing: QUERY $args" }
        return $found
    }]
}
read_sdc constraints/${design}_$mode.sdc
if {[info exists ::env(FLOW_CHECK_FAULTS)]} { read_sdc $::env(FLOW_CHECK_FAULTS) }
source $::env(PLATFORM_DIR)/setRC.tcl

# UNCONSTRAINED ENDPOINTS
check_setup -verbose > $build/reports/check_setup_$mode.rpt
set report [open $build/reports/check_setup_$mode.rpt]
foreach line [split [read $report] \n] {
    if {[string match Warning* $line]} { lappend failures "$mode: $line" }
}
close $report

# MACROS
# Placed and fixed, inside the die, on the M4 track grid in y and the site grid in x, apart
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "macro $name is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    set x [$box xMin]
    set y [$box yMin]
    if {$y % round(0.048 * $dbu) || $x % round(0.054 * $dbu)} { lappend failures "macro $name is off grid at $x $y" }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and $other overlap"
        }
    }
    lappend boxes $name $box
}

# SUPPLIES
# Every supply pin of every instance on its net, and each net's grid joined to its pins
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
# Cells are not yet on their rows after global placement, so the grid is judged alone there
set grid_options [expr {[string match *_place $::env(FLOW_STAGE)] ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options -error_file $build/reports/power_grid_$net.rpt} message]} {
        lappend failures "supply $net: $message"
    }
}

foreach failure [lrange $failures 0 49] { puts "check failed: $failure" }
if {[llength $failures]} {
    puts "check $mode: [llength $failures] failures"
    exit 1
}
puts "check $mode: constraints, endpoints, macros and supplies pass"
