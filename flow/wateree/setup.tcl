set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set platform $::env(PLATFORM_DIR)
set build $::env(WATEREE_BUILD)
file mkdir $build

# LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$attr_sram_master.lef
read_lef $::env(LANE_ENGINE_LEF)
read_lef $::env(VL_ARBITER_LEF)

# LIBERTY
# One corner a session: SS unless the stage names another. The partitions'
# views come one file a corner; a stand-in serves every corner.
proc corner_view {lib corner} {
  set view [regsub {_ss\.lib$} $lib "_[string tolower $corner].lib"]
  if {[file exists $view]} { return $view }
  return $lib
}
proc read_corner_liberty {corner {scene {}}} {
  global platform attr_sram_master
  set libs {}
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
    }
    lappend libs [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
  }
  lappend libs $platform/lib/NLDM/$attr_sram_master.lib
  lappend libs [corner_view $::env(LANE_ENGINE_LIB) $corner] [corner_view $::env(VL_ARBITER_LIB) $corner]
  foreach lib $libs {
    if {$scene eq ""} { read_liberty $lib } else { read_liberty -corner $scene $lib }
  }
}

# Repair stages hold the slow and fast corners together; reports and views
# take one corner a session.
if {![info exists skip_liberty]} {
  if {[info exists ::env(WATEREE_CORNERS)]} {
    define_corners {*}$::env(WATEREE_CORNERS)
    foreach corner $::env(WATEREE_CORNERS) { read_corner_liberty $corner $corner }
    set corner [lindex $::env(WATEREE_CORNERS) 0]
  } else {
    set corner [expr {[info exists ::env(WATEREE_CORNER)] ? $::env(WATEREE_CORNER) : "SS"}]
    read_corner_liberty $corner
  }

  # Clock gates as in the partitions, without the DC forms
  set_dont_use {ICG*DC_ASAP7*}
}

# SHIFT PASS
# Runs a repair with the shift constraints, where scan_en is free, then reads the functional
# ones back. A case set by a read outlives the next read, so the functional case on scan_en is
# taken off by hand. Estimated wires are estimated again, since an estimate under the
# functional case leaves the enable's nets out; extracted ones are kept. The second read
# restores the functional mode: what only the shift file sets (the enable's apb_pclk delay
# and its bounds between the clocks) acts on scan_en alone, which is constant again.
proc in_shift {parasitics body} {
  read_sdc $::env(WATEREE_SHIFT_SDC)
  unset_case_analysis [get_ports scan_en]
  if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
  if {$parasitics ne "extracted"} { estimate_parasitics -$parasitics }
  uplevel 1 $body
  read_sdc $::env(WATEREE_SDC)
  if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
}

# stage database and DEF
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}
