# OUTLINE
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site asap7sc7p5t
source flow/common/tracks.tcl

# DESCRIPTOR FIFO
# Near the east edge, where descriptors leave, with its pins facing the decision logic. The
# column east of it is kept over 14 um wide, so that its rows get taps.
set fifo [macros_of fakeregfile_64x64]
set fifo_x [snap [expr {$die_width - 16.848 - 8.36}] 0.432]
set fifo_y [snap [expr {($die_height - 28.0) / 2}] 0.048]
place_macro -macro_name [lindex $fifo 0] -location [list $fifo_x $fifo_y] -orientation R0 -exact

# CANDIDATE PINS
# Each engine's candidate, grant and return pins stand exactly across the channel from the
# engine's own: engine 0 (R0) and engine 2 (MY) on the north edge, engine 1 (MX) and
# engine 3 (R180) on the south edge.
proc engine_ports {engine} {
    set ports {}
    foreach port [le_arbiter_ports] {
        regsub {^cand_data} $port cand port
        lappend ports "le${engine}_$port"
    }
    return $ports
}
set unmirrored {}
set mirrored {}
foreach slot [le_arbiter_slots] {
    lappend unmirrored [format %.3f [expr {$slot - $va_offset}]]
    lappend mirrored [format %.3f [expr {$le_mirror_axis - $slot}]]
}
place_edge_pins [engine_ports 0] $unmirrored M5 north
place_edge_pins [engine_ports 2] $mirrored M5 north
place_edge_pins [engine_ports 1] $unmirrored M5 south
place_edge_pins [engine_ports 3] $mirrored M5 south

# The clock pin at the middle of the south edge, under the centre of the die
place_edge_pins clk [pin_slots [expr {$die_width / 2}] 1 0.096 1] M5 south

# TOP PINS
# VL15, configuration, reset and scan on the west edge towards the top's own logic, and
# descriptors and credits on the east edge towards the port stage
set west_ports [list vl15_valid vl15_ready]
for {set bit 0} {$bit < 20} {incr bit} { lappend west_ports "vl15_data\[$bit\]" }
lappend west_ports sched_en cfg_valid cfg_write cfg_ack
for {set bit 0} {$bit < 8} {incr bit} { lappend west_ports "cfg_addr\[$bit\]" }
for {set bit 0} {$bit < 16} {incr bit} { lappend west_ports "cfg_wdata\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend west_ports "cfg_rdata\[$bit\]" }
lappend west_ports rst_n scan_en scan_in\[0\] scan_in\[1\] scan_out\[0\] scan_out\[1\]
set west_start [expr {($die_height - 0.144 * [llength $west_ports]) / 2}]
place_edge_pins $west_ports [edge_slots $west_start [llength $west_ports]] M4 west

set east_ports [list desc_valid desc_ready]
for {set bit 0} {$bit < 64} {incr bit} { lappend east_ports "desc_data\[$bit\]" }
lappend east_ports cr_valid
for {set bit 0} {$bit < 4} {incr bit} { lappend east_ports "cr_vl\[$bit\]" }
for {set bit 0} {$bit < 12} {incr bit} { lappend east_ports "cr_fccl\[$bit\]" }
set east_start [expr {($die_height - 0.144 * [llength $east_ports]) / 2}]
place_edge_pins $east_ports [edge_slots $east_start [llength $east_ports]] M4 east
