# LEVEL
# A partition loads both corners the way its routing stages do; the top loads its own setup
set level $::env(ECO_LEVEL)
if {$level eq "wateree"} {
    source flow/wateree/setup.tcl
    set design wateree
    read_db $build/final/wateree.odb
    set_routing_layers -signal M2-$top_max_layer -clock M4-$top_max_layer
    set_global_routing_layer_adjustment M2-$top_max_layer 0.25
    set route_options {-droute_end_iter 64 -verbose 0 -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M4}
    set ::clock_tree_built 1
    read_sdc $::env(WATEREE_SDC)
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    define_process_corner -ext_model_index 0 X
} else {
    source flow/common/corners.tcl
    read_stage final/$design
    set route_options {-verbose 1}
    read_constraints placement
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out $::env(ECO_OUT)
set reach $::env(ECO_REACH)
file mkdir $out/final $out/reports
source $::env(ECO_PATCH)

# Both corners on extracted wires, for a partition. The top is timed by its own stages with the
# partitions' views a corner at a time, which this session does not repeat, so it only extracts.
proc extracted_timing {label} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    if {$::level eq "wateree"} return
    set figures {}
    foreach corner [sta::corners] {
        set name [$corner name]
        lappend figures "$name setup [format %.1f [sta::worst_slack -max -corner $name]] hold [format %.1f [sta::worst_slack -min -corner $name]]"
    }
    puts "eco_metal $label: [join $figures {; }]"
}
extracted_timing before

# The placement as released, to hold the result to it
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# SPARES
# A spare is free while every input but the clock is on its cluster's tie net and its outputs
# are open. Constant-one inputs take the cluster's TIEHI spare.
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A spare flop serves only on the patch's clock through buffers alone, never behind a gate
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_([a-z]+)\d+$} [$inst getName] -> cluster role]} continue
    if {$role eq "tiehi"} continue
    set idle 1
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [clock_source [$clock getNet]] ne $eco_clock} {
        puts "eco_metal: [$inst getName] is not clocked by $eco_clock through buffers alone, so it is not used"
        set idle 0
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND CLOCK} || [$mterm getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL"} { set idle 0 }
        } elseif {$net eq "NULL" || [$net getName] ne "spare_c${cluster}_low"} {
            set idle 0
        }
    }
    if {$idle} { dict lappend free [[$inst getMaster] getName] $inst }
}
# The spare flops are scan flops with their scan pins tied, and serve the patch's plain flops
if {[dict exists $free SDFHx1_ASAP7_75t_R]} {
    dict set free DFFHQNx1_ASAP7_75t_R [dict get $free SDFHx1_ASAP7_75t_R]
    dict unset free SDFHx1_ASAP7_75t_R
}
foreach master [lsort [dict keys $free]] {
    puts "eco_metal: [llength [dict get $free $master]] free $master"
}

# PATCH NETS IN THE LAYOUT
# A leaf is the net that the layout already has: a register's output pin, an input port (or its
# port buffer's output, so that the port keeps a single buffer as its load), a macro's output.
set nets [dict create]
set leaf_nets [dict create]
set copies [dict create]
set places [dict create]
set constants [dict create]
set touched [dict create]

proc buffer_output {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return $net }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return $net }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return $net
}

# Every net that carries the leaf's value, or its complement, through buffers and inverters
# alone: {same inverted}. A patch pin takes the copy whose driver is nearest to its spare,
# which keeps the new wire short and, in a buffered tree such as the reset's, lets the leaf
# arrive as late as it does at the registers around the spare.
proc buffered_copies {net {skip {}}} {
    set found [list [list $net 0]]
    set seen [list $net]
    for {set index 0} {$index < [llength $found] && [llength $found] < 5000} {incr index} {
        lassign [lindex $found $index] current parity
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {$inst in $skip} continue
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set flip 0
            } elseif {[regexp {^INV} $master]} {
                set flip 1
            } else {
                continue
            }
            foreach output [$inst getITerms] {
                set next [$output getNet]
                if {[$output isOutputSignal] && $next ne "NULL" && $next ni $seen} {
                    lappend seen $next
                    lappend found [list $next [expr {$parity ^ $flip}]]
                }
            }
        }
    }
    set same {}
    set inverted {}
    foreach pair $found {
        if {[lindex $pair 1]} { lappend inverted [lindex $pair 0] } else { lappend same [lindex $pair 0] }
    }
    list $same $inverted
}

proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [[$iterm getInst] getBBox]] }
    }
    foreach bterm [$net getBTerms] { return [centre [$bterm getBBox]] }
    return {}
}

proc pin_of {name pin} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco_metal: no instance $name in the layout" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_metal: $name has no pin $pin" }
    return $iterm
}

foreach leaf $eco_leaves {
    lassign $leaf name kind object pin
    switch $kind {
        constant {
            dict set constants $name $object
            continue
        }
        register - pin {
            set iterm [pin_of $object $pin]
            set net [$iterm getNet]
            dict set places $name [centre [[$iterm getInst] getBBox]]
        }
        port {
            set bterm [$block findBTerm $object]
            if {$bterm eq "NULL"} { error "eco_metal: no port $object" }
            set net [buffer_output [$bterm getNet]]
            dict set places $name [centre [$bterm getBBox]]
        }
    }
    if {$net eq "NULL"} { error "eco_metal: leaf $name ($kind $object $pin) has no net" }
    dict set nets $name $net
    dict set leaf_nets $name $net
}

# Roots take the patch's output: a register's D pin or a macro's input pin moves to it, and an
# output port keeps its net, whose old driver lets go of it.
set moves {}
foreach root $eco_roots {
    lassign $root name kind object pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $object]
        if {$bterm eq "NULL"} { error "eco_metal: no port $object" }
        set net [$bterm getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                puts "eco_metal: port $object lets go of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                lappend moves [list $iterm NULL]
            }
        }
        dict set nets $name $net
        dict set places $name [centre [$bterm getBBox]]
    } else {
        set iterm [pin_of $object $pin]
        lappend moves [list $iterm $name]
        dict set places $name [centre [[$iterm getInst] getBBox]]
    }
}

set cells {}
foreach flop $eco_flops { lappend cells $flop }

# Copies of each leaf, found once the roots have let go of their old drivers. A patch
# inverter of a leaf whose complement the layout already has (a reset tree after its first
# inverter, say) takes no spare: its output becomes a leaf with those copies.
set released {}
foreach move $moves { if {[lindex $move 1] eq "NULL"} { lappend released [[lindex $move 0] getInst] } }
set inverses [dict create]
foreach {name net} $leaf_nets {
    lassign [buffered_copies $net $released] same inverted
    dict set copies $name $same
    dict set inverses $name $inverted
}
set absorbed 0
foreach gate $eco_gates {
    lassign $gate name master pins
    set input [expr {[dict exists $pins A] ? [dict get $pins A] : ""}]
    if {[string match INV* $master] && [dict exists $inverses $input] && [llength [dict get $inverses $input]]} {
        set inverted [dict get $inverses $input]
        set output [dict get $pins Y]
        dict set nets $output [lindex $inverted 0]
        dict set copies $output $inverted
        dict set places $output [driver_place [lindex $inverted 0]]
        puts "eco_metal: $name ($master) takes one of the layout's [llength $inverted] inverted copies of its input"
        incr absorbed
        continue
    }
    lappend cells $gate
}

# MAPPING
# Each patch cell takes the free spare of its kind that lies least outside the box spanned by
# its connections, the mean of their places breaking ties, and the reach bounds that detour. A
# net is at its fixed pin if it has one, else at the mean of the other cells on it, which the
# rounds below settle. Cells of the scarcest kinds are placed first.
set fixed $places
set spot [dict create]

proc net_place {net cell} {
    global fixed spot cells
    if {[dict exists $fixed $net]} { return [dict get $fixed $net] }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other $cells {
        set name [lindex $other 0]
        if {$name eq $cell || ![dict exists $spot $name]} continue
        if {$net ni [dict values [lindex $other 2]]} continue
        lassign [dict get $spot $name] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} { return {} }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# The mean of the places of a cell's nets, and the box that they span
proc aim {cell} {
    set xs {}
    set ys {}
    foreach {pin net} [lindex $cell 2] {
        set place [net_place $net [lindex $cell 0]]
        if {$place eq ""} continue
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
    }
    if {![llength $xs]} { return {} }
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    list $mean_x $mean_y [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc free_count {master} {
    global free
    expr {[dict exists $free $master] ? [llength [dict get $free $master]] : 0}
}

set order [lsort -command {apply {{a b} { expr {[free_count [lindex $a 1]] - [free_count [lindex $b 1]]} }}} $cells]
set mapped [dict create]
while {[dict size $mapped] < [llength $order]} {
    for {set round 0} {$round < 8} {incr round} {
        foreach cell $order {
            if {[dict exists $mapped [lindex $cell 0]]} continue
            set place [aim $cell]
            if {$place ne ""} { dict set spot [lindex $cell 0] $place }
        }
    }
    set cell ""
    foreach candidate $order {
        if {![dict exists $mapped [lindex $candidate 0]] && [dict exists $spot [lindex $candidate 0]]} {
            set cell $candidate
            break
        }
    }
    if {$cell eq ""} { error "eco_metal: patch cells that meet no fixed pin" }
    lassign $cell name master pins
    lassign [dict get $spot $name] x y low_x low_y high_x high_y
    set best ""
    set detour 1e30
    set distance 1e30
    if {[dict exists $free $master]} {
        foreach spare [dict get $free $master] {
            lassign [centre [$spare getBBox]] spare_x spare_y
            set out_x [expr {max(0, $low_x - $spare_x, $spare_x - $high_x)}]
            set out_y [expr {max(0, $low_y - $spare_y, $spare_y - $high_y)}]
            set outside [expr {($out_x + $out_y) / double($dbu)}]
            set d [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / double($dbu)}]
            if {$outside < $detour || ($outside == $detour && $d < $distance)} {
                set detour $outside
                set distance $d
                set best $spare
            }
        }
    }
    if {$best eq "" || $detour > $reach} {
        set nearest [expr {$best eq "" ? "none is free" : "the nearest lies [format %.1f $detour] um outside its connections"}]
        puts "eco_metal: FAIL no free $master within $reach um of the connections of patch cell $name ($nearest)"
        exit 1
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set mapped $name $best
    dict set spot $name [concat [centre [$best getBBox]] [centre [$best getBBox]] [centre [$best getBBox]]]
    puts "eco_metal: $name ($master) on [$best getName], [format %.1f $detour] um outside its connections, [format %.1f $distance] um from their mean"
}

# EDITS
# The router is told which nets change, and every net whose pins change loses its wires
global_route -start_incremental

proc layout_net {name spare} {
    global nets constants copies block
    if {[dict exists $copies $name]} {
        lassign [centre [$spare getBBox]] x y
        set best ""
        set distance 1e30
        foreach net [dict get $copies $name] {
            set place [driver_place $net]
            if {$place eq ""} continue
            set d [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
            if {$d < $distance} {
                set distance $d
                set best $net
            }
        }
        return $best
    }
    if {[dict exists $constants $name]} {
        regexp {^spare_c(\d+)_} [$spare getName] -> cluster
        if {[dict get $constants $name] == 0} { return [$block findNet spare_c${cluster}_low] }
        set high [$block findNet spare_c${cluster}_high]
        if {$high eq "NULL"} {
            set high [odb::dbNet_create $block spare_c${cluster}_high]
            set tie [$block findInst spare_c${cluster}_tiehi0]
            if {$tie eq "NULL"} { error "eco_metal: cluster $cluster has no TIEHI spare" }
            release $tie
            [$tie findITerm H] connect $high
        }
        return $high
    }
    if {![dict exists $nets $name]} {
        if {[$block findNet $name] ne "NULL"} { error "eco_metal: net $name is in the layout already" }
        dict set nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $nets $name]
}

# The spares and their tie nets are dont_touch. That is lifted on what the patch edits and set
# again once it is routed, so that later repair leaves the patch alone as well.
set held {}
proc release {object} {
    global held
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}

proc touch {net} {
    global touched
    release $net
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

foreach move $moves {
    lassign $move iterm name
    release [$iterm getInst]
    touch [$iterm getNet]
    $iterm disconnect
    if {$name ne "NULL"} {
        set net [layout_net $name [$iterm getInst]]
        $iterm connect $net
        touch $net
    }
}
foreach cell $cells {
    lassign $cell name master pins
    set spare [dict get $mapped $name]
    release $spare
    foreach {pin patch_net} $pins {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} { error "eco_metal: [$spare getName] has no pin $pin" }
        set net [layout_net $patch_net $spare]
        touch [$iterm getNet]
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
        $iterm connect $net
        touch $net
    }
}
foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_metal: [dict size $mapped] spares connected, [dict size $touched] nets routed again"
global_route -end_incremental

# ROUTE
# The router loads the wires that stay and may move some of them to make way
set report $out/reports/eco_metal_drc.rpt
detailed_route -output_drc $report {*}$route_options
set violations [llength [regexp -all -inline {violation type} [exec cat $report]]]
puts "eco_metal: $violations router violations"
if {$violations} {
    puts "eco_metal: FAIL router violations left in $report"
    exit 1
}

foreach object $held { $object setDoNotTouch 1 }

# Metal only: every instance is where it was, of the same kind
set differing 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $placed $name] || [dict get $placed $name] ne $now} { incr differing }
}
if {$differing || [dict size $placed] != [llength [$block getInsts]]} {
    puts "eco_metal: FAIL $differing instances added, moved or changed"
    exit 1
}

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches from the database
write_db $out/final/$design.odb
write_def $out/final/$design.def
if {$level eq "wateree"} {
    write_verilog $out/final/$design.v
    write_verilog -include_pwr_gnd $out/final/${design}_pg.v
} else {
    write_verilog -remove_cells [physical_only_masters] $out/final/$design.v
    write_sdc $out/final/$design.sdc
}
extracted_timing after
if {$level eq "wateree"} { write_spef $out/final/$design.spef }
puts "eco_metal: [expr {[llength $eco_gates] - $absorbed}] gates and [llength $eco_flops] flip-flops on spares, $absorbed inverters taken from the layout, [dict size $touched] nets routed again"
