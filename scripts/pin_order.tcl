# Pin order of one level from its final DEF: every port with its edge, layer,
# position and place along the edge. At the top, the partition pins joined by
# one net are also listed side by side, with their positions on the die.
foreach lef $::env(PIN_LEFS) { read_lef $lef }
read_def $::env(PIN_DEF)
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc um {value} { format %.3f [expr {double($value) / $::units}] }

# Edge of a shape: the die edge it touches, else the nearest one
proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  lassign $::die_box left bottom right top
  set gaps [list west [expr {$x0 - $left}] east [expr {$right - $x1}] south [expr {$y0 - $bottom}] north [expr {$top - $y1}]]
  set best ""
  foreach {edge gap} $gaps {
    if {$best eq "" || $gap < $best_gap} { set best $edge; set best_gap $gap }
  }
  return $best
}

# PORTS
set rows {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set edge [edge_of $shape]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] $x $y]
      break
    }
    break
  }
}
if {![llength $rows]} {
  puts "FAIL pin order: no ports with shapes in $::env(PIN_DEF)"
  exit 1
}

# West and east edges are ordered from south to north, south and north from west to east
set channel [open $::env(PIN_OUT) w]
puts $channel "port,direction,edge,layer,x_um,y_um,order"
set counts {}
foreach edge {west east south north} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name direction layer x y
    puts $channel [join [list $name $direction $edge $layer [um $x] [um $y] [incr order]] ,]
  }
  lappend counts "$edge $order"
}
close $channel
puts "pin order: [llength $rows] ports of [$block getName] ([join $counts {, }]), die [um [lindex $die_box 2]] x [um [lindex $die_box 3]] um"

# FACING PARTITION PINS
if {![info exists ::env(PIN_FACING)]} { exit 0 }
proc is_partition {inst} { expr {[[$inst getMaster] getName] in {lane_engine vl_arbiter}} }
proc iterm_place {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set channel [open $::env(PIN_FACING) w]
puts $channel "repeaters,sender,sender_pin,sender_orient,sender_x_um,sender_y_um,receiver,receiver_pin,receiver_orient,receiver_x_um,receiver_y_um,dx_um,dy_um"
# Each partition output is followed through the top's buffers and inverters to
# the partition inputs that it drives
proc is_repeater {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }
proc driven_inputs {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_partition $inst]} {
      lappend found [list $iterm $depth]
    } elseif {[is_repeater $inst] && $depth < 12} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[driven_inputs [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}
set pairs {}
foreach inst [$block getInsts] {
  if {![is_partition $inst]} continue
  foreach sender [$inst getITerms] {
    if {![$sender isOutputSignal] || [$sender getNet] eq "NULL"} continue
    foreach found [driven_inputs [$sender getNet] 0] {
      lassign $found receiver depth
      lassign [iterm_place $sender] sx sy
      lassign [iterm_place $receiver] rx ry
      set to [$receiver getInst]
      lappend pairs [list [$inst getName] [[$sender getMTerm] getName] [$inst getOrient] $sx $sy \
        [$to getName] [[$receiver getMTerm] getName] [$to getOrient] $rx $ry $depth]
    }
  }
}
foreach pair [lsort -index 1 [lsort -index 0 $pairs]] {
  lassign $pair from from_pin from_orient sx sy to to_pin to_orient rx ry depth
  puts $channel [join [list $depth $from $from_pin $from_orient [um $sx] [um $sy] $to $to_pin $to_orient [um $rx] [um $ry] \
    [um [expr {$rx - $sx}]] [um [expr {$ry - $sy}]]] ,]
}
close $channel
set direct [llength [lsearch -all -index 10 $pairs 0]]
puts "pin order: [llength $pairs] partition pin pairs joined at the top, $direct of them by a bare wire"
if {![llength $pairs]} {
  puts "FAIL pin order: no partition pins joined at the top"
  exit 1
}
