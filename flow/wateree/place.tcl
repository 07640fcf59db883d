source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/scan.tcl
source [file join $flow_dir .. common spares.tcl]
read_db $build/1_floorplan.odb

# CONSTRAINTS
# The functional constraints, which hold scan_en at 0
read_sdc $::env(WATEREE_SDC)
source $platform/setRC.tcl
set_max_fanout 24 [current_design]

# SCAN FLOPS
swap_scan_flops

# GLOBAL PLACEMENT
set place_density 0.45
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
# Stitched by location once the flops have places, then placed again from there
stitch_top_chains
global_connect
global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1

# SPARE CELLS
place_spares $spare_clusters clk apb_pclk

# SCAN ENABLE TREE
# Built on the final places, in place of the placement's repeater chains. Its buffers
# are kept from the func repairs, where scan_en is constant and they look unused.
build_enable_tree 24
set_dont_touch [get_cells scan_en_buffer_*]

# PORT BUFFERS
# Every switching port meets a buffer of its own, clear of the logic behind it
buffer_ports -inputs -outputs

# SCAN MODE BUFFER
# scan_mode is constant in both modes and the port buffers leave it out, so the port drove
# the AND gates of all eleven scan outputs over its own wire, and the repairs left that net
# with a slew over the limit at the gates once they spread out. One buffer at the mean place
# of the gates drives them, kept from the repairs.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {![string match scan_gate_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets scan_mode] \
  -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
  -buffer_name scan_mode_buffer -net_name scan_mode_net
set_dont_touch [get_cells scan_mode_buffer*]
puts "scan: scan_mode buffered once at the mean place of its $count gates"

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup

# The enable tree's slew is repaired in shift, where scan_en switches. Setup repair
# stays out of this pass, since at the shift period it sizes cells down for area and
# breaks the func setup. The repeaters that it adds are kept from the later func repairs.
in_shift placement { repair_design }
set_dont_touch [get_cells [enable_buffers]]
detailed_placement
check_placement
report_spares
estimate_parasitics -placement

# REPORTS
file mkdir $build/reports
set report $build/reports/2_place.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout slew cap} -digits 1 >> $report
puts "stage 2_place: [exec grep -E {worst slack|tns|Design area} $report]"
report_enable_tree

save_stage 2_place
