source flow/common/load.tcl
source flow/common/macros.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

source flow/$design/floorplan.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.0

source flow/common/power.tcl
save_stage 1_floorplan
