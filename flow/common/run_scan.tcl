source flow/common/load.tcl
source flow/common/scan.tcl
read_stage 1_floorplan
swap_scan_flops
save_stage 2_scan
