# Macro instances of one master, in name order, so that bank and file indexes follow the RTL
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

proc snap {value grid} {
    return [format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

# A placement blockage over a box, so that no cell lands in a sliver beside macros
proc block_cells {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# Places a list of ports on one edge, one slot each
proc place_edge_pins {ports slots layer edge} {
    global die_width die_height
    foreach port $ports slot $slots {
        switch $edge {
            south { set location [list $slot 0]; set size {0.024 0.4} }
            north { set location [list $slot $die_height]; set size {0.024 0.4} }
            west  { set location [list 0 $slot]; set size {0.4 0.024} }
            east  { set location [list $die_width $slot]; set size {0.4 0.024} }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    }
}

# Slots on an M4 edge: on tracks, every third track, from a start upwards
proc edge_slots {start count} {
    set slots {}
    set track [expr {round(($start - 0.012) / 0.048)}]
    for {set i 0} {$i < $count} {incr i} {
        lappend slots [format %.3f [expr {0.012 + ($track + 3 * $i) * 0.048}]]
    }
    return $slots
}
