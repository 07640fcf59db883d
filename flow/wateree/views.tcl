# Hand-off views of the top, one corner a session
source [file dirname [file normalize [info script]]]/setup.tcl
set views $build/views
file mkdir $views
read_db $build/final/wateree.odb
read_spef $build/final/wateree.spef

# CONSTRAINTS
# The views are written without the ports' driving cell, which the timing
# model would otherwise count into every arc.
rename set_driving_cell set_driving_cell_of_ports
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/wateree_func.sdc
set_propagated_clock [all_clocks]

set name [string tolower $corner]
write_timing_model -library_name wateree_$name -cell_name wateree $views/wateree_$name.lib
puts "views: $views/wateree_$name.lib"

# LAYOUT, NETLIST AND PARASITICS
# Written once, from the slow corner's session. The one extraction serves every corner.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/wateree.lef
  write_verilog $views/wateree.v
  file copy -force $build/final/wateree.spef $views/wateree.spef
  puts "views: $views/wateree.lef, $views/wateree.v, $views/wateree.spef"
}
