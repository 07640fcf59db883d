# Flat timing of the top with its partitions' netlists and each level's parasitics,
# one mode and one corner a session
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
set failed 0

proc need {path what} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    puts "FAIL flat timing: $what [expr {$path eq "" ? "(none)" : $path}] missing or empty"
    exit 1
  }
}

# LIBRARIES AND NETLISTS
foreach lib $::env(FLAT_LIBS) {
  need $lib "Liberty"
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  need $netlist "netlist"
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# PARASITICS
# The top's own nets, then each partition instance's from its level's file
switch $parasitics {
  extracted { }
  estimated { puts "note: parasitics estimated from placement, not extracted" }
  default { puts "FAIL flat timing: parasitics '$parasitics' is neither extracted nor estimated"; exit 1 }
}
need $::env(FLAT_SPEF_TOP) "SPEF of $::env(FLAT_TOP)"
read_spef $::env(FLAT_SPEF_TOP)
set partitions [get_cells * -filter "ref_name == lane_engine || ref_name == vl_arbiter"]
if {[llength $partitions] != 5} {
  puts "FAIL flat timing: [llength $partitions] partition instances linked, 5 expected"
  exit 1
}
foreach instance $partitions {
  set level [get_property $instance ref_name]
  set spef $::env(FLAT_SPEF_$level)
  need $spef "SPEF of $level"
  read_spef -path [get_full_name $instance] $spef
}
# Drivers whose net has loads must carry parasitics. Partly annotated nets are
# tolerated only in an estimate, whose port nodes are named apart from the ports.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL flat timing: annotation report not understood"
  exit 1
}
set bare 0
set listing [regexp -inline -all -line {^ (\S+)$} [lindex [regexp -inline {unannotated drivers\.(.*?)Found} $annotation] 1]]
foreach {line name} $listing {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { incr bare }
}
puts "note: $unannotated drivers without parasitics, $bare of them with loads; $partial partly annotated"
if {$bare > 0} {
  puts "FAIL flat timing $mode $corner: $bare loaded nets without parasitics"
  set failed 1
}
if {$partial > 0 && $parasitics eq "extracted"} {
  puts "FAIL flat timing $mode $corner: $partial nets partly annotated"
  set failed 1
}

# CONSTRAINTS
# The top's SDC of the mode and corner as its own timing wrote it, so that the port
# budgets count from the register that the top picked among its own. Read afresh
# here, the budgets would count from the mean of every level's registers, which the
# partitions' deeper clock trees move later.
need $::env(FLAT_SDC) "SDC"
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# SRAM DERATES
# Every SRAM type in the design carries 10% early and late on its cell delays, as the
# constraints write them back out
set macro_types {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] { lappend macro_types [get_property $cell ref_name] }
set macro_types [lsort -unique $macro_types]
if {[llength $macro_types] == 0} {
  puts "FAIL flat timing $mode $corner: no SRAM instance found"
  set failed 1
}
set channel [file tempfile written_sdc]
close $channel
write_sdc -no_timestamp $written_sdc
set channel [open $written_sdc]
set written [read $channel]
close $channel
file delete $written_sdc
foreach type $macro_types {
  set early [regexp "set_timing_derate -cell_delay -early 0\\.9000 \\\[get_lib_cells \\{\[^/\]*/$type\\}\\\]" $written]
  set late [regexp "set_timing_derate -cell_delay -late 1\\.1000 \\\[get_lib_cells \\{\[^/\]*/$type\\}\\\]" $written]
  if {!$early || !$late} {
    puts "FAIL flat timing $mode $corner: SRAM type $type lacks the 10% derate (early [expr {$early ? "set" : "missing"}], late [expr {$late ? "set" : "missing"}])"
    set failed 1
  }
}
puts "note: SRAM derates checked on [llength $macro_types] types: [join $macro_types {, }]"

# Worst paths from the SRAMs' outputs, each type apart
foreach type $macro_types {
  set outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $type"] -filter "direction == output"]
  foreach {check kind} {setup max hold min} {
    set paths [find_timing_paths -path_delay $kind -through $outputs -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "paths $mode $corner $check from $type outputs: none timed"
      continue
    }
    puts [format "paths %s %s %s from %s outputs: %.1f ps, %s -> %s" $mode $corner $check $type \
      [get_property [lindex $paths 0] slack] [get_full_name [get_property [lindex $paths 0] startpoint]] \
      [get_full_name [get_property [lindex $paths 0] endpoint]]]
  }
}

# In shift the top bounds scan_en from apb_pclk's delay into clk flops by one period. On the
# partitions' views those paths end at the partitions' scan_en pins, which are hierarchical
# here, with the partitions' flops behind them, so the same bound is set through those pins.
if {$mode eq "shift"} {
  set partition_enable [get_pins -quiet u_*/scan_en]
  if {[llength $partition_enable]} {
    set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_clocks apb_pclk] \
      -through $partition_enable -to [get_clocks clk]
    puts "note: scan_en from apb_pclk into clk flops bounded by one period through [llength $partition_enable] partition pins"
  }
}

# SLACK
foreach {check kind} {setup max hold min} {
  set worst [worst_slack -$kind]
  set total [total_negative_slack -$kind]
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s flat timing %s %s %s: WNS %.1f ps, TNS %.1f ps (%s parasitics)" \
    $verdict $mode $corner $check $worst $total $parasitics]
}

# Ends of scan_en inside the partitions, for the hand-off read-back's comparison with the views.
# An end is reached from the delays of both clocks, so it is counted once by name.
if {$mode eq "shift" && [llength $partition_enable]} {
  set enable_ends [dict create]
  foreach path [find_timing_paths -path_delay max -through $partition_enable -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $enable_ends $end] || $slack < [dict get $enable_ends $end]} { dict set enable_ends $end $slack }
  }
  if {[dict size $enable_ends]} {
    puts [format "paths %s %s setup through the partitions' scan_en: %d ends, worst %.1f ps" $mode $corner \
      [dict size $enable_ends] [tcl::mathfunc::min {*}[dict values $enable_ends]]]
  } else {
    puts "paths $mode $corner setup through the partitions' scan_en: no timed end"
  }
}

# PORT PATHS
# Worst path of each clock from the top's inputs and to its outputs, apart, since
# a late reference favours hold on the one and setup on the other
foreach {check kind} {setup max hold min} {
  foreach {side option ports} [list "from the top's inputs" -from [all_inputs -no_clocks] "to the top's outputs" -to [all_outputs]] {
    set worst {}
    foreach path [find_timing_paths -path_delay $kind $option $ports -group_path_count 1] {
      set clock [get_property $path endpoint_clock]
      if {$clock eq ""} continue
      set clock [get_name $clock]
      set slack [get_property $path slack]
      if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} { dict set worst $clock [list $slack $path] }
    }
    foreach clock [lsort [dict keys $worst]] {
      lassign [dict get $worst $clock] slack path
      puts [format "paths %s %s %s %s, %s: %.1f ps, %s -> %s" $mode $corner $check $side $clock $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

# PATHS ACROSS PARTITION EDGES
# Among the worst path of every endpoint, those that start and end in different levels
proc region {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_le[0-3]|u_va)/} $name -> instance]} { return $instance }
  return top
}

foreach {check kind} {setup max hold min} {
  set crossing {}
  set paths [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set from [region [get_property $path startpoint]]
    set to [region [get_property $path endpoint]]
    if {$from ne $to} { lappend crossing [list [get_property $path slack] $from $to $path] }
  }
  set crossing [lsort -real -index 0 $crossing]
  puts "paths $mode $corner $check across partition edges: [llength $crossing] of [llength $paths] endpoints"
  foreach entry [lrange $crossing 0 9] {
    lassign $entry slack from to path
    puts [format "  %8.1f ps  %s -> %s  %s -> %s" $slack $from $to \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  if {[llength $crossing]} {
    set path [lindex $crossing 0 3]
    report_checks -path_delay $kind -from [get_property $path startpoint] -to [get_property $path endpoint] \
      -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
}

# PATH CLASSES
# Worst path of each class across the levels, for the hand-off's comparison with the views
if {[info exists ::env(FLAT_CLASSES)]} {
  source [file join [file dirname [file normalize [info script]]] path_classes.tcl]
  report_path_classes $::env(FLAT_CLASSES) "flat $mode $corner"
}
exit $failed
