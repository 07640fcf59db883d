set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)
source flow/common/plan.tcl
source flow/$design/setup.tcl

# LIBRARIES
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(FLOW_LIBS) { read_liberty $lib }

# As in synthesis: no fractional sizes and no flop without a scan twin; clock gates without the DC forms
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*DC_ASAP7*}

# New cells (scan flops, buffers, latches) join the supplies before each save
proc save_stage {name} {
    global build
    global_connect
    write_db $build/$name.odb
    write_def $build/$name.def
}

proc read_stage {name} {
    global build
    read_db $build/$name.odb
}

# Timing as the flow sees it: the functional constraints, with scan_en held at 0
proc read_constraints {} {
    global ::env
    read_sdc $::env(FLOW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# SHIFT PASS
# Runs a repair with the shift constraints, where scan_en is free, then reads the functional
# ones back. A case set by a read outlives the next read, so the functional case on scan_en is
# taken off by hand. The wires are estimated again, since an estimate under the functional
# case leaves the enable's nets out. Both files set the same constraints with other values, so
# the second read restores the functional mode.
proc in_shift {parasitics body} {
    read_sdc $::env(FLOW_SHIFT_SDC)
    unset_case_analysis [get_ports scan_en]
    if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
    estimate_parasitics -$parasitics
    uplevel 1 $body
    read_sdc $::env(FLOW_SDC)
    if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
}

# Timing and size of a stage, into the log and reports/
proc report_stage {name} {
    global build
    file mkdir $build/reports
    estimate_parasitics -placement
    set report $build/reports/$name.rpt
    report_worst_slack -max -digits 1 > $report
    report_tns -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_design_area >> $report
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout slew cap} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
    puts "stage $name: [join [split [exec grep -E {worst slack|tns|Design area} $report] \n] {, }]"
}
