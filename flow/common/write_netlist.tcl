# Netlist of a stage for the equivalence check, without the scan outputs, which the check
# leaves out because they carry only shift data
source flow/common/load.tcl
read_stage $::env(FLOW_STAGE)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { odb::dbInst_destroy $inst }
}
write_verilog $::env(NETLIST_FILE)
