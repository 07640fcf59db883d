# OUTLINE, MACROS, CELL DENSITY AND PINS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMin]) / $dbu}]
set die_y1 [expr {double([$die yMin]) / $dbu}]
set die_x2 [expr {double([$die xMax]) / $dbu}]
set die_y2 [expr {double([$die yMax]) / $dbu}]

# The margins keep the density legend and the names of macros at the edge
# inside the picture
set margin [expr {0.02 * ($die_x2 - $die_x1)}]
set area [list [expr {$die_x1 - 2 * $margin}] [expr {$die_y1 - $margin}] \
  [expr {$die_x2 + 7 * $margin}] [expr {$die_y2 + $margin}]]
set width $::env(PICTURE_WIDTH)
set scale [expr {([lindex $area 2] - [lindex $area 0]) / $width}]

# wiring and single cells hidden
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false

# density of the placed cells, fillers and decaps excluded
set bin [expr {max(1, round(12 * $scale))}]
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX $bin
gui::set_heatmap Placement GridY $bin
gui::set_heatmap Placement ShowLegend 1

# Macro names, one line per level of hierarchy, with the memory's own
# instance left off
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set lines [split [regsub {\.u_ram$} [string map {\\ {}} [$inst getName]] {}] .]
  set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu) + ([llength $lines] - 1) * 6 * $scale}]
  foreach line $lines {
    gui::add_label $x $y $line center white 9
    set y [expr {$y - 12 * $scale}]
  }
}

# Spare cell clusters, marked at their flops
foreach inst [$block getInsts] {
  if {![string match spare_c*_flop0 [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
  set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
  gui::add_label $x $y "S" center yellow 11
}

save_image -area $area -width $width $::env(PICTURE_PNG)
