source flow/common/corners.tcl
read_stage 9_2_eco
read_constraints extracted

# The final database is written only from a clean route
set violations [count_violations [route_report]]
if {$violations} {
    puts "stage 9_3_fill: $violations router violations left in [route_report], no final database"
    exit 1
}

# FILLERS
# Every gap in the rows gets a filler; decaps are left out, since they come after routing
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
save_stage 9_3_fill

# FINAL DATABASE
file mkdir $build/final
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog -remove_cells [physical_only_masters] $build/final/$design.v
write_sdc $build/final/$design.sdc
report_route 9_3_fill [route_report]
