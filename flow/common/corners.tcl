set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)
source flow/common/plan.tcl
source flow/$design/setup.tcl

# LIBRARIES
# Slow and fast corners in one session from the clock tree on. The macros have one
# typical view, which both corners take.
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
define_corners slow fast
foreach lib $::env(FLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FLOW_FAST_LIBS) { read_liberty -corner fast $lib }
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*DC_ASAP7*}

# MARGINS
# Setup margin for what routing and extraction add, hold margin for the 4 to 6 ps that flat
# timing at the top reads worse, and more at the stores (below)
set setup_margin 20
set hold_margin 10
set macro_hold_margin 30

proc read_stage {name} {
    global build
    read_db $build/$name.odb

    # Signals stop at M6, where the partition's own straps and pins end; the clock starts on M4
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_global_routing_layer_adjustment M2-M6 0.25
}

proc save_stage {name} {
    global build
    global_connect
    write_db $build/$name.odb
    write_def $build/$name.def
}

# Constraints behind the built tree: port budgets count from the register nearest the mean
# arrival of the tree, so the wires are estimated or extracted first, as sign-off does. With
# ideal wires the register chosen came out 30 ps early once routed. The functional mode holds
# scan_en at 0, and the shift paths get their hold repair in a shift pass.
proc read_constraints {parasitics} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$parasitics eq "extracted"} {
        extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    } else {
        estimate_parasitics -$parasitics
    }
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# SHIFT PASS
# Runs a repair with the shift constraints, where scan_en is free, then reads the functional
# ones back. A case set by a read outlives the next read, so the functional case on scan_en is
# taken off by hand. Estimated wires are estimated again, since an estimate under the
# functional case leaves the enable's nets out; extracted ones are kept. Both files set the
# same constraints with other values, so the second read restores the functional mode.
proc in_shift {parasitics body} {
    read_sdc $::env(FLOW_SHIFT_SDC)
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]
    if {$parasitics ne "extracted"} { estimate_parasitics -$parasitics }
    uplevel 1 $body
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# The hold uncertainty of constraints/margins.sdc, in ps
set hold_uncertainty 8

# HOLD MARGIN AT THE STORES
# The flow asks for extra hold slack at the macros' clock pins, because their inputs sit at
# the left edge close to the launching flops, and sign-off times the stores with a 10%
# derate on a typical view. This holds only in the flow's own sessions.
proc macro_hold_margin {margin} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin {clk rclk wclk} {
            lappend pins {*}[get_pins -quiet [$inst getName]/$pin]
        }
    }
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $margin}] $pins
    return [llength $pins]
}

# Timing at both corners and size, into the log and reports/
proc report_corners {name {parasitics placement}} {
    global build
    file mkdir $build/reports
    set report $build/reports/$name.rpt
    if {$parasitics ne "none"} { estimate_parasitics -$parasitics }
    set summary {}
    close [open $report w]
    foreach corner {slow fast} {
        set setup [format %.1f [sta::worst_slack -max -corner $corner]]
        set tns [format %.1f [sta::total_negative_slack -max -corner $corner]]
        set hold [format %.1f [sta::worst_slack -min -corner $corner]]
        set hold_tns [format %.1f [sta::total_negative_slack -min -corner $corner]]
        set line "$corner setup $setup tns $tns hold $hold tns $hold_tns"
        set channel [open $report a]
        puts $channel $line
        close $channel
        lappend summary $line
        report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout slew cap} -digits 1 >> $report
        report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
    }
    report_design_area >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts "stage $name: [join $summary {; }]; [exec grep {Design area} $report]"
}

# PORT BUFFERS
# Every switching input meets a buffer of its own, and every output that does not come
# from a flop, such as a scan output behind its lockup latch, leaves through one. Repair
# removes some of those that synthesis put in, so the bare ports get one here, kept from
# later repair by dont_touch.
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc bare_ports {} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set name [$bterm getName]
        if {$name eq "clk"} continue
        set iterms [$net getITerms]
        if {![llength $iterms]} continue
        if {[$bterm getIoType] eq "INPUT"} {
            if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} continue
        } else {
            set driver ""
            foreach iterm $iterms { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq "" || [regexp {^(BUF|HB|INV|DFF|SDF)} [[$driver getMaster] getName]]} continue
        }
        lappend bare $bterm
    }
    return $bare
}

proc buffer_bare_ports {} {
    set count 0
    foreach bterm [bare_ports] {
        set net [$bterm getNet]
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
            -buffer_name port_buffer -net_name port_net]
        set_dont_touch $buffer
        incr count
    }
    puts "ports: $count bare ports buffered"
    return $count
}

# Fillers, taps and other cells with no timing view
proc physical_only_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
                lappend masters [$master getName]
            }
        }
    }
    return $masters
}

# Router violations of a report from detailed_route -output_drc
proc count_violations {report} {
    if {![file exists $report]} { error "no router report $report" }
    set count 0
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $channel
    return $count
}

# The router report of the wires in hand
proc route_report {} {
    global build
    foreach stage {9_2_eco 9_1_route} {
        if {[file exists $build/reports/${stage}_drc.rpt]} { return $build/reports/${stage}_drc.rpt }
    }
    error "no router report"
}

# Timing of a routed stage on extracted parasitics, after the database is saved, since
# extraction drops the router's patches
proc report_route {name {drc_report ""}} {
    global build
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    report_corners $name none
    if {$drc_report ne ""} {
        puts "stage $name: [count_violations $drc_report] router violations"
    }
}
