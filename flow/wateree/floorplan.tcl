source [file dirname [file normalize [info script]]]/setup.tcl

read_verilog $::env(WATEREE_NETLIST)
link_design wateree
if {[info exists ::env(WATEREE_SDC)] && [file exists $::env(WATEREE_SDC)]} {
  read_sdc $::env(WATEREE_SDC)
}

# DIE AND ROWS
# The core leaves out the north and south margins, so that no rail lies on
# the die edge. Tracks start at the die origin, from which the partition
# origins are counted.
set die [list 0 0 [format %.3f $die_width] [format %.3f $die_height]]
set core [list 0 [format %.3f $edge_margin] [format %.3f $die_width] [format %.3f [expr {$die_height - $edge_margin}]]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source [file join $flow_dir .. common tracks.tcl]

# PARTITIONS
# Engine n is the lane engine whose candidate bus drives the arbiter's
# le<n>_cand pins; its slot in the settings follows the data flow.
set block [ord::get_db_block]
set arbiter {}
set engines {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    vl_arbiter { set arbiter $inst }
    lane_engine { lappend engines $inst }
  }
}
if {$arbiter eq "" || [llength $engines] != 4} {
  error "expected one vl_arbiter and four lane_engine instances"
}

proc engine_index {engine} {
  set net [[$engine findITerm "cand_data\[0\]"] getNet]
  if {$net eq "NULL"} { error "[$engine getName]: cand_data\[0\] is unconnected" }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "vl_arbiter"
        && [regexp {^le([0-3])_cand} [[$iterm getMTerm] getName] -> index]} {
      return $index
    }
  }
  error "[$engine getName]: candidate bus does not reach the arbiter"
}

proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

foreach engine $engines {
  set index [engine_index $engine]
  lassign [dict get $engine_slot $index] row side orient
  set x [expr {$side eq "west" ? $le_west_x : $le_east_x}]
  set y [expr {$row eq "north" ? $north_row_y : $south_row_y}]
  place_block $engine [format %.3f $x] [format %.3f $y] $orient
  puts "engine $index: [$engine getName] at $x $y $orient"
}
place_block $arbiter [format %.3f $va_x] [format %.3f $middle_row_y] $va_orient

# ATTRIBUTE SRAMS
# West column, centred on the middle row, mirrored so that their pins face the
# top's west logic. Vertical origins on 2.16 um keep their M4 pins on track.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $attr_sram_master} { lappend srams $inst }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / 1000.0}]
set column_centre [expr {$middle_row_y + $va_height / 2.0}]
set upper_y [expr {ceil(($column_centre + $attr_sram_gap / 2.0) / $y_quantum - 1e-6) * $y_quantum}]
set lower_y [expr {floor(($upper_y - $attr_sram_gap - $sram_height) / $y_quantum + 1e-6) * $y_quantum}]
foreach inst $srams y [list $upper_y $lower_y] {
  place_block $inst [format %.3f $attr_sram_x] [format %.3f $y] MY
  puts "attribute SRAM [$inst getName] at $attr_sram_x $y MY"
}

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] { lappend names [get_name $port] }
  }
  return $names
}
set middle_low [format %.3f [expr {$south_row_y + $le_height}]]
set middle_high [format %.3f [expr {$north_row_y}]]
set south_west_end [format %.3f [expr {$le_west_x - 0.5}]]
set_io_pin_constraint -pin_names [port_names {db_*}] -region left:$middle_low-$middle_high
set_io_pin_constraint -pin_names [port_names {desc_* cr_*}] -region right:$middle_low-$middle_high
set_io_pin_constraint -pin_names [port_names {apb_* scan_* rst_n}] -region bottom:0.5-$south_west_end

# The clock enters in the channel between LE1 and LE3, on the M5 track
# nearest the channel centre.
set clock_x [expr {$m5_offset + round(($centre_x - $m5_offset) / $m5_pitch) * $m5_pitch}]
place_pin -pin_name clk -layer M5 -location [list [format %.3f $clock_x] 0.2] -pin_size {0.024 0.4}

# West and east pins on M6, which crosses the attribute SRAMs, clear of the
# top's own M6 straps that run out to those edges under every M8 strap
set excludes {}
set strap_y [expr {$south_row_y + $m6_vdd_offset}]
while {$strap_y < $die_height} {
  set low [format %.3f [expr {$strap_y - $m6_width / 2 - 0.2}]]
  set high [format %.3f [expr {$strap_y + $m6_width / 2 + 0.2}]]
  lappend excludes -exclude left:$low-$high -exclude right:$low-$high
  set strap_y [expr {$strap_y + $m8_pitch / 2}]
}

# The signal pins stay where release 1.1 placed them, from the list that scripts/pin_places.py
# wrote of that build, shape for shape; the pin placer, which reads the partitions' pin shapes, would move
# them with every new partition view. Without the list the placer places them.
set pin_places $flow_dir/pin_places.tcl
if {[file exists $pin_places]} {
  source $pin_places
  set block [ord::get_db_block]
  if {$pin_units != [$block getDefUnits]} { error "floorplan: $pin_places is in $pin_units units a micron" }
  foreach shape $pin_shapes {
    lassign $shape name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "floorplan: $pin_places names pin $name, which the netlist lacks" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set placed 0
    foreach bpin [$bterm getBPins] { if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 } }
    if {!$placed} { error "floorplan: pin [$bterm getName] has no place in $pin_places" }
  }
  puts "floorplan: signal pins placed from $pin_places"
} else {
  place_pins -hor_layers {M6} -ver_layers {M5} {*}$excludes
}

# ROUTING LAYERS AND TAPS
set_routing_layers -signal M1-$top_max_layer -clock M4-$top_max_layer
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# POWER GRID
source $flow_dir/pdn.tcl

save_stage 1_floorplan
