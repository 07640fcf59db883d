source [file dirname [file normalize [info script]]]/setup.tcl
read_db $build/[expr {[info exists ::env(WATEREE_ROUTED)] ? $::env(WATEREE_ROUTED) : "4_route"}].odb

# FILLER
# Fill cells only, in each threshold flavour for its implant: decap placed
# after routing can break spacing to the wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob [$master getName] {
    FILLER* { dict incr counts fill }
    TAPCELL* { dict incr counts tap }
    default { dict incr counts [expr {[$master isBlock] ? "macro" : "cell"}] }
  }
}
puts "stage 5_fill: [dict get $counts cell] cells, [dict get $counts tap] taps, [dict get $counts fill] fill cells, [dict get $counts macro] macros"

save_stage 5_fill
