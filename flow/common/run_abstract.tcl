set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_db $build/final/$design.odb

# ABSTRACT
# Every layer the partition uses is blocked over the die, apart from its pins
file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
