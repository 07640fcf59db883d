source [file dirname [file normalize [info script]]]/setup.tcl
read_db $build/2_place.odb
read_sdc $::env(WATEREE_SDC)
source $platform/setRC.tcl

# STATIC DROP
# The flow's own estimate, fed at the bump points on M9. The platform gives
# M8 and M9 no resistance, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_power_activity -input -activity 0.1
file mkdir $build/bumps $build/reports
exec tclsh $flow_dir/bumps.tcl $build/bumps/wateree_bumps.toml $build/bumps
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $build/bumps/$net.vsrc -voltage_file $build/reports/ir_$net.csv
}
