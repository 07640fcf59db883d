source [file dirname [file normalize [info script]]]/setup.tcl
read_db $build/2_place.odb
read_sdc $::env(WATEREE_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
source $flow_dir/../common/clock_gates.tcl
place_macro_gates ICGx5_ASAP7_75t_R
detailed_placement

# ATTRIBUTE SRAM CLOCKS
# The tree builder would put the SRAMs on the partitions' macro tree, which
# arrives a partition's insertion delay early. Each SRAM's clock gate is taken
# off before the tree is built, and is driven by a buffer of its own beside
# the nearest leaf buffer of the register tree, from the same net, so that the
# leaf keeps its load and its registers' slew.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $attr_sram_master} continue
  set gate ""
  foreach driver [[[$inst findITerm clk] getNet] getITerms] {
    if {[$driver isOutputSignal]} { set gate [$driver getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "no clock gate ahead of [$inst getName]/clk"
  }
  set iterm [$gate findITerm CLK]
  lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

# CLOCK TREES
# clk rises from its pin in the channel between LE1 and LE3 to the partition
# clock pins near the die centre and the top's registers; apb_pclk reaches
# only the APB slave. The partitions' clock pins are balanced with the
# insertion delay that their timing views give.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
  -max_skew 30

foreach entry $sram_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance inf
  foreach inst [$block getInsts] {
    if {![regexp "^clkbuf_leaf_\\d+_${root}\$" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} { error "no leaf buffer of $root for [[$iterm getInst] getName]" }
  set parent_net [[$nearest findITerm A] getNet]
  set gate_name [[$iterm getInst] getName]
  set name [regsub -all {\W} $gate_name _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [[$nearest getMaster] getName]] clkbuf_sram_$name]
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block clknet_sram_$name]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  puts "clock: $gate_name/CLK from [$buffer getName] on [$parent_net getName], beside [$nearest getName]"
}
global_connect
set_propagated_clock [all_clocks]

# PORT BUDGETS
# The budgets count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc $::env(WATEREE_SDC)
set_propagated_clock [all_clocks]

# REPAIR AND LEGALIZATION
# Setup repair keeps every cell at least at its placed size. When it chased
# failing ends it also sized the whole top down for area.
estimate_parasitics -placement
repair_timing -setup -skip_size_down
repair_timing -hold -hold_margin 10

# SHIFT HOLD
# The scan paths, the chains' crossings into the partitions and the enable tree
in_shift placement {
  repair_timing -hold -hold_margin 10
  puts "stage 3_cts shift: hold [format %.1f [sta::worst_slack -min -corner SS]] SS, [format %.1f [sta::worst_slack -min -corner FF]] FF"
}
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
set report $build/reports/3_cts.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_skew -include_internal_latency -digits 1 >> $report
report_clock_latency -include_internal_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end -digits 1 >> $report
puts "stage 3_cts: [join [split [exec grep -E {worst slack|tns} $report] \n] {, }]"
source $flow_dir/partition_clock.tcl

save_stage 3_cts
