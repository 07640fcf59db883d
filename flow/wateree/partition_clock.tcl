# PARTITION CLOCK PINS
# Arrival at each partition's clock pin and, with its view's own insertion,
# at the partition's registers, against the top's own registers
proc view_insertion {lib_file kind} {
  set text [read [set channel [open $lib_file]]][close $channel]
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} { set scale 1000.0 }
  set start [string first $kind $text]
  if {$start < 0} { return 0.0 }
  if {![regexp -start $start {values\s*\(\s*"([-0-9.eE+]+)} $text -> value]} { return 0.0 }
  return [expr {$value * $scale}]
}
set view_libs [dict create lane_engine [corner_view $::env(LANE_ENGINE_LIB) $corner] \
  vl_arbiter [corner_view $::env(VL_ARBITER_LIB) $corner]]
set register_arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in {lane_engine vl_arbiter} || [string match fakeram* $master]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && [string is double $arrival]} { lappend register_arrivals $arrival }
}
if {[llength $register_arrivals]} {
  set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
  puts [format "clock pins: top clk registers %d, arrival %.1f to %.1f ps, mean %.1f ps" [llength $register_arrivals] \
    [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals] $mean]
}
set totals {}
foreach inst [get_cells * -filter "ref_name == lane_engine || ref_name == vl_arbiter"] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set inner_min [view_insertion [dict get $view_libs $cell] min_clock_tree_path]
  set inner_max [view_insertion [dict get $view_libs $cell] max_clock_tree_path]
  lappend totals [expr {$arrival + $inner_max}]
  puts [format "clock pins: %s (%s) pin %.1f ps, view insertion %.1f to %.1f ps, registers up to %.1f ps" \
    $name $cell $arrival $inner_min $inner_max [expr {$arrival + $inner_max}]]
}
puts [format "clock pins: partition registers %.1f to %.1f ps, spread %.1f ps" [tcl::mathfunc::min {*}$totals] \
  [tcl::mathfunc::max {*}$totals] [expr {[tcl::mathfunc::max {*}$totals] - [tcl::mathfunc::min {*}$totals]}]]
