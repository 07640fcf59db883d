# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR [NAME=VALUE ..]
# Environment: SYNTH_RTL (file list), SYNTH_SDC, SYNTH_LIBS, SYNTH_MACRO_LIBS, SYNTH_BLACKBOXES, SYNTH_THREADS,
# SYNTH_ONLY_CELLS (optional)

lassign $argv top out_dir
set parameters [lrange $argv 2 end]
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells first, since the first file sets the time unit; macros last.
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lib $::env(SYNTH_MACRO_LIBS) { read_liberty $lib }

# DFFHQx4 has no scan twin. Scan flops come later, clock gates are ICGx1 (layout sizes them),
# and the fractional sizes are barred as in the platform, to ease pin access.
set barred [list DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* {ICGx[2-8]*_ASAP7_75t_*} *x1p*_ASAP7* *xp*_ASAP7*]

# SPARE KINDS
# A patch for a metal-only ECO is built from the kinds that the spare cells offer (SYNTH_ONLY_CELLS),
# with no clock gate inferred. Every other logic cell is barred, and so are the other sizes of the
# spare flops. Registers of kinds that no spare offers (the reset synchronizers' flops with a clear)
# stay usable, since the patch only reads them.
set spare_cells [expr {[info exists ::env(SYNTH_ONLY_CELLS)] ? $::env(SYNTH_ONLY_CELLS) : ""}]
if {$spare_cells ne ""} {
    set families {}
    foreach cell $spare_cells { lappend families [regsub {x[0-9p]+_ASAP7.*} $cell {}] }
    foreach cell [get_lib_cells *_ASAP7_75t_*] {
        set name [get_name $cell]
        if {$name in $spare_cells} continue
        if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} $name] && [regsub {x[0-9p]+_ASAP7.*} $name {}] ni $families} continue
        lappend barred $name
    }
}
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
# Registers keep their names and stored polarity, so that the register record and the
# equivalence check can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATES
# Register groups that share a load enable get an inferred gate; the SRAM gates stand in the RTL
if {$spare_cells eq ""} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $::env(SYNTH_GATE_BITS)
} else {
    set_clock_gating -off
}

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_RTL)
foreach box $::env(SYNTH_BLACKBOXES) { read_rtl -blackbox $box }
foreach parameter $parameters { read_rtl -parameter $parameter }
link_design $top
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

# BUILD
synthesize -effort medium -stages $out_dir/stages
write_netlist $out_dir/synth.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.txt

# REPORTS
report_cell_usage > $out_dir/cells.rpt
report_design_area >> $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_wns >> $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
