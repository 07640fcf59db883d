# Final netlist of the top for the equivalence check. The scan outputs carry only shift data and
# are left out, and each partition's scan inputs are joined to the top's scan inputs as the RTL
# joins them, since the stitched chains reach them through the top's flops.
set skip_liberty 1
source [file dirname [file normalize [info script]]]/setup.tcl
read_db $build/final/wateree.odb
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] || [$bterm getName] eq "scan_apb_out"} { odb::dbBTerm_destroy $bterm }
}

foreach {partition first} {u_le0 0 u_le1 2 u_le2 4 u_le3 6 u_va 8} {
  set inst [$block findInst $partition]
  if {$inst eq "NULL"} { error "no partition $partition" }
  foreach bit {0 1} {
    set iterm [$inst findITerm "scan_in\[$bit\]"]
    set port [$block findBTerm "scan_in\[[expr {$first + $bit}]\]"]
    if {$iterm eq "NULL" || $port eq "NULL"} { error "no scan input $bit of $partition" }
    $iterm disconnect
    $iterm connect [$port getNet]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { odb::dbInst_destroy $inst }
}
write_verilog $::env(NETLIST_FILE)
