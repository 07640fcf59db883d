# Stand-in abstracts of the planned partition outlines, for the top floorplan and
# grid until the partition flows write their own LEF and Liberty.
# Usage: tclsh flow/wateree/abstracts.tcl OUTDIR

set here [file dirname [info script]]
source $here/settings.tcl
set outdir [lindex $argv 0]
file mkdir $outdir

set m4_pitch 0.048
set m4_offset 0.012
set pin_depth 0.192

proc fmt {value} { format %.3f $value }

# nearest track at or below a coordinate
proc track_below {coord pitch offset} {
  expr {$offset + floor(($coord - $offset) / $pitch + 1e-6) * $pitch}
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# PORT LISTS
set le_inputs [concat clk rst_n enq_valid [bus enq_data 72] grant_valid [bus grant_lane 3] \
  ret_valid [bus ret_lane 3] [bus err_inject 4] scan_en [bus scan_in 2]]
set le_outputs [concat enq_ready [bus cand_data 256] err_ctx_corrected err_ptr_corrected \
  err_ctx_fatal err_enq_parity err_enq_overflow err_ptr_fatal [bus scan_out 2]]


set va_inputs [list clk rst_n vl15_valid cr_valid sched_en desc_ready cfg_valid cfg_write scan_en]
set va_outputs [list vl15_ready desc_valid cfg_ack]
foreach n {0 1 2 3} {
  set va_inputs [concat $va_inputs [bus le${n}_cand 256]]
  set va_outputs [concat $va_outputs le${n}_grant_valid [bus le${n}_grant_lane 3] le${n}_ret_valid [bus le${n}_ret_lane 3]]
}
set va_inputs [concat $va_inputs [bus vl15_data 20] [bus cr_vl 4] [bus cr_fccl 12] [bus cfg_addr 8] \
  [bus cfg_wdata 16] [bus scan_in 2]]
set va_outputs [concat $va_outputs [bus desc_data 64] [bus cfg_rdata 32] [bus scan_out 2]]

# LANE ENGINE PINS (R0, facing edge at y = 0)
# The partitions' own slots: arbiter ports at the inner (east) end, clock at
# the inner corner, enqueue, reset, errors and scan from the outer end.
set le_pins {}
foreach pin [le_arbiter_ports] x [le_arbiter_slots] {
  dict set le_pins $pin [list M5 $x 0.0]
}
dict set le_pins clk [list M5 [pin_slots [expr {$le_width - 0.3}] 1 0.096 -1] 0.0]
set le_outer [concat enq_valid enq_ready [bus enq_data 72] rst_n [bus err_inject 4] \
  err_ctx_corrected err_ptr_corrected err_ctx_fatal err_enq_parity err_enq_overflow err_ptr_fatal \
  scan_en [bus scan_in 2] [bus scan_out 2]]
foreach pin $le_outer x [pin_slots 2.0 [llength $le_outer] 0.192 1] {
  dict set le_pins $pin [list M5 $x 0.0]
}

# die x of a lane engine pin in each slot
proc engine_pin_x {slot local_x} {
  global le_west_x le_east_x le_width engine_slot
  lassign [dict get $engine_slot $slot] row side orient
  set origin [expr {$side eq "west" ? $le_west_x : $le_east_x}]
  if {$orient in {MY R180}} { return [expr {$origin + $le_width - $local_x}] }
  return [expr {$origin + $local_x}]
}

# ARBITER PINS (R0)
# Engine pins face the engine's own pins exactly: north edge for the north
# row, south edge for the south row.
set va_pins {}
foreach slot {0 1 2 3} {
  lassign [dict get $engine_slot $slot] row side orient
  set y [expr {$row eq "north" ? $va_height : 0.0}]
  foreach pin [le_arbiter_ports] {
    set local [lindex [dict get $le_pins $pin] 1]
    set x [expr {[engine_pin_x $slot $local] - $va_x}]
    regsub {^cand_data} $pin cand pin_name
    dict set va_pins le${slot}_$pin_name [list M5 $x $y]
  }
}
dict set va_pins clk [list M5 [pin_slots [expr {$va_width / 2.0}] 1 0.096 1] 0.0]

set west_pins [concat rst_n vl15_valid vl15_ready [bus vl15_data 20] sched_en cfg_valid cfg_write \
  [bus cfg_addr 8] [bus cfg_wdata 16] cfg_ack [bus cfg_rdata 32] scan_en [bus scan_in 2] [bus scan_out 2]]
set east_pins [concat desc_valid desc_ready [bus desc_data 64] cr_valid [bus cr_vl 4] [bus cr_fccl 12]]
set side_pitch [expr {6 * $m4_pitch}]
foreach {side pins x} [list west $west_pins 0.0 east $east_pins $va_width] {
  set y [track_below 2.0 $m4_pitch $m4_offset]
  foreach pin $pins {
    dict set va_pins $pin [list M4 $x $y]
    set y [expr {$y + $side_pitch}]
  }
}

# LEF
proc write_lef {file cell width height pins inputs outputs} {
  global pin_depth
  set out [open $file w]
  puts $out "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $out "MACRO $cell\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $cell 0 0 ;"
  puts $out "  SIZE [fmt $width] BY [fmt $height] ;\n  SYMMETRY X Y ;"
  dict for {pin place} $pins {
    lassign $place layer x y
    set direction [expr {$pin in $outputs ? "OUTPUT" : "INPUT"}]
    set use [expr {$pin eq "clk" ? "CLOCK" : "SIGNAL"}]
    if {$layer eq "M5"} {
      set half 0.012
      set y1 [expr {$y == 0.0 ? 0.0 : $y - $pin_depth}]
      set rect "[fmt [expr {$x - $half}]] [fmt $y1] [fmt [expr {$x + $half}]] [fmt [expr {$y1 + $pin_depth}]]"
    } else {
      set half 0.012
      set x1 [expr {$x == 0.0 ? 0.0 : $x - $pin_depth}]
      set rect "[fmt $x1] [fmt [expr {$y - $half}]] [fmt [expr {$x1 + $pin_depth}]] [fmt [expr {$y + $half}]]"
    }
    puts $out "  PIN $pin\n    DIRECTION $direction ;\n    USE $use ;\n    PORT\n      LAYER $layer ;\n        RECT $rect ;\n    END\n  END $pin"
  }

  # M6 supply straps, VDD and VSS in turn every 2.16 um
  global m6_strap_pitch m6_vdd_offset m6_width
  foreach {net use offset} [list VDD POWER $m6_vdd_offset VSS GROUND [expr {$m6_vdd_offset + $m6_strap_pitch / 2}]] {
    puts $out "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    for {set centre $offset} {$centre < $height} {set centre [expr {$centre + $m6_strap_pitch}]} {
      set y1 [expr {$centre - $m6_width / 2.0}]
      set y2 [expr {$centre + $m6_width / 2.0}]
      puts $out "        RECT 0.000 [fmt $y1] [fmt $width] [fmt $y2] ;"
    }
    puts $out "    END\n  END $net"
  }

  # Obstructions keep the top's signals off M1 to M6 inside the outline, with
  # a strip left free along each edge for the pins.
  puts $out "  OBS"
  foreach layer {M1 M2 M3 M4} {
    puts $out "    LAYER $layer ;\n      RECT 0.000 0.000 [fmt $width] [fmt $height] ;"
  }
  set inset 0.3
  foreach layer {M5 M6} {
    puts $out "    LAYER $layer ;\n      RECT [fmt $inset] [fmt $inset] [fmt [expr {$width - $inset}]] [fmt [expr {$height - $inset}]] ;"
  }
  puts $out "  END\nEND $cell\n\nEND LIBRARY"
  close $out
}

write_lef $outdir/lane_engine.lef lane_engine $le_width $le_height $le_pins $le_inputs $le_outputs
write_lef $outdir/vl_arbiter.lef vl_arbiter $va_width $va_height $va_pins $va_inputs $va_outputs

# LIBERTY
# Every partition port is registered inside, so an input has a setup check
# and an output a clock-to-output arc, both against the partition's clk pin.
# The partition's planned power stands as its leakage, so that a drop
# analysis of the top draws it at the partition's supply pins. The clock pin
# carries the partition's own tree as its insertion delay, which the top's
# tree balances against.
proc write_lib {file cell area power_mw insertion scale inputs outputs} {
  set out [open $file w]
  puts $out "library (${cell}_abstract) {"
  puts $out "  delay_model : table_lookup ;\n  time_unit : \"1ps\" ;\n  voltage_unit : \"1V\" ;"
  puts $out "  current_unit : \"1mA\" ;\n  pulling_resistance_unit : \"1kohm\" ;\n  leakage_power_unit : \"1nW\" ;"
  puts $out "  capacitive_load_unit (1, ff) ;\n  nom_process : 1 ;\n  nom_voltage : 0.63 ;\n  nom_temperature : 100 ;"
  puts $out "  default_max_transition : 320 ;"
  puts $out "  cell ($cell) {\n    area : $area ;\n    is_macro_cell : true ;\n    dont_touch : true ;"
  puts $out "    cell_leakage_power : [expr {$power_mw * 1e6}] ;"
  puts $out "    pin (clk) {\n      direction : input ;\n      clock : true ;\n      capacitance : 2.0 ;"
  foreach {kind delay} [list min_clock_tree_path [lindex $insertion 0] max_clock_tree_path [lindex $insertion 1]] {
    puts $out "      timing () {\n        related_pin : \"clk\" ;\n        timing_type : $kind ;\n        timing_sense : positive_unate ;"
    puts $out "        cell_rise (scalar) { values (\"$delay\") ; }\n        cell_fall (scalar) { values (\"$delay\") ; }\n      }"
  }
  puts $out "    }"
  # Arcs count from the clock pin, with the partition's own tree inside them
  lassign $insertion early late
  set setup [expr {round(120 * $scale) - $early}]
  set hold [expr {round(-60 * $scale) + $late}]
  set clock_to_output [expr {round(200 * $scale) + $late}]
  foreach pin $inputs {
    if {$pin eq "clk"} continue
    puts $out "    pin ($pin) {\n      direction : input ;\n      capacitance : 0.8 ;"
    puts $out "      timing () {\n        related_pin : \"clk\" ;\n        timing_type : setup_rising ;"
    puts $out "        rise_constraint (scalar) { values (\"$setup\") ; }\n        fall_constraint (scalar) { values (\"$setup\") ; }\n      }"
    puts $out "      timing () {\n        related_pin : \"clk\" ;\n        timing_type : hold_rising ;"
    puts $out "        rise_constraint (scalar) { values (\"$hold\") ; }\n        fall_constraint (scalar) { values (\"$hold\") ; }\n      }\n    }"
  }
  foreach pin $outputs {
    puts $out "    pin ($pin) {\n      direction : output ;\n      max_capacitance : 40 ;"
    puts $out "      timing () {\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;"
    puts $out "        cell_rise (scalar) { values (\"$clock_to_output\") ; }\n        cell_fall (scalar) { values (\"$clock_to_output\") ; }"
    puts $out "        rise_transition (scalar) { values (\"30\") ; }\n        fall_transition (scalar) { values (\"30\") ; }\n      }\n    }"
  }
  puts $out "  }\n}"
  close $out
}

# One file a corner, with delays scaled from the slow corner's as the top's own
# tree scales (its mean latency at FF is about 0.55 of that at SS)
foreach {corner scale} {ss 1.0 tt 0.75 ff 0.55} {
  set le_corner [lmap delay $le_insertion_ps {expr {round($delay * $scale)}}]
  set va_corner [lmap delay $va_insertion_ps {expr {round($delay * $scale)}}]
  write_lib $outdir/lane_engine_$corner.lib lane_engine [expr {$le_width * $le_height}] $le_power_mw $le_corner \
    $scale $le_inputs $le_outputs
  write_lib $outdir/vl_arbiter_$corner.lib vl_arbiter [expr {$va_width * $va_height}] $va_power_mw $va_corner \
    $scale $va_inputs $va_outputs
}

# STUB TOP NETLIST
# Ports of the top, the five partitions and the two attribute SRAMs, with the
# engine-arbiter buses wired, so the floorplan and grid can run before synthesis.
set out [open $outdir/wateree_stub.v w]
puts $out "module wateree (clk, rst_n, apb_pclk, apb_presetn, db_valid, db_ready, db_data,"
puts $out "  desc_valid, desc_ready, desc_data, cr_valid, cr_vl, cr_fccl, apb_psel, apb_penable,"
puts $out "  apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr, scan_mode,"
puts $out "  scan_en, scan_in, scan_out, scan_apb_in, scan_apb_out);"
foreach {dir name width} {
  input clk 1 input rst_n 1 input apb_pclk 1 input apb_presetn 1
  input db_valid 1 output db_ready 1 input db_data 64
  output desc_valid 1 input desc_ready 1 output desc_data 64
  input cr_valid 1 input cr_vl 4 input cr_fccl 12
  input apb_psel 1 input apb_penable 1 input apb_pwrite 1 input apb_paddr 12 input apb_pwdata 32
  output apb_prdata 32 output apb_pready 1 output apb_pslverr 1
  input scan_mode 1 input scan_en 1 input scan_in 10 output scan_out 10
  input scan_apb_in 1 output scan_apb_out 1
} {
  set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $out "  $dir $range$name;"
}
foreach n {0 1 2 3} {
  puts $out "  wire \[255:0\] cand$n;\n  wire grant_valid$n, ret_valid$n;\n  wire \[2:0\] grant_lane$n, ret_lane$n;"
}
foreach n {0 1 2 3} {
  puts $out "  lane_engine u_le$n (.clk(clk), .cand_data(cand$n), .grant_valid(grant_valid$n),"
  puts $out "    .grant_lane(grant_lane$n), .ret_valid(ret_valid$n), .ret_lane(ret_lane$n), .scan_en(scan_en));"
}
puts -nonewline $out "  vl_arbiter u_va (.clk(clk), .scan_en(scan_en)"
foreach n {0 1 2 3} {
  puts -nonewline $out ",\n    .le${n}_cand(cand$n), .le${n}_grant_valid(grant_valid$n), .le${n}_grant_lane(grant_lane$n),"
  puts -nonewline $out " .le${n}_ret_valid(ret_valid$n), .le${n}_ret_lane(ret_lane$n)"
}
puts $out ");"
foreach n {0 1} {
  puts $out "  fakeram_256x128 u_attr_sram$n (.clk(clk));"
}
puts $out "endmodule"
close $out
