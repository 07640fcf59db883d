# Timing of the final database in one mode at both corners, on extracted wires, with that
# mode's constraints as sign-off reads them
source flow/common/corners.tcl
read_db $build/final/$design.odb
set mode $::env(FLOW_MODE)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
report_corners final_$mode none
report_clock_skew >> $build/reports/final_$mode.rpt

# Hold at the stores' inputs
set store_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend store_pins {*}[get_pins -quiet [$inst getName]/*_in*] }
}
foreach corner {slow fast} {
    with_output_to_variable text { report_checks -corner $corner -path_delay min -to $store_pins -format slack_only }
    regexp {clk\s+(-?[0-9.]+)} $text -> slack
    puts "stage final_$mode: $corner hold at the stores [format %.1f $slack]"
}

# The enable tree, where shift leaves scan_en free
if {$mode eq "shift"} {
    source flow/common/enable.tcl
    foreach corner {slow fast} { report_enable "final_shift $corner" -corner $corner }
}

# Clock gate enables, each against its gate's own clock
if {$mode eq "func"} {
    set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "name == ENA"]
    puts "stage final_func: [llength $gate_enables] clock gate enables"
    foreach corner {slow fast} {
        foreach {delay kind} {max setup min hold} {
            with_output_to_variable text { report_checks -corner $corner -path_delay $delay -to $gate_enables -format slack_only }
            set slacks [lmap {line group value} [regexp -all -inline -line {^\s*(\S*clk)\s+(-?[0-9.]+)} $text] { set value }]
            puts "stage final_func: $corner $kind at the gate enables [format %.1f [tcl::mathfunc::min {*}$slacks]]"
        }
    }
    report_checks -corner slow -path_delay max -to $gate_enables -group_path_count 5 -fields {slew cap fanout} >> $build/reports/final_func.rpt
    report_checks -corner fast -path_delay min -to $gate_enables -group_path_count 5 >> $build/reports/final_func.rpt
}
