# SPARE CELL CLUSTERS
# Each cluster holds the kinds that a metal-only fix is likely to need. Gate inputs, the
# flop's data and scan pins hang on the cluster's own tie cell, and outputs stay open. The
# flop is clocked from the level's clock port before the tree is built, so that the tree
# balances it with the other registers and a fix touches only its data pins. It is a scan
# flop, so a fix that takes it into use can also stitch it into a chain in metal.
set spare_kinds {
  inv0 INVx1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  buf0 BUFx2_ASAP7_75t_R
  buf1 BUFx2_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nor0 NOR2x1_ASAP7_75t_R
  nor1 NOR2x1_ASAP7_75t_R
  aoi0 AOI21x1_ASAP7_75t_R
  oai0 OAI21x1_ASAP7_75t_R
  xor0 XOR2x1_ASAP7_75t_R
  xor1 XOR2x1_ASAP7_75t_R
  ao0 AO22x1_ASAP7_75t_R
  ao1 AO22x1_ASAP7_75t_R
  flop0 SDFHx1_ASAP7_75t_R
  tiehi0 TIEHIx1_ASAP7_75t_R
  tielo0 TIELOx1_ASAP7_75t_R
}
set spare_tie_master TIELOx1_ASAP7_75t_R

# A standard cell of the design's logic, not a spare, tap or filler
proc spare_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} { return 0 }
  if {[string match spare_* [$inst getName]]} { return 0 }
  return [expr {![string match {TAP*} [$master getName]] && ![string match {FILL*} [$master getName]]}]
}

# Boxes in um that no cluster may stand in: blockages and macros with a margin, and the
# channels of under 12 um between two macros or partitions that face each other, drawn on
# past their ends by their width so that two channels that cross leave no gap
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [expr {[$box xMin] / $dbu - 0.5}] [expr {[$box yMin] / $dbu - 0.5}] \
      [expr {[$box xMax] / $dbu + 0.5}] [expr {[$box yMax] / $dbu + 0.5}]]
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set macro [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    lappend macros $macro
    lassign $macro x1 y1 x2 y2
    lappend boxes [list [expr {$x1 - 1.08}] [expr {$y1 - 1.08}] [expr {$x2 + 1.08}] [expr {$y2 + 1.08}]]
  }
  foreach a $macros {
    lassign $a ax1 ay1 ax2 ay2
    foreach b $macros {
      lassign $b bx1 by1 bx2 by2
      set x1 [expr {max($ax1, $bx1)}]
      set x2 [expr {min($ax2, $bx2)}]
      set gap [expr {$by1 - $ay2}]
      if {$x2 > $x1 && $gap >= 0 && $gap < 12.0} { lappend boxes [list [expr {$x1 - $gap}] $ay2 [expr {$x2 + $gap}] $by1] }
      set y1 [expr {max($ay1, $by1)}]
      set y2 [expr {min($ay2, $by2)}]
      set gap [expr {$bx1 - $ax2}]
      if {$y2 > $y1 && $gap >= 0 && $gap < 12.0} { lappend boxes [list $ax2 [expr {$y1 - $gap}] $bx1 [expr {$y2 + $gap}]] }
    }
  }
  return $boxes
}

proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
  }
  return 0
}

# PLACEMENT
# The logic's bounding box is cut into a grid with about three bins a cluster. A bin with
# logic gets an anchor at its logic cell nearest the bin's centroid, outside the keep-outs.
# The fullest bin is taken first, then each time the anchor farthest from those taken, so
# that the largest distance from the logic to a cluster stays small. The cells are laid out
# in two rows from the anchor and legalized with the rest by detailed placement.
proc place_spares {clusters clock_port {second_clock {}}} {
  global spare_kinds spare_tie_master
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set keepouts [spare_keepouts]

  set cells {}
  foreach inst [$block getInsts] {
    if {![spare_logic_cell $inst]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    if {[spare_inside $x $y $keepouts]} continue
    lappend cells [list $x $y]
  }
  set xs [lsort -real [lmap cell $cells {lindex $cell 0}]]
  set ys [lsort -real [lmap cell $cells {lindex $cell 1}]]
  set x0 [lindex $xs 0]
  set y0 [lindex $ys 0]
  set width [expr {[lindex $xs end] - $x0 + 0.01}]
  set height [expr {[lindex $ys end] - $y0 + 0.01}]

  # bins, dropping those with under a fifth of the mean count
  for {set n 1} {1} {incr n} {
    set columns [expr {max(1, int(round($n * sqrt($width / $height))))}]
    set rows [expr {max(1, int(round($n * sqrt($height / $width))))}]
    set bins [dict create]
    foreach cell $cells {
      lassign $cell x y
      set key [list [expr {int(($x - $x0) / $width * $columns)}] [expr {int(($y - $y0) / $height * $rows)}]]
      dict lappend bins $key $cell
    }
    set least [expr {[llength $cells] / [dict size $bins] / 5}]
    set candidates {}
    foreach key [lsort [dict keys $bins]] {
      set members [dict get $bins $key]
      if {[llength $members] < $least} continue
      set sum_x 0.0
      set sum_y 0.0
      foreach cell $members {
        set sum_x [expr {$sum_x + [lindex $cell 0]}]
        set sum_y [expr {$sum_y + [lindex $cell 1]}]
      }
      set centre_x [expr {$sum_x / [llength $members]}]
      set centre_y [expr {$sum_y / [llength $members]}]
      set best {}
      set best_distance 1e9
      foreach cell $members {
        set distance [expr {hypot([lindex $cell 0] - $centre_x, [lindex $cell 1] - $centre_y)}]
        if {$distance < $best_distance} {
          set best $cell
          set best_distance $distance
        }
      }
      lappend candidates [list [llength $members] {*}$best]
    }
    if {[llength $candidates] >= 3 * $clusters} break
  }

  # farthest first
  set candidates [lsort -decreasing -integer -index 0 $candidates]
  set anchors [list [lrange [lindex $candidates 0] 1 2]]
  while {[llength $anchors] < $clusters} {
    set far {}
    set far_distance -1.0
    foreach candidate $candidates {
      set distance [spare_nearest [lindex $candidate 1] [lindex $candidate 2] $anchors]
      if {$distance > $far_distance} {
        set far [lrange $candidate 1 2]
        set far_distance $distance
      }
    }
    lappend anchors $far
  }
  set anchors [lsort -command spare_order $anchors]

  set clock [[$block findBTerm $clock_port] getNet]
  set index 0
  foreach anchor $anchors {
    lassign $anchor anchor_x anchor_y

    set prefix [format spare_c%02d $index]
    set low [odb::dbNet_create $block ${prefix}_low]
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${prefix}_tie]
    [$tie findITerm L] connect $low
    set placed [list $tie]
    foreach {kind master_name} $spare_kinds {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
      lappend placed $inst
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock
        } else {
          $iterm connect $low
        }
      }
    }

    # two rows from the anchor, row by row
    set x [expr {$anchor_x}]
    set row_x [list $x $x]
    set count 0
    foreach inst $placed {
      set row [expr {$count % 2}]
      set x [lindex $row_x $row]
      set y [expr {$anchor_y + $row * 0.27}]
      $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
      $inst setPlacementStatus PLACED
      lset row_x $row [expr {$x + [[$inst getMaster] getWidth] / $dbu}]
      incr count
    }
    incr index
  }

  # SECOND CLOCK
  # Two more flops on the second clock's port, in the cluster nearest the mean place of that
  # clock's own loads, so that a new register of that domain needs no crossing
  set extra 0
  if {$second_clock ne ""} {
    set net [[$block findBTerm $second_clock] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x / $dbu}]
      set sum_y [expr {$sum_y + $y / $dbu}]
      incr loads
    }
    set centre [list [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]]
    set nearest 0
    set nearest_distance 1e9
    for {set cluster 0} {$cluster < [llength $anchors]} {incr cluster} {
      set anchor [lindex $anchors $cluster]
      set distance [expr {hypot([lindex $anchor 0] - [lindex $centre 0], [lindex $anchor 1] - [lindex $centre 1])}]
      if {$distance < $nearest_distance} {
        set nearest $cluster
        set nearest_distance $distance
      }
    }
    set prefix [format spare_c%02d $nearest]
    set low [$block findNet ${prefix}_low]
    lassign [lindex $anchors $nearest] x y
    foreach kind {pflop0 pflop1} {
      set inst [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] ${prefix}_$kind]
      foreach pin {D SI SE} { [$inst findITerm $pin] connect $low }
      [$inst findITerm CLK] connect $net
      set y [expr {$y + 0.54}]
      $inst setLocation [expr {int(round($x * $dbu))}] [expr {int(round($y * $dbu))}]
      $inst setPlacementStatus PLACED
      incr extra
    }
    puts "spares: 2 flops on $second_clock in cluster $prefix, [format %.1f $nearest_distance] um from the mean place of its $loads loads"
  }
  global_connect
  spare_keep
  puts "spares: $index clusters, [expr {$index * ([llength $spare_kinds] / 2 + 1) + $extra}] cells, grid $columns x $rows, [llength $candidates] bins with logic"
}

proc spare_order {a b} {
  lassign $a ax ay
  lassign $b bx by
  if {$ay != $by} { return [expr {$ay < $by ? -1 : 1}] }
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}

# KEEPING
# Gates, tie cells and tie nets are kept from every repair. The flops are left free, since
# the tree builder stops on a kept sink (ODB-0370).
proc spare_keep {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} continue
    if {[string match *flop* [$inst getName]]} continue
    $inst setDoNotTouch 1
  }
  foreach net [$block getNets] {
    if {[string match spare_c*_low [$net getName]]} { $net setDoNotTouch 1 }
  }
}

# REACH
# The largest distance to the nearest cluster's flop from a logic cell, apart for cells in the
# keep-outs (the top's channels hold repeaters and port stages), and from a point of the free
# rows (a 2 um lattice outside macros and hard blockages)
proc report_spares {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set anchors {}
  set kinds [dict create]
  foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} continue
    dict incr kinds [[$inst getMaster] getName]
    if {[string match *_flop0 [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend anchors [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
  }
  set keepouts [spare_keepouts]
  set worst_cell 0.0
  set worst_kept 0.0
  set kept 0
  foreach inst [$block getInsts] {
    if {![spare_logic_cell $inst]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x / $dbu}]
    set y [expr {$y / $dbu}]
    set distance [spare_nearest $x $y $anchors]
    if {[spare_inside $x $y $keepouts]} {
      set worst_kept [expr {max($worst_kept, $distance)}]
      incr kept
    } else {
      set worst_cell [expr {max($worst_cell, $distance)}]
    }
  }
  set blocked {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  set worst_row 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    for {set x [expr {[$box xMin] / $dbu + 1.0}]} {$x < [$box xMax] / $dbu} {set x [expr {$x + 2.0}]} {
      if {[spare_inside $x $y $blocked]} continue
      set worst_row [expr {max($worst_row, [spare_nearest $x $y $anchors])}]
    }
  }
  set inside 0
  foreach anchor $anchors {
    if {[spare_inside {*}$anchor $keepouts]} { incr inside }
  }
  puts "spares: [llength $anchors] clusters, $inside of them in keep-outs"
  puts "spares: reach [format %.1f $worst_cell] um from logic cells outside the keep-outs, [format %.1f $worst_kept] um from the $kept inside them, [format %.1f $worst_row] um from row points"
  dict for {master count} $kinds { puts "spares: $count $master" }
}

proc spare_nearest {x y anchors} {
  set best 1e9
  foreach anchor $anchors {
    set best [expr {min($best, hypot($x - [lindex $anchor 0], $y - [lindex $anchor 1]))}]
  }
  return $best
}
