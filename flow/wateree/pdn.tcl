# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# A strap offset is the centre line of the first strap, from the core's
# lower left corner. M8 straps lie over the
# partitions' M6 straps of their own net, VDD on 3.24 + 12.96j and VSS 6.48
# above, and the top's own M6 straps lie under them. The top's M5 pairs keep
# to the x slots that the partitions leave free of pins.
set m8_first [expr {$south_row_y + $m6_vdd_offset - $edge_margin}]
set m5_first [expr {$strap_centre - 0.096}]
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pair_pitch -offset $m5_first
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing [expr {$m8_pitch / 2 - $m6_width}] \
  -pitch $m8_pitch -offset $m8_first
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 2.4
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_first
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_first
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
define_pdn_grid -name partitions -macro -cells {lane_engine vl_arbiter} -grid_over_boundary \
  -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# ATTRIBUTE SRAMS
define_pdn_grid -name srams -macro -cells $attr_sram_master -halo $sram_halo -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# M7 LANDINGS
# pdngen draws the M7 straps at full length. Each is cut back to landings
# under the M8 straps of its own net, and V6 vias outside a landing are
# removed, so M7 stays open for the top's signals between them. A landing
# reaches the same-net M6 straps 4.32 um above and below its M8 strap, so
# every partition M6 strap is joined in every landing column: a drop
# analysis draws a partition's current at one point of its pins, and with
# landings only under the M8 straps the planning run dropped 3.6% on VDD.
proc cut_m7_to_landings {net_name reach} {
  set net [[ord::get_db_block] findNet $net_name]
  set m8_spans {}
  set m7_boxes {}
  set v6_boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M6"} { lappend v6_boxes $box }
        continue
      }
      switch [[$box getTechLayer] getName] {
        M8 {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          lappend m8_spans [list [$box xMin] [expr {$centre - $reach}] [$box xMax] [expr {$centre + $reach}]]
        }
        M7 { lappend m7_boxes $box }
      }
    }
  }
  foreach box $m7_boxes {
    set swire [$box getSWire]
    set layer [$box getTechLayer]
    set type [$box getWireShapeType]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    odb::dbSBox_destroy $box
    foreach span $m8_spans {
      lassign $span sx1 sy1 sx2 sy2
      if {$x1 >= $sx1 && $x2 <= $sx2 && $sy1 < $y2 && $sy2 > $y1} {
        odb::dbSBox_create $swire $layer $x1 [expr {max($y1, $sy1)}] $x2 [expr {min($y2, $sy2)}] $type
      }
    }
  }
  set kept 0
  foreach box $v6_boxes {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside 0
    foreach span $m8_spans {
      lassign $span sx1 sy1 sx2 sy2
      if {$x > $sx1 && $x < $sx2 && $y > $sy1 && $y < $sy2} { set inside 1; break }
    }
    if {$inside} { incr kept } else { odb::dbSBox_destroy $box }
  }
  puts "$net_name: [llength $m7_boxes] M7 straps cut to landings, $kept V6 via stacks kept"
}
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set dbu $::dbu
set reach [expr {round(($m6_strap_pitch + $m6_width / 2 + 0.05) * $dbu)}]
cut_m7_to_landings VDD $reach
cut_m7_to_landings VSS $reach
#check_power_grid -net VDD
#check_power_grid -net VSS

# SECOND M8 SET
# pdngen keeps one stripe set a layer, so each M8 strap is copied 3.24 um
# south with its V7 and V8 vias. The copy sits inside the landings of its own
# net and halves the mesh's east-west resistance, since the drop analysis draws
# each partition's current at one point of its pins.
proc add_shifted_m8 {net_name shift} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set core [$block getCoreArea]
  set copies 0
  foreach swire [$net getSWires] {
    set boxes {}
    set straps {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        set bottom [[$via getBottomLayer] getName]
        if {$bottom eq "M7" || $bottom eq "M8"} { lappend boxes $box }
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        lappend straps $box
      }
    }
    foreach box $straps {
      if {[$box yMin] - $shift < [$core yMin]} continue
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $shift}] \
        [$box xMax] [expr {[$box yMax] - $shift}] [$box getWireShapeType]
      incr copies
    }
    foreach box $boxes {
      if {[$box yMin] - $shift < [$core yMin]} continue
      lassign [$box getViaXY] x y
      odb::dbSBox_create $swire [$box getBlockVia] $x [expr {$y - $shift}] [$box getWireShapeType]
    }
  }
  puts "$net_name: $copies M8 straps copied [expr {$shift / double($::dbu)}] um south"
}
set shift [expr {round($m8_pitch / 4 * $dbu)}]
add_shifted_m8 VDD $shift
add_shifted_m8 VSS $shift

