# Scan flop swap and port nets as in the partitions
source [file join $flow_dir .. common scan.tcl]

# CLOCK DOMAIN OF A FLOP
# The clock port that reaches the flop's CLK pin, through buffers and gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK GCLK}} { set net [$iterm getNet] }
    }
  }
  return {}
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc inst_xy {inst} { lassign [$inst getLocation] x y; list $x $y }

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The constant that drove a scan output in the netlist (a tie cell, or a buffer
# from a shared one) is removed with the net, back to the first net that still
# has loads, so that no cell is left driving a net of the port's old name.
proc sweep_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers {}
  foreach iterm [$net getITerms] { lappend drivers [$iterm getInst] }
  odb::dbNet_destroy $net
  foreach driver $drivers {
    set inputs {}
    set driving 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set driving 1 }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    if {$driving} continue
    odb::dbInst_destroy $driver
    foreach input $inputs { sweep_unloaded $input }
  }
}

# Drops what drove a port in the netlist, and gives the port a new net
proc free_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    sweep_unloaded $old
  }
  set net [odb::dbNet_create $block "${name}_scan_net"]
  $bterm connect $net
  return $net
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc new_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# A chain of flops from one net to the next; returns the net after the last
proc link_flops {net flops} {
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  return $net
}

# Scan output behind an AND with scan_mode, so it is constant in func
proc gated_output {net port location} {
  set gate [new_cell AND2x2_ASAP7_75t_R "scan_gate_[regsub -all {\W} $port _]" $location]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [port_net scan_mode]
  [$gate findITerm Y] connect [free_port $port]
}

# TOP CHAINS
# Ten clk chains, two through each partition: chain n runs from scan_in[n]
# through half of its top flops, a lockup latch, the partition's own chain and
# the other half to scan_out[n]. A flop joins the chain whose partition entry
# is nearest, up to an equal share. The apb_pclk flops form one chain.
proc stitch_top_chains {} {
  set block [ord::get_db_block]
  set core_flops {}
  set apb_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_port $inst] {
      clk { lappend core_flops $inst }
      apb_pclk { lappend apb_flops $inst }
      default { error "scan: no clock port found for [$inst getName]" }
    }
  }

  # partition chain entries, in the order of the top's scan ports
  set entries {}
  foreach name {u_le0 u_le1 u_le2 u_le3 u_va} {
    set partition [$block findInst $name]
    foreach chain {0 1} {
      set iterm [$partition findITerm "scan_in\[$chain\]"]
      $iterm disconnect
      lappend entries [list $partition $chain [iterm_xy $iterm]]
    }
  }
  set chains [llength $entries]

  # balanced nearest assignment
  set share [expr {([llength $core_flops] + $chains - 1) / $chains}]
  set pairs {}
  foreach flop $core_flops {
    set xy [inst_xy $flop]
    for {set n 0} {$n < $chains} {incr n} {
      lappend pairs [list [distance $xy [lindex $entries $n 2]] $n $flop]
    }
  }
  set members [lrepeat $chains {}]
  set taken {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair d n flop
    if {[dict exists $taken $flop] || [llength [lindex $members $n]] >= $share} continue
    dict set taken $flop 1
    lset members $n [concat [lindex $members $n] [list [list $d $flop]]]
  }

  # half towards the partition, half away from it
  for {set n 0} {$n < $chains} {incr n} {
    lassign [lindex $entries $n] partition chain xy
    set sorted [lsort -integer -index 0 [lindex $members $n]]
    set inbound {}
    set outbound {}
    foreach {a b} $sorted {
      lappend inbound [lindex $a 1]
      if {$b ne ""} { lappend outbound [lindex $b 1] }
    }
    set net [link_flops [port_net "scan_in\[$n\]"] [lreverse $inbound]]
    set latch [new_cell DLLx1_ASAP7_75t_R "scan_lockup_in_$n" [inst_xy [lindex $inbound 0]]]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [port_net clk]
    set entry_net [odb::dbNet_create $block "scan_entry_${n}_net"]
    [$latch findITerm Q] connect $entry_net
    [$partition findITerm "scan_in\[$chain\]"] connect $entry_net
    set net [[$partition findITerm "scan_out\[$chain\]"] getNet]
    set net [link_flops $net $outbound]
    set tail [expr {[llength $outbound] ? [lindex $outbound end] : $latch}]
    gated_output $net "scan_out\[$n\]" [inst_xy $tail]
    puts "scan: chain $n with [llength $inbound] + [llength $outbound] top flops through [$partition getName] chain $chain"
  }

  # APB chain, ordered from its scan input
  set port_xy [iterm_xy_bterm scan_apb_in]
  set ordered [lsort -integer -index 0 [lmap flop $apb_flops { list [distance [inst_xy $flop] $port_xy] $flop }]]
  set net [link_flops [port_net scan_apb_in] [lmap pair $ordered { lindex $pair 1 }]]
  gated_output $net scan_apb_out [inst_xy [lindex $ordered end 1]]
  puts "scan: apb chain with [llength $apb_flops] flops"
}

proc iterm_xy_bterm {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN ENABLE TREE
# The enable pins are split into compact groups of at most the fanout by
# halving along the longer side, each group behind a buffer at its centre,
# level by level until the port drives no more than the fanout.
proc split_groups {items fanout} {
  if {[llength $items] <= $fanout} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_groups [lrange $sorted $half end] $fanout]
}

proc build_enable_tree {fanout} {
  set block [ord::get_db_block]
  set root [[$block findBTerm scan_en] getNet]

  # Repeaters that the timing-driven placement put on the net are taken out
  # first; each keeps the enable's polarity at its sinks.
  set sinks {}
  set nets [list $root]
  set removed 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set out [output_net $inst]
        odb::dbInst_destroy $inst
        incr removed
        if {$out ne "NULL"} { lappend nets $out }
      } else {
        lappend sinks [list [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
    if {$net ne $root && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
  }
  set sinks [lmap sink $sinks {
    lassign $sink inst pin
    set iterm [$inst findITerm $pin]
    $iterm connect $root
    set iterm
  }]

  set level 0
  while {[llength $sinks] > $fanout} {
    incr level
    set master [[ord::get_db] findMaster [expr {$level == 1 ? "BUFx4_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]]
    set items [lmap iterm $sinks { concat [iterm_xy $iterm] [list $iterm] }]
    set next {}
    set group 0
    foreach members [split_groups $items $fanout] {
      set net [odb::dbNet_create $block "scan_en_tree_${level}_${group}"]
      set sum_x 0
      set sum_y 0
      foreach item $members {
        lassign $item x y iterm
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
      }
      set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_${group}"]
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      lappend next [$buffer findITerm A]
      incr group
    }
    set sinks $next
  }
  puts "scan: scan_en tree built with $level levels, $removed placement repeaters replaced"
}

# Names of the buffers on the scan_en net and behind it
proc enable_buffers {} {
  set buffers {}
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      lappend buffers [$inst getName]
      lappend nets [output_net $inst]
    }
  }
  return $buffers
}

# Buffers, depth and sinks of the scan_en net, through the repair's buffers
proc report_enable_tree {} {
  set level [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  set depth 0
  set buffers 0
  set sinks 0
  set fanout 0
  while {[llength $level] > 0} {
    set next {}
    foreach net $level {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          incr buffers
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        } else {
          incr sinks
        }
      }
      set fanout [expr {max($fanout, $loads)}]
    }
    set level $next
    if {[llength $next]} { incr depth }
  }
  puts "scan: scan_en tree of $buffers buffers, $depth levels, $sinks sinks, fanout at most $fanout"
}
