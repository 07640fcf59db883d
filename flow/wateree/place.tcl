source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/scan.tcl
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

# SCAN ENABLE TREE
# Built on the final places, in place of the placement's repeater chains. Its buffers
# are kept from the func repairs, where scan_en is constant and they look unused.
build_enable_tree 24
set_dont_touch [get_cells scan_en_buffer_*]

# PORT BUFFERS
# Every switching port meets a buffer of its own, clear of the logic behind it
buffer_ports -inputs -outputs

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
