# MACRO CLOCK GATES
# A gate that clocks a macro drives the macro's 25 fF clock pin, which ICGx1 reaches only with
# a slow edge. Each such gate takes the given size and stands beside the pin, so that the gated
# net is short; detailed placement then finds it a legal site.
proc place_macro_gates {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set gap [expr {round(1.0 * $dbu)}]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin {clk rclk wclk} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set gate ""
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal]} { set gate [$driver getInst] }
            }
            if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} continue
            if {![$gate swapMaster $master]} { error "clock gate [$gate getName] can't take $master_name" }

            # Beside the pin, on the side of the macro that holds it
            set pin_box [$iterm getBBox]
            set macro_box [$inst getBBox]
            set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
                set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
            } else {
                set x [expr {[$macro_box xMax] + $gap}]
            }
            $gate setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
            $gate setPlacementStatus PLACED
            incr count
        }
    }
    puts "clock gates: $count macro clock pins with $master_name beside them"
    return $count
}
