source [file dirname [file normalize [info script]]]/setup.tcl
read_db $build/5_fill.odb
set final $build/final
file mkdir $final

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches from the database
write_db $final/wateree.odb
write_def $final/wateree.def
write_verilog $final/wateree.v
write_verilog -include_pwr_gnd $final/wateree_pg.v

# PARASITICS
# The kit has one set of extraction rules, so every corner reads the same file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/wateree.spef

# SIZE
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    if {![string match TAPCELL* [$master getName]]} { incr cells }
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts [format "stage final: die %.3f x %.3f um (%.0f um2), %d cells of %.0f um2 with taps, macros %.0f um2, utilization %.1f%%" \
  $die_w $die_h [expr {$die_w * $die_h}] $cells $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
