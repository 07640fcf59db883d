# Worst path of each class on the final top with the partitions by their views,
# one mode at one corner, for the comparison with flat timing
source [file dirname [file normalize [info script]]]/setup.tcl
set mode $::env(WATEREE_MODE)
read_db $build/final/wateree.odb
read_spef $build/final/wateree.spef
set ::clock_tree_built 1
read_sdc constraints/wateree_$mode.sdc
set_propagated_clock [all_clocks]

source scripts/path_classes.tcl
report_path_classes $::env(CLASS_REPORT) "views $mode $corner"
