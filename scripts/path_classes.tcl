# Worst setup and hold slack of each class of path across the levels, in a
# session that holds the top with its partitions either flat or by their views.
# A partition pin is a hierarchical pin in the one and a cell pin in the other,
# so the classes are found the same way in both.

proc path_region {object} {
  set name [get_full_name $object]
  if {[string first / $name] < 0} { return port }
  if {[regexp {^u_le[0-3]/} $name]} { return engine }
  if {[regexp {^u_va/} $name]} { return arbiter }
  return top
}

proc path_class {path} {
  set from [path_region [get_property $path startpoint]]
  set to [path_region [get_property $path endpoint]]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  if {$launch ne "" && $capture ne "" && [get_name $launch] ne [get_name $capture]} { return "APB crossing" }
  if {$from eq "port" || $to eq "port"} { return "port paths" }
  switch -- "$from $to" {
    "engine arbiter" { return "engine to arbiter" }
    "arbiter engine" { return "arbiter to engine" }
    "top engine" - "top arbiter" { return "top to partition" }
    "engine top" - "arbiter top" { return "partition to top" }
    "engine engine" - "arbiter arbiter" {
      set first [lindex [split [get_full_name [get_property $path startpoint]] /] 0]
      set last [lindex [split [get_full_name [get_property $path endpoint]] /] 0]
      return [expr {$first eq $last ? "inside a partition" : "partition to partition"}]
    }
  }
  return "inside the top"
}

# A start or end point by its name: a port or a pin
proc path_point {name} {
  if {[string first / $name] < 0} { return [get_ports $name] }
  return [get_pins $name]
}

set path_class_names {"engine to arbiter" "arbiter to engine" "top to partition" "partition to top" \
  "port paths" "APB crossing" "partition to partition" "inside a partition" "inside the top"}

# Worst path of each class, from the worst path of every endpoint and from the
# worst path of every endpoint through each partition edge, each port and each
# crossing, so that a class is not hidden behind a worse path of another class
# to the same endpoint
proc report_path_classes {report label} {
  global path_class_names
  set partitions [get_cells * -filter "ref_name == lane_engine || ref_name == vl_arbiter"]
  set edge_inputs {}
  set edge_outputs {}
  foreach instance $partitions {
    set name [get_full_name $instance]
    lappend edge_inputs {*}[get_pins -quiet $name/* -filter "direction == input"]
    lappend edge_outputs {*}[get_pins -quiet $name/* -filter "direction == output"]
  }
  set edge_inputs [lsearch -all -inline -not -regexp [lmap pin $edge_inputs { get_full_name $pin }] {/clk$}]
  set edge_outputs [lmap pin $edge_outputs { get_full_name $pin }]
  set inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
  set outputs [lmap port [all_outputs] { get_full_name $port }]
  set clocks [lmap clock [all_clocks] { get_name $clock }]

  set channel [open $report w]
  puts $channel "$label: worst path of each class"
  foreach {check kind} {setup max hold min} {
    set queries [list {} [list -through [get_pins $edge_inputs]] [list -through [get_pins $edge_outputs]] \
      [list -from [get_ports $inputs]] [list -to [get_ports $outputs]]]
    foreach launch $clocks {
      foreach capture $clocks {
        if {$launch ne $capture} { lappend queries [list -from [get_clocks $launch] -to [get_clocks $capture]] }
      }
    }
    set worst [dict create]
    set count [dict create]
    foreach query $queries {
      foreach path [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 {*}$query] {
        set class [path_class $path]
        set slack [get_property $path slack]
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        dict set count $class "$from $to" 1
        # Names, not the path: a later search can free the path objects of an earlier one
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
          dict set worst $class [list $slack $from $to]
        }
      }
    }
    foreach class $path_class_names {
      if {![dict exists $worst $class]} {
        puts "class $label $check $class: no path"
        continue
      }
      lassign [dict get $worst $class] slack from to
      set pairs [dict size [dict get $count $class]]
      set line [format "class %s %s %s: %.1f ps over %d paths, %s -> %s" $label $check $class $slack $pairs $from $to]
      puts $line
      puts $channel "\n$line"
      close $channel
      report_checks -path_delay $kind -from [path_point $from] -to [path_point $to] \
        -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
      set channel [open $report a]
    }
  }
  close $channel
}
