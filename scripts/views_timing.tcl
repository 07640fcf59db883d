# Timing of the top with its partitions by their Liberty views, read from files alone,
# one mode and one corner a session
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set failed 0

proc need {path what} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    puts "FAIL views timing: $what [expr {$path eq "" ? "(none)" : $path}] missing or empty"
    exit 1
  }
}

# LIBRARIES AND NETLIST
foreach lib [concat $::env(VIEWS_LIBS) $::env(VIEWS_PARTITION_LIBS)] {
  need $lib "Liberty"
  read_liberty $lib
}
need $::env(VIEWS_NETLIST) "netlist"
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

set partitions [get_cells * -filter "ref_name == lane_engine || ref_name == vl_arbiter"]
if {[llength $partitions] != 5} {
  puts "FAIL views timing $mode $corner: [llength $partitions] partition instances linked, 5 expected"
  exit 1
}

# PARASITICS
# The top's own nets only, and every loaded driver must carry them
need $::env(VIEWS_SPEF) "SPEF"
read_spef $::env(VIEWS_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL views timing: annotation report not understood"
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
if {$bare > 0 || $partial > 0} {
  puts "FAIL views timing $mode $corner: $bare loaded nets without parasitics, $partial partly annotated"
  set failed 1
}

# CONSTRAINTS
need $::env(VIEWS_SDC) "SDC"
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# SLACK
foreach {check kind} {setup max hold min} {
  set worst [worst_slack -$kind]
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s views timing %s %s %s: WNS %.1f ps, TNS %.1f ps" $verdict $mode $corner $check $worst \
    [total_negative_slack -$kind]]
}

# SCAN ENABLE INTO THE PARTITIONS
# A view written in func holds scan_en as a pin without arcs or checks, so a path into it
# ends at the pin, where the shift constraints bound it, and none goes on into the partition
if {$mode eq "shift"} {
  set enable_pins [get_pins -quiet u_*/scan_en]
  set names [lmap pin $enable_pins { get_full_name $pin }]
  set at_pins [dict create]
  set beyond [dict create]
  foreach path [find_timing_paths -path_delay max -through $enable_pins -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {$end in $names} {
      if {![dict exists $at_pins $end] || $slack < [dict get $at_pins $end]} { dict set at_pins $end $slack }
    } else {
      dict set beyond $end 1
    }
  }
  set worst [expr {[dict size $at_pins] ? [format "%.1f ps" [tcl::mathfunc::min {*}[dict values $at_pins]]] : "none"}]
  puts "views $mode $corner scan_en: [dict size $at_pins] ends at the [llength $enable_pins] partition pins (worst $worst),\
    [dict size $beyond] inside the partitions"
}

# PATH CLASSES
source [file join [file dirname [file normalize [info script]]] path_classes.tcl]
report_path_classes $::env(VIEWS_CLASSES) "views $mode $corner"
exit $failed
