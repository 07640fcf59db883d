# Replaces one instance by another master of the same name and place, pin by pin
proc replace_master {inst master pin_map} {
    set block [ord::get_db_block]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach {old new} $pin_map {
        set iterm [$inst findITerm $old]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set nets $new [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set replacement [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets { [$replacement findITerm $pin] connect $net }
    $replacement setLocation $x $y
    $replacement setOrient $orient
    $replacement setPlacementStatus $status
    return $replacement
}

# The net of a port, made if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {[$bterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return [$bterm getNet]
}

# SCAN FLOPS
# Every rising-edge flop without an asynchronous reset becomes the scan flop of its size and
# flavour. Both keep the data at QN, so polarity is unchanged. The scan enable is joined now;
# the scan inputs are joined when the chains are stitched.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set scan_enable [port_net scan_en]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
        set flop [replace_master $inst $master {D D CLK CLK QN QN}]
        [$flop findITerm SE] connect $scan_enable
        incr count
    }
    puts "scan: $count flops swapped"

    # Synthesis ties the test enable of the gates that it infers low; every gate opens in shift
    set gates 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_enable [$inst findITerm SE]
        set old [$test_enable getNet]
        if {$old ne $scan_enable} {
            $test_enable disconnect
            $test_enable connect $scan_enable
            if {$old ne "NULL"} { remove_dead_net $old }
        }
        incr gates
    }
    puts "scan: $gates clock gates with their test enable on scan_en"
}

# A net that drives nothing goes, with the cells that only drive it and, behind them, any
# net left driving nothing. Synthesis drives an unused scan output from a tie cell through
# a port buffer, whose net keeps the port's name and would stand beside the new one.
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        set used 0
        foreach other [$driver getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$other isInputSignal]} { lappend inputs $other_net } elseif {$other_net ne $net} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $driver }
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    foreach input [lsort -unique $inputs] { remove_dead_net $input }
}

# CHAINS
# Flops are ordered along a serpentine of bands 5.4 um high, from the south edge upwards, and
# cut into chains of equal length. Each chain ends in a lockup latch on the low phase of the
# clock before its scan output, since it leaves the partition there.
proc stitch_scan_chains {chains clock} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set band [expr {round(5.4 * $dbu)}]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend flops [list $row $key $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    set clock_net [port_net $clock]
    set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set previous [port_net "scan_in\[$chain\]"]
        for {set index $first} {$index <= $last} {incr index} {
            set flop [lindex $flops $index 2]
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
        }

        # Scan output from the lockup latch; the constant that held the port is dropped
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        set old [$bterm getNet]
        if {$old ne "NULL"} {
            $bterm disconnect
            remove_dead_net $old
        }
        set output [odb::dbNet_create $block "scan_out_${chain}_net"]
        $bterm connect $output
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm Q] connect $output
        set tail [lindex $flops $last 2]
        lassign [$tail getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        puts "scan: chain $chain with [expr {$last - $first + 1}] flops"
    }
}
