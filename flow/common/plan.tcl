# PARTITION OUTLINES
# Widths and x origins are multiples of 4.32 um (ten M5 pitches of the 0.432 um grid), and
# heights are odd multiples of 2.16 um, so that the M5 and M6 straps and the pin slots of
# every partition fall on one pattern in all four orientations.
set le_width 194.4
set le_height 71.28
set va_width 151.2
set va_height 41.04

# Placement in the top, relative to the west edge of the west engines. The engines of one
# row are 4.32 um apart and the arbiter is centred under the gap between them.
set le_gap 4.32
set va_offset [expr {$le_width + $le_gap / 2 - $va_width / 2}]
set le_mirror_axis [expr {2 * $le_width + $le_gap - $va_offset}]

# PIN SLOTS
# M5 tracks are moved by half a pitch (x offset 0.024 um) at every level, so that a track
# mirrors onto a track about any multiple of 0.048 um.
set m5_offset 0.024
set m5_pitch 0.048
set strap_pitch 4.32
set strap_centre 2.16
set strap_keepout 0.33

proc pin_slots {start count step direction} {
    global m5_offset m5_pitch strap_pitch strap_centre strap_keepout
    set slots {}
    set track [expr {round(($start - $m5_offset) / $m5_pitch)}]
    set stride [expr {$direction * round($step / $m5_pitch)}]
    while {[llength $slots] < $count} {
        set x [expr {$m5_offset + $track * $m5_pitch}]
        set phase [expr {fmod($x, $strap_pitch)}]
        if {abs($phase - $strap_centre) < $strap_keepout} {
            incr track $direction
            continue
        }
        lappend slots [format %.3f $x]
        incr track $stride
    }
    return $slots
}

# Ports of the engine that face the arbiter, in slot order from the engine's inner end
proc le_arbiter_ports {} {
    set ports {}
    for {set bit 0} {$bit < 256} {incr bit} { lappend ports "cand_data\[$bit\]" }
    lappend ports grant_valid grant_lane\[0\] grant_lane\[1\] grant_lane\[2\]
    lappend ports ret_valid ret_lane\[0\] ret_lane\[1\] ret_lane\[2\]
    return $ports
}

# Slots of those ports, in engine coordinates, from 1 um inside the inner end westwards
proc le_arbiter_slots {} {
    global le_width
    return [pin_slots [expr {$le_width - 1.0}] [llength [le_arbiter_ports]] 0.096 -1]
}
