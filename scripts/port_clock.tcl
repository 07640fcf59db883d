# Clock latency and skew at the registers on port paths of one level, one corner a session
set platform $::env(PLATFORM_DIR)
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)

proc need {path what} {
  if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
    puts "FAIL clock $what [expr {$path eq "" ? "(none)" : $path}] missing or empty"
    exit 1
  }
}

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CLOCK_LEFS) {
  need $lef "LEF"
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  need $lib "Liberty"
  read_liberty $lib
}
need $::env(CLOCK_DEF) "DEF of $level"
read_def $::env(CLOCK_DEF)
if {[llength [get_cells -quiet -filter "ref_name =~ *clkbuf* || name =~ clkbuf*" *]] == 0} {
  puts "FAIL clock $level $corner: no clock tree buffers in $::env(CLOCK_DEF)"
  exit 1
}

# The functional constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
# Extracted parasitics where the level has them, else an estimate from placement
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  need $::env(CLOCK_SPEF) "SPEF of $level"
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted, $::env(CLOCK_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "note: $level $corner: parasitics $parasitics"
set_propagated_clock [all_clocks]

# PORT REGISTERS
# Registers reached from a data input, or reaching a data output, through logic only.
# Clocks, resets and scan ports are left out, since they reach every register.
set excluded {clk apb_pclk rst_n apb_presetn scan_en scan_mode scan_in* scan_apb_in scan_out* scan_apb_out}
set block [ord::get_db_block]

proc is_register {inst} {
  regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]
}

proc is_block {inst} {
  expr {[[$inst getMaster] getType] eq "BLOCK"}
}

proc data_port {bterm} {
  foreach pattern $::excluded {
    if {[string match $pattern [$bterm getName]]} { return 0 }
  }
  return 1
}

set port_cells {}
foreach bterm [$block getBTerms] {
  if {![data_port $bterm] || [$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "SIGNAL"} continue
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set pending [list [$bterm getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward != [$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_block $inst]} continue
      if {[is_register $inst]} {
        dict set port_cells [string map {\\ {}} [$inst getName]] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
          if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} { lappend pending [$other getNet] }
        }
      }
    }
  }
}

# FIGURES
# Latency is the clock's arrival at each register's clock pin, late (max) and early (min)
set figures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![dict exists $port_cells [string map {\\ {}} [get_full_name $cell]]]} continue
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {[llength $late] == 0} {
    puts "note: $level $corner $name: no port registers"
    continue
  }
  set count [llength $late]
  set mean [expr {[tcl::mathop::+ {*}$late] / $count}]
  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  set early_low [tcl::mathfunc::min {*}$early]
  puts [format "FIGURE clock %s %s %s: %d port registers, late latency %.1f to %.1f ps (mean %.1f), skew %.1f ps, early latency from %.1f ps" \
    $level $corner $name $count $low $high $mean [expr {$high - $low}] $early_low]
  incr figures
}

# Partition clock pins at the top, for the balance against the partitions' own trees
foreach instance [get_cells -quiet * -filter "ref_name == lane_engine || ref_name == vl_arbiter"] {
  set pin [get_pins [get_full_name $instance]/clk]
  puts [format "FIGURE clock %s %s clk: partition pin %s at %.1f ps late, %.1f ps early" \
    $level $corner [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
if {$figures == 0} {
  puts "FAIL clock $level $corner: no port register found on any clock"
  exit 1
}
puts "PASS clock $level $corner: figures for $figures clocks"
