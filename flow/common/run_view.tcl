# One corner in a session of its own, since with several corners loaded every view takes the
# slow clock-to-output
set design $::env(FLOW_DESIGN)
set build $::env(FLOW_BUILD)
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $build/final/$design.odb

source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# ASAP7 has one set of extraction rules, so one file serves the views of every corner. The
# Liberty above is read for extraction too: without it the lane engine's file came out
# 49.9 MB against 57.7 MB, and its views 4 ps apart.
if {$::env(VIEW_STEP) eq "spef"} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build/final/$design.spef
    puts "view: [file size $build/final/$design.spef] bytes of parasitics"
    exit
}
set corner $::env(VIEW_CORNER)
read_spef $build/final/$design.spef

# CONSTRAINTS
# The functional constraints without set_driving_cell, which would count the port's driver
# into every arc of the view. They are read after the parasitics, so that the port budgets
# count from the register nearest the mean arrival of the routed tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
file mkdir $build/views
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
set bare "setup [format %.1f [sta::worst_slack -max]], hold [format %.1f [sta::worst_slack -min]]"

# BUDGET CONDITION
# Without a driver the inputs switch with an ideal edge, and at the 0 ps minimum input delay the
# arbiter's candidate inputs then read up to 17 ps short of hold, which sign-off, with the budget's
# driver, never sees. The figures and the hand-off SDC are therefore taken from the full functional
# constraints, read again once the model is written.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
if {$corner eq "ss"} { write_sdc $build/views/$design.sdc }
puts "view $corner: setup [format %.1f [sta::worst_slack -max]], hold [format %.1f [sta::worst_slack -min]] with the budget's drivers; $bare with ideal inputs"
