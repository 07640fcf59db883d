# Netlist of a level's placed DEF and, on request, its parasitics estimated from placement
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
write_verilog $::env(VIEW_NETLIST)
puts "views: netlist $::env(VIEW_NETLIST)"

# ESTIMATED PARASITICS
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
  puts "views: estimated parasitics $::env(VIEW_SPEF)"
}
