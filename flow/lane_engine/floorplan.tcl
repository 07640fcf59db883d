# OUTLINE
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site asap7sc7p5t
source flow/common/tracks.tcl

# STORES
# Contexts and next-pointer files stand along the outer (north) edge in pairs, each pair's
# pin edges facing a shared channel that opens to the logic below. Data flows from the
# enqueue pins at the west end past the contexts and pointer files to the candidate pins
# at the east end.
set contexts [macros_of fakeram_256x64]
set pointers [macros_of fakeregfile_128x64]
set context_channel 18.144
set pointer_channel 21.6
set context_y [expr {$die_height - 42.0}]
set pointer_y [expr {$die_height - 33.6}]

set x 0.0
set slivers {}
foreach {west east} $contexts {
    place_macro -macro_name $west -location [list $x $context_y] -orientation MY -exact
    set x [snap [expr {$x + 16.72 + $context_channel}] 0.432]
    place_macro -macro_name $east -location [list $x $context_y] -orientation R0 -exact
    lappend slivers [expr {$x + 16.72}]
    set x [snap [expr {$x + 16.72}] 0.432]
    lappend slivers $x
}
set west_file $x
place_macro -macro_name [lindex $pointers 0] -location [list $west_file $pointer_y] -orientation MY -exact
# The east file's pins are 24 nm squares at its west edge, with supply rails starting 24 nm
# inside them. With its origin 0.108 um short of the 0.432 um grid, each pin centre lies
# midway between two M5 tracks, as the west file's do, and the router reaches them from
# outside the file. With pin centres 12 nm off a track it left 50 to 70 violations there,
# and with centres on the tracks 350.
set east_file [expr {[snap [expr {$west_file + 8.36 + $pointer_channel}] 0.432] - 0.108}]
place_macro -macro_name [lindex $pointers 1] -location [list $east_file $pointer_y] -orientation R0 -exact

# Several pins of one write-data or address net lie along each pointer file's pin edge, so
# those nets run beside the edge. A strip kept clear of cells by the placer leaves them the
# lower layers; without it the router left 70 to 90 violations at the two edges. The strip
# is soft, since the end caps of the rows stand in it.
set pin_room 3.24
foreach {x1 x2} [list [expr {$west_file + 8.36}] [expr {$west_file + 8.36 + $pin_room}] [expr {$east_file - $pin_room}] $east_file] {
    [block_cells $x1 $pointer_y $x2 [expr {$pointer_y + 33.6}]] setSoft
}

# Back-to-back macros leave slivers under 0.432 um between them
foreach {x1 x2} $slivers {
    block_cells $x1 $context_y $x2 $die_height
}

# PINS
# Candidate, grant and return pins at the inner end of the south edge, on the slots that
# face the arbiter's pins in every orientation. The clock pin at the inner corner.
place_edge_pins [le_arbiter_ports] [le_arbiter_slots] M5 south
place_edge_pins clk [pin_slots [expr {$die_width - 0.3}] 1 0.096 -1] M5 south

# Enqueue pins at the outer end, then reset, errors and scan
set outer_ports [list enq_valid enq_ready]
for {set bit 0} {$bit < 72} {incr bit} { lappend outer_ports "enq_data\[$bit\]" }
lappend outer_ports rst_n err_inject\[0\] err_inject\[1\] err_inject\[2\] err_inject\[3\]
lappend outer_ports err_ctx_corrected err_ptr_corrected err_ctx_fatal err_enq_parity err_enq_overflow err_ptr_fatal
lappend outer_ports scan_en scan_in\[0\] scan_in\[1\] scan_out\[0\] scan_out\[1\]
place_edge_pins $outer_ports [pin_slots 2.0 [llength $outer_ports] 0.192 1] M5 south
