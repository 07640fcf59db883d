source [file dirname [file normalize [info script]]]/setup.tcl
read_db $build/4_route.odb
set ::clock_tree_built 1
read_sdc $::env(WATEREE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Both corners read the same extraction, the kit having one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco_before.spef
foreach scene $::env(WATEREE_CORNERS) { read_spef -corner $scene $build/5_eco_before.spef }
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Cells are marked where they stand, so that the nets of every new or moved
# cell can be found and rerouted after legalization.
set places [dict create]
foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
global_route -start_incremental
repair_timing -setup -skip_pin_swap

# Hold is padded to the margin and no further. Pads past it stand ahead of the
# doorbell port buffers, on the malformed check's setup path too. The router's
# own options for that come from the tool settings.
set hold_options [expr {[info exists ::env(PNR_HOLD_OPTIONS)] ? $::env(PNR_HOLD_OPTIONS) : ""}]
repair_timing -hold -hold_margin 15 {*}$hold_options
in_shift extracted {
  repair_timing -hold -hold_margin 15 {*}$hold_options
  puts "eco: shift hold [format %.1f [sta::worst_slack -min -corner SS]] SS, [format %.1f [sta::worst_slack -min -corner FF]] FF"
}

# PORT BUFFERS
# Repair can bypass the placement's port buffers, so every switching port that
# meets logic gets its own buffer again.
proc is_buffer {iterm} {
  string match {[BH][UB]*} [[[$iterm getInst] getMaster] getName]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {clk apb_pclk scan_mode}} continue
  set bare 0
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] { if {![is_buffer $iterm]} { set bare 1 } }
    if {$bare} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
        -buffer_name port_buffer -net_name port_net
      incr port_buffers
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || ![is_buffer $iterm]} { set bare 1 }
    }
    if {$bare} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports $name] \
        -buffer_name port_buffer -net_name port_net
      incr port_buffers
    }
  }
}
puts "eco: $port_buffers port buffers inserted"

# The functional repair sees the scan outputs as constant and may drop their buffers, which
# left one scan output with a 420 ps edge at its new port buffer: shift mends their slew.
in_shift extracted { repair_design }
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
# Nets that the router left with violations are routed afresh too
set faulty 0
foreach {line name} [regexp -all -inline -line {srcs: net:(\S+)} [exec cat $build/reports/4_route_drc.rpt]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched $name]} continue
  dict set touched $name $net
  incr faulty
}
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets rerouted, $faulty of them for router violations"
global_route -end_incremental
check_placement

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 0
set violations [llength [regexp -all -inline {violation type} [exec cat $build/reports/5_eco_drc.rpt]]]
puts "stage 5_eco: $violations router violations"
save_stage 5_eco
