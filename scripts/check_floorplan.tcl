# Floor plan and scan targets of one level, read from its placed DEF.
# Environment: CHECK_LEVEL (lane_engine, vl_arbiter or wateree), CHECK_DEF,
# CHECK_LEFS (partition abstracts, for the top), PLATFORM_DIR.
# Prints one PASS or FAIL line per item and exits 1 on any failure.

set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0
set pending_rows {}

proc result {item ok detail} {
  global failures pending_rows level
  set key "floorplan.$level.$item"
  if {$ok} {
    if {[dict exists $pending_rows $key]} {
      puts "FAIL $item: passes but is still listed in signoff/pending ($detail)"
      incr failures
    } else {
      puts "PASS $item: $detail"
    }
  } elseif {[dict exists $pending_rows $key]} {
    puts "FAIL $item: $detail (pending: [dict get $pending_rows $key])"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  puts "floorplan check: $failures failure(s)"
  exit [expr {$failures > 0}]
}

# INPUTS
set level $::env(CHECK_LEVEL)
if {$level ni {lane_engine vl_arbiter wateree}} {
  result inputs 0 "unknown level $level"
  finish
}
if {[file exists $root/signoff/pending]} {
  set file [open $root/signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(floorplan\.\S+)\s+(.*)$} $line -> key reason]} { dict set pending_rows $key $reason }
  }
  close $file
}
set def $::env(CHECK_DEF)
set platform $::env(PLATFORM_DIR)
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} { lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  lappend lefs $platform/lef/$macro.lef
}
if {[info exists ::env(CHECK_LEFS)]} { lappend lefs {*}$::env(CHECK_LEFS) }
set missing {}
foreach file [concat $lefs [list $def]] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing] > 0} {
  result inputs 0 "missing [join $missing {, }]"
  finish
}
source $root/flow/wateree/settings.tcl
foreach lef $lefs { read_lef $lef }
read_def $def
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  result inputs 0 "$def holds no design $level"
  finish
}
result inputs 1 "$def"

# HELPERS
set dbu [$block getDbUnitsPerMicron]
proc um {value} { global dbu; format %.3f [expr {double($value) / $dbu}] }
proc dbu {microns} { global dbu; expr {round($microns * $dbu)} }
proc multiple {value quantum} {
  set steps [expr {double($value) / $quantum}]
  expr {abs($steps - round($steps)) < 1e-6}
}
proc master_of {inst} { [$inst getMaster] getName }
proc is_filler {master} { regexp {^(FILLER|DECAP)} $master }

# track grid of the top per layer: offset and pitch, in dbu
set top_tracks {}
if {$level eq "wateree"} {
  foreach grid [$block getTrackGrids] {
    set xs [$grid getGridX]
    if {[llength $xs] > 1} {
      dict set top_tracks [[$grid getTechLayer] getName] [list [lindex $xs 0] [expr {[lindex $xs 1] - [lindex $xs 0]}]]
    }
  }
} else {
  # the partition plan's own track file, read without making tracks
  proc make_tracks {layer args} {
    global top_tracks dbu
    array set option $args
    dict set top_tracks $layer [list [expr {round($option(-x_offset) * $dbu)}] [expr {round($option(-x_pitch) * $dbu)}]]
  }
  source $root/flow/common/tracks.tcl
}
proc on_track {layer x} {
  global top_tracks
  if {![dict exists $top_tracks $layer]} { return 0 }
  lassign [dict get $top_tracks $layer] offset pitch
  expr {($x - $offset) % $pitch == 0}
}

# bbox centre of a shape list {x1 y1 x2 y2}
proc centre {box} {
  lassign $box x1 y1 x2 y2
  list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}
proc bterm_shape {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

set die [$block getDieArea]
set die_w [$die dx]
set die_h [$die dy]

# OUTLINE
switch $level {
  lane_engine { set plan_w $le_width; set plan_h $le_height }
  vl_arbiter { set plan_w $va_width; set plan_h $va_height }
  wateree { set plan_w $die_width; set plan_h $die_height }
}
set ok [expr {$die_w == [dbu $plan_w] && $die_h == [dbu $plan_h]}]
if {$level ne "wateree"} {
  set ok [expr {$ok && [multiple [um $die_w] $x_quantum] && [multiple [um $die_h] $y_quantum]}]
}
result outline $ok "[um $die_w] x [um $die_h] um, plan [format %.3f $plan_w] x [format %.3f $plan_h]"

# OUTLINE AT RTL FREEZE
# Width and height of each level from the table in the specification's
# section RTL freeze. A table that can't be read fails the item.
proc freeze_outline {file level} {
  if {![file readable $file]} { return [list 0 "cannot read $file"] }
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set start [lsearch -exact $lines "RTL freeze"]
  if {$start < 0 || ![regexp {^-{3,}$} [lindex $lines $start+1]]} { return [list 0 "no section RTL freeze"] }
  set rows {}
  set in_table 0
  foreach line [lrange $lines $start+2 end] {
    if {[regexp {^[-=~^]{3,}$} $line]} break
    if {[regexp {^\.\. list-table::} $line]} { set in_table 1; continue }
    if {!$in_table} continue
    if {[regexp {^\s+\* - (.*)$} $line -> cell]} {
      lappend rows [list [string trim $cell]]
    } elseif {[regexp {^\s+- (.*)$} $line -> cell] && [llength $rows] > 0} {
      lset rows end [concat [lindex $rows end] [list [string trim $cell]]]
    } elseif {[llength $rows] > 0 && ![regexp {^\s} $line] && $line ne ""} {
      break
    }
  }
  if {[llength $rows] < 2} { return [list 0 "no outline table in section RTL freeze"] }
  set header [lindex $rows 0]
  set width_column [lsearch -exact $header "width (um)"]
  set height_column [lsearch -exact $header "height (um)"]
  if {[lindex $header 0] ne "level" || $width_column < 0 || $height_column < 0} {
    return [list 0 "table header [join $header {, }] lacks level, width (um) or height (um)"]
  }
  foreach row [lrange $rows 1 end] {
    if {![regexp "^``$level``" [lindex $row 0]]} continue
    set width [lindex $row $width_column]
    set height [lindex $row $height_column]
    if {![string is double -strict $width] || ![string is double -strict $height]} {
      return [list 0 "row $level has width '$width' and height '$height'"]
    }
    return [list 1 $width $height]
  }
  return [list 0 "no row for $level"]
}
set spec [expr {[info exists ::env(CHECK_SPEC)] ? $::env(CHECK_SPEC) : "$root/doc/specification.rst"}]
set frozen [freeze_outline $spec $level]
if {[lindex $frozen 0]} {
  lassign $frozen -> spec_w spec_h
  result outline_freeze [expr {$die_w == [dbu $spec_w] && $die_h == [dbu $spec_h]}] \
    "[um $die_w] x [um $die_h] um, RTL freeze $spec_w x $spec_h"
} else {
  result outline_freeze 0 "specification table unreadable: [lindex $frozen 1]"
}

# UTILIZATION
# Cells and macros inside the outline over its area. At the top the outline
# is the die less the partitions.
set cell_area 0
set macro_area 0
set partition_area 0
set blocks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_filler [$master getName]]} continue
  set area [expr {wide([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend blocks $inst
    if {[$master getName] in {lane_engine vl_arbiter}} {
      incr partition_area $area
    } else {
      incr macro_area $area
    }
  } else {
    lappend cells $inst
    incr cell_area $area
  }
}
set area [expr {wide($die_w) * $die_h - $partition_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $area}]
set detail [format "%.2f%% (cells %.0f um2, macros %.0f um2, area %.0f um2)" $utilization \
  [expr {$cell_area / double($dbu * $dbu)}] [expr {$macro_area / double($dbu * $dbu)}] [expr {$area / double($dbu * $dbu)}]]
if {$level eq "wateree"} {
  result utilization [expr {$cell_area > 0 && $utilization <= 70.0}] "$detail, at most 70% in the top's own area"
} else {
  result utilization [expr {abs($utilization - 56.0) <= 3.0}] "$detail, plan 56% +-3"
}

# KEEP-OUTS
# No placement row, and so no cell once legalized, within a macro's halo or a
# partition's margin at the top
set halo [dbu [expr {$level eq "wateree" ? $sram_halo : 1.0}]]
set violations {}
set rows [$block getRows]
foreach macro $blocks {
  set box [$macro getBBox]
  set margin [expr {[master_of $macro] in {lane_engine vl_arbiter} ? [dbu $partition_halo] : $halo}]
  set x1 [expr {[$box xMin] - $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  foreach row $rows {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x2 && [$rbox xMax] > $x1 && [$rbox yMin] < $y2 && [$rbox yMax] > $y1} {
      lappend violations "[$row getName] within [um $margin] um of [$macro getName]"
    }
  }
}
result keepouts [expr {[llength $rows] > 0 && [llength $violations] == 0}] \
  "[llength $rows] rows, [llength $violations] inside halos[expr {[llength $violations] ? ", first [lindex $violations 0]" : ""}]"

# ROUTING LAYERS
# Signal wires and pins up to M6 in a partition and M7 at the top; supply
# wiring up to M6 in a partition, M8 and M9 only for supplies at the top.
set top_signal [expr {$level eq "wateree" ? 7 : 6}]
set top_supply [expr {$level eq "wateree" ? 9 : 6}]
proc layer_number {name} { expr {[regexp {^M(\d+)$} $name -> n] ? $n : 0} }
set high {}
foreach net [$block getNets] {
  set limit [expr {[$net isSpecial] && [$net getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {[layer_number $layer] > $limit} { lappend high [$net getName]; break }
    }
  }
}
# routed wires of the regular nets, as the DEF's NETS section gives them
set file [open $def]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
set routed_layers {}
if {$start >= 0 && $end > $start} {
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)} [string range $text $start $end]] {
    dict incr routed_layers $layer
    if {[layer_number $layer] > $top_signal} { lappend high "a signal wire on $layer" }
  }
}
unset text
foreach bterm [$block getBTerms] {
  set shape [bterm_shape $bterm]
  if {$shape eq ""} continue
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
  if {[layer_number [lindex $shape 0]] > $limit} { lappend high "pin [$bterm getName]" }
}
set settings_ok [expr {$top_max_layer eq "M7" && $partition_max_layer eq "M6"}]
result layers [expr {$settings_ok && [llength [$block getNets]] > 0 && [llength [lsort -unique $high]] == 0}] \
  "signals up to M$top_signal, supplies up to M$top_supply; signal wiring on [expr {[dict size $routed_layers] ? [lsort [dict keys $routed_layers]] : "no layer yet"}]; [llength [lsort -unique $high]] net(s) or wire(s) above[expr {[llength $high] ? ", first [lindex $high 0]" : ""}]"

# MACRO ORIENTATION
# At the top the attribute SRAMs are mirrored so their pins face east. In a
# partition each macro's pin edge faces the pin edge of its pair, or open logic.
proc pin_side {inst} {
  expr {[$inst getOrient] in {MY R180} ? "east" : "west"}
}
set wrong {}
set memories {}
foreach macro $blocks {
  if {[master_of $macro] ni {lane_engine vl_arbiter}} { lappend memories $macro }
}
foreach macro $memories {
  if {$level eq "wateree"} {
    if {[master_of $macro] ne $attr_sram_master || [$macro getOrient] ne "MY"} {
      lappend wrong "[$macro getName] [$macro getOrient]"
    }
    continue
  }
  set box [$macro getBBox]
  set side [pin_side $macro]
  set facing {}
  set nearest {}
  foreach other $memories {
    if {$other eq $macro} continue
    set obox [$other getBBox]
    if {[$obox yMin] >= [$box yMax] || [$obox yMax] <= [$box yMin]} continue
    set gap [expr {$side eq "west" ? [$box xMin] - [$obox xMax] : [$obox xMin] - [$box xMax]}]
    if {$gap >= 0 && ($nearest eq "" || $gap < $nearest)} { set nearest $gap; set facing $other }
  }
  if {$facing ne "" && $nearest < [dbu 20.0] && [pin_side $facing] eq $side} {
    lappend wrong "[$macro getName] pins face the back of [$facing getName]"
  }
}
result macro_orientation [expr {[llength $memories] > 0 && [llength $wrong] == 0}] \
  "[llength $memories] macro(s)[expr {[llength $wrong] ? ", [join $wrong {; }]" : ", pin edges facing their channels"}]"

# PARTITION-LEVEL PINS
# Edges and ends of the partition's own pins, and their tracks in every place
# and orientation that the top gives it.
proc place_x {x origin width orient} {
  expr {$orient in {MY R180} ? $origin + $width - $x : $origin + $x}
}
proc place_y {y origin height orient} {
  expr {$orient in {MX R180} ? $origin + $height - $y : $origin + $y}
}
if {$level ne "wateree"} {
  set bad_side {}
  set bad_track {}
  set placements {}
  if {$level eq "lane_engine"} {
    dict for {index slot} $engine_slot {
      lassign $slot row side orient
      set x [expr {$side eq "west" ? $le_west_x : $le_east_x}]
      set y [expr {$row eq "north" ? $north_row_y : $south_row_y}]
      lappend placements [list [dbu $x] [dbu $y] $orient]
    }
  } else {
    lappend placements [list [dbu $va_x] [dbu $middle_row_y] $va_orient]
  }
  set half [expr {$die_w / 2}]
  set inner_min $die_w
  set outer_max 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shape [bterm_shape $bterm]
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {[lindex $shape 0] ne "M6"} { lappend bad_side "$name on [lindex $shape 0]" }
      continue
    }
    if {$shape eq ""} { lappend bad_side "$name unplaced"; continue }
    lassign $shape layer x1 y1 x2 y2
    lassign [centre [lrange $shape 1 end]] x y
    set on_south [expr {$y1 == 0}]
    set on_north [expr {$y2 == $die_h}]
    if {$level eq "lane_engine"} {
      if {[regexp {^(cand_data|grant_|ret_)} $name]} {
        if {!$on_south || $x < $half} { lappend bad_side "$name not at the inner end of the south edge" }
        set inner_min [expr {min($inner_min, $x)}]
      } elseif {[regexp {^enq_} $name]} {
        if {!$on_south || $x > $half} { lappend bad_side "$name not at the outer end of the south edge" }
        set outer_max [expr {max($outer_max, $x)}]
      }
    } else {
      if {[regexp {^le([0-3])_} $name -> engine]} {
        lassign [dict get $engine_slot $engine] row side
        set edge_ok [expr {$row eq "north" ? $on_north : $on_south}]
        set end_ok [expr {$side eq "west" ? $x < $half : $x > $half}]
        if {!$edge_ok || !$end_ok} { lappend bad_side "$name not on the $row edge, $side half" }
      } elseif {[regexp {^(desc_|cr_)} $name] && $x1 != $die_w && $x2 != $die_w} {
        lappend bad_side "$name not on the east edge"
      }
    }
    foreach placement $placements {
      lassign $placement ox oy orient
      if {$layer in {M3 M5 M7}} {
        set die_x [place_x $x $ox $die_w $orient]
        if {![on_track $layer $die_x]} { lappend bad_track "$name at [um $die_x] ($orient)" }
      }
    }
  }
  # facing pins: each engine pin on its planned slot, and each arbiter pin at
  # the die x of the engine pin it faces
  set slots {}
  foreach port [le_arbiter_ports] x [le_arbiter_slots] { dict set slots $port [dbu $x] }
  set bad_face {}
  set faced 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set shape [bterm_shape $bterm]
    if {$shape eq ""} continue
    lassign [centre [lrange $shape 1 end]] x y
    if {$level eq "lane_engine" && [dict exists $slots $name]} {
      incr faced
      if {$x != [dict get $slots $name]} { lappend bad_face "$name at [um $x], slot [um [dict get $slots $name]]" }
    } elseif {$level eq "vl_arbiter" && [regexp {^le([0-3])_(cand|grant|ret)(.*)$} $name -> engine kind rest]} {
      set port [expr {$kind eq "cand" ? "cand_data$rest" : "${kind}$rest"}]
      if {![dict exists $slots $port]} { lappend bad_face "$name has no engine slot"; continue }
      lassign [dict get $engine_slot $engine] row side orient
      set origin [dbu [expr {$side eq "west" ? $le_west_x : $le_east_x}]]
      set engine_x [place_x [dict get $slots $port] $origin [dbu $le_width] $orient]
      incr faced
      if {[dbu $va_x] + $x != $engine_x} { lappend bad_face "$name at [um [expr {[dbu $va_x] + $x}]], engine pin at [um $engine_x]" }
    }
  }
  result pins_facing [expr {$faced > 0 && [llength $bad_face] == 0}] \
    "$faced pins against the plan's slots, [llength $bad_face] off[expr {[llength $bad_face] ? ", first [lindex $bad_face 0]" : ""}]"
  if {$level eq "lane_engine" && $inner_min <= $outer_max} {
    lappend bad_side "candidate pins do not lie east of the enqueue pins"
  }
  result pin_sides [expr {[$block getBTerms] ne "" && [llength $bad_side] == 0}] \
    "[llength [$block getBTerms]] pins, [llength $bad_side] misplaced[expr {[llength $bad_side] ? ", first [lindex $bad_side 0]" : ""}]"
  result pins_on_track [expr {[llength $bad_track] == 0}] \
    "[llength $placements] placement(s), [llength $bad_track] pin(s) off the top's tracks[expr {[llength $bad_track] ? ", first [lindex $bad_track 0]" : ""}]"
}

# SUPPLY STRAPS
# A partition's M6 supply straps: VDD centred on 1.08 + 4.32k and VSS on
# 3.24 + 4.32k from its lower edge, a pattern that mirrors onto itself, so the
# top's M8 straps lie over straps of their own net in all four orientations.
if {$level ne "wateree"} {
  set pitch [dbu $m6_strap_pitch]
  set expected [dict create VDD [dbu $m6_vdd_offset] VSS [dbu [expr {$m6_vdd_offset + $m6_strap_pitch / 2}]]]
  set counts {}
  set off {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getName]
    if {![dict exists $expected $net]} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6" || [$box getDX] < $die_w / 2} continue
        dict incr counts $net
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($y - [dict get $expected $net]) % $pitch != 0} { lappend off "$net strap at [um $y]" }
      }
    }
  }
  set ok [expr {[dict exists $counts VDD] && [dict exists $counts VSS] && [llength $off] == 0}]
  result supply_straps $ok "[expr {[dict exists $counts VDD] ? [dict get $counts VDD] : 0}] VDD and\
 [expr {[dict exists $counts VSS] ? [dict get $counts VSS] : 0}] VSS M6 straps, [llength $off] off the pattern[expr {[llength $off] ? ", first [lindex $off 0]" : ""}]"
}

# TOP-LEVEL PLACEMENT
# Partitions by query: engine n drives the arbiter's le<n>_cand bus.
if {$level eq "wateree"} {
  set arbiter {}
  set engines {}
  foreach inst $blocks {
    switch [master_of $inst] { vl_arbiter { set arbiter $inst } lane_engine { lappend engines $inst } }
  }
  set bad_place {}
  set expected {}
  foreach engine $engines {
    # The top's repair may buffer some bits of the bus, so any bit wired straight across names it
    set index {}
    foreach iterm [$engine getITerms] {
      if {$index ne ""} break
      if {![string match "cand_*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[master_of [$load getInst]] eq "vl_arbiter"} { regexp {^le([0-3])_cand} [[$load getMTerm] getName] -> index }
      }
    }
    if {$index eq ""} { lappend bad_place "[$engine getName] drives no arbiter candidate bus"; continue }
    lassign [dict get $engine_slot $index] row side orient
    set x [expr {$side eq "west" ? $le_west_x : $le_east_x}]
    set y [expr {$row eq "north" ? $north_row_y : $south_row_y}]
    dict set expected [$engine getName] [list [dbu $x] [dbu $y] $orient]
  }
  if {$arbiter ne ""} { dict set expected [$arbiter getName] [list [dbu $va_x] [dbu $middle_row_y] $va_orient] }
  foreach inst [concat $engines $arbiter] {
    if {![dict exists $expected [$inst getName]]} continue
    lassign [dict get $expected [$inst getName]] x y orient
    set box [$inst getBBox]
    set got "[um [$box xMin]] [um [$box yMin]] [$inst getOrient]"
    if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orient} {
      lappend bad_place "[$inst getName] at $got, plan [um $x] [um $y] $orient"
    }
    if {![multiple [um [$box xMin]] $x_quantum] || ![multiple [um [$box yMin]] $y_quantum]} {
      lappend bad_place "[$inst getName] origin off the grid"
    }
  }
  set count_ok [expr {[llength $engines] == 4 && $arbiter ne ""}]
  result partitions [expr {$count_ok && [llength $bad_place] == 0}] \
    "[llength $engines] engines and [expr {$arbiter ne ""}] arbiter[expr {[llength $bad_place] ? ", [lindex $bad_place 0]" : " at their planned origins and orientations"}]"

  # channels beside every partition, at most 8 um to its next neighbour
  set wide {}
  foreach a $blocks {
    if {[master_of $a] ni {lane_engine vl_arbiter}} continue
    set box_a [$a getBBox]
    foreach b $blocks {
      if {$a eq $b} continue
      set box_b [$b getBBox]
      set overlap_y [expr {[$box_b yMin] < [$box_a yMax] && [$box_b yMax] > [$box_a yMin]}]
      set overlap_x [expr {[$box_b xMin] < [$box_a xMax] && [$box_b xMax] > [$box_a xMin]}]
      set gap {}
      if {$overlap_y && [$box_b xMin] >= [$box_a xMax]} { set gap [expr {[$box_b xMin] - [$box_a xMax]}] }
      if {$overlap_y && [$box_a xMin] >= [$box_b xMax]} { set gap [expr {[$box_a xMin] - [$box_b xMax]}] }
      if {$overlap_x && [$box_b yMin] >= [$box_a yMax]} { set gap [expr {[$box_b yMin] - [$box_a yMax]}] }
      if {$gap ne "" && $gap > [dbu 8.0] && $gap < [dbu 20.0]} {
        lappend wide "[$a getName] to [$b getName] [um $gap] um"
      }
    }
  }
  result channels [expr {$count_ok && [llength $wide] == 0}] \
    "[expr {[llength $wide] ? [join $wide {; }] : "every channel beside a partition at most 8 um"}]"

  # pins of the partitions on the top's tracks, and facing pins at one x
  set bad_track {}
  set bad_face {}
  set checked 0
  foreach inst $blocks {
    if {[master_of $inst] ni {lane_engine vl_arbiter}} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set layer {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { set layer [[$box getTechLayer] getName]; break }
        break
      }
      if {$layer ni {M3 M5 M7}} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr checked
      if {![on_track $layer $x]} { lappend bad_track "[$inst getName]/[$mterm getName] at [um $x]" }
      if {[master_of $inst] eq "vl_arbiter" && [regexp {^le[0-3]_} [$mterm getName]] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[master_of [$other getInst]] ne "lane_engine"} continue
          set obox [$other getBBox]
          set ox [expr {([$obox xMin] + [$obox xMax]) / 2}]
          if {$ox != $x} { lappend bad_face "[$mterm getName] at [um $x], engine pin at [um $ox]" }
        }
      }
    }
  }
  result pins_on_track [expr {$checked > 0 && [llength $bad_track] == 0}] \
    "$checked partition pins, [llength $bad_track] off track[expr {[llength $bad_track] ? ", first [lindex $bad_track 0]" : ""}]"
  result pins_facing [expr {$checked > 0 && [llength $bad_face] == 0}] \
    "[llength $bad_face] arbiter pin(s) not facing their engine pin[expr {[llength $bad_face] ? ", first [lindex $bad_face 0]" : ""}]"

  # top pins by edge
  set bad_side {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shape [bterm_shape $bterm]
    if {$shape eq ""} { lappend bad_side "$name unplaced"; continue }
    lassign $shape layer x1 y1 x2 y2
    lassign [centre [lrange $shape 1 end]] x y
    if {[string match db_* $name]} {
      set ok [expr {$x1 == 0}]
    } elseif {[regexp {^(desc_|cr_)} $name]} {
      set ok [expr {$x2 == $die_w}]
    } elseif {$name eq "clk"} {
      set ok [expr {$y1 == 0 && $x > [dbu [expr {$le_west_x + $le_width}]] && $x < [dbu $le_east_x]}]
    } else {
      set ok [expr {$y1 == 0 && $x < [dbu $le_west_x]}]
    }
    if {!$ok} { lappend bad_side "$name at [um $x] [um $y]" }
  }
  set signal_pins [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1} }]]
  result pin_sides [expr {$signal_pins > 0 && [llength $bad_side] == 0}] \
    "$signal_pins pins, [llength $bad_side] misplaced[expr {[llength $bad_side] ? ", first [lindex $bad_side 0]" : ""}]"
}

# SCAN CHAINS
# Every flop but the four reset synchronizer flops of the top and the spares is a scan flop
# on a chain from a scan input port to a scan output port. A chain passes
# buffers and gates, and at the top the partitions' own chains.
proc is_flop {master} { regexp {^(DFF|SDF)} $master }
proc is_scan_flop {master} { regexp {^SDF} $master }
proc is_latch {master} { regexp {^DLL|^DHL} $master }

# a cell with one signal input and one output, such as a buffer or inverter
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    switch [$mterm getIoType] { INPUT { incr inputs } OUTPUT { incr outputs } }
  }
  expr {$inputs == 1 && $outputs == 1 && ![$inst isBlock]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# scan element next in the chain from a net, through up to sixteen levels of
# repeaters and gates: {flop INST} {latch INST} {partition ITERM} {port BTERM}
proc next_elements {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_(out|apb_out)} [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [master_of $inst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_latch $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {$master in {lane_engine vl_arbiter} && [string match scan_in* $pin]} {
      lappend found [list partition $iterm]
    } elseif {$depth < 16 && ([is_repeater $inst] || [regexp {^(AND|OR)} $master])} {
      set out [output_net $inst]
      if {$out ne "NULL"} { lappend found {*}[next_elements $out [expr {$depth + 1}]] }
    }
  }
  return $found
}

# Spare scan flops stand outside the chains until a fix takes one into use
set flops {}
set plain {}
set spares 0
foreach inst [$block getInsts] {
  set master [master_of $inst]
  if {![is_flop $master]} continue
  if {[is_scan_flop $master] && [string match spare_c* [$inst getName]]} {
    incr spares
  } elseif {[is_scan_flop $master]} {
    dict set flops [$inst getName] 0
  } else {
    lappend plain $inst
  }
}
set synchronizers [llength [lmap inst $plain { expr {[string match DFFASRHQN* [master_of $inst]] ? $inst : [continue]} }]]
set allowed_plain [expr {$level eq "wateree" ? 4 : 0}]
set chain_report {}
set chain_faults {}
set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[regexp {^scan_(in|apb_in)} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach input $inputs {
  set net [[$block findBTerm $input] getNet]
  set length 0
  set partitions 0
  set latches 0
  set end {}
  set steps 0
  while {$net ne "NULL" && $steps < 100000} {
    incr steps
    set next [next_elements $net 0]
    if {[llength $next] != 1} {
      lappend chain_faults "$input: [llength $next] successors after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      port { set end [$object getName]; break }
      flop {
        if {[dict get $flops [$object getName]]} { lappend chain_faults "$input: [$object getName] on two chains"; break }
        dict set flops [$object getName] 1
        incr length
        set net [[$object findITerm QN] getNet]
      }
      latch { incr latches; set net [[$object findITerm Q] getNet] }
      partition {
        incr partitions
        set out [regsub {scan_in} [[$object getMTerm] getName] scan_out]
        set net [[[$object getInst] findITerm $out] getNet]
      }
    }
  }
  if {$end eq ""} { lappend chain_faults "$input ends nowhere" }
  lappend chain_report "$input->$end $length flops[expr {$partitions ? " +$partitions partition chain" : ""}]"
  if {$level eq "wateree" && [regexp {^scan_in} $input] && ($partitions != 1 || $latches < 1)} {
    lappend chain_faults "$input passes $partitions partition chain(s) with $latches lockup latch(es)"
  }
}
set off_chain [llength [lmap {name on} $flops { expr {$on ? [continue] : $name} }]]
set stitched [expr {[llength $inputs] > 0 && [dict size $flops] > 0}]
set ok [expr {$stitched && $off_chain == 0 && [llength $chain_faults] == 0
  && [llength $plain] == $allowed_plain && $synchronizers == $allowed_plain}]
result scan $ok "[dict size $flops] scan flops, $off_chain off every chain, $spares spare scan flops, [llength $plain] plain flop(s)\
 (allowed $allowed_plain reset synchronizer flops), [llength $inputs] chain(s)[expr {[llength $chain_faults] ? ", [lindex $chain_faults 0]" : ""}]"
foreach line $chain_report { puts "  chain $line" }

finish
