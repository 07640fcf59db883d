name,figure,value
lane_engine,bench_cycles,29276
lane_engine,bench_desc_per_cycle_multi_lane,1
lane_engine,bench_desc_per_cycle_one_lane,0.8001
lane_engine,bench_desc_per_cycle_split_lanes,0.8001
lane_engine,bench_workload_window_end_ns,28570
lane_engine,bench_workload_window_start_ns,24958
lane_engine,cell_area_um2,4440.43
lane_engine,core_area_um2,13856.8
lane_engine,die_area_um2,13856.8
lane_engine,excepted_endpoints,0
lane_engine,exceptions,1
lane_engine,hold_slack_ns,0.011101
lane_engine,period_ns,1.176
lane_engine,power_mw,14.4714
lane_engine,setup_slack_ns,0.080246
lane_engine,synth_cells,25502
lane_engine,timed_endpoints,26284
lane_engine,wire_length_um,283161
vl_arbiter,bench_cycles,29276
vl_arbiter,bench_desc_per_cycle_multi_lane,1
vl_arbiter,bench_desc_per_cycle_one_lane,0.8001
vl_arbiter,bench_desc_per_cycle_split_lanes,0.8001
vl_arbiter,bench_workload_window_end_ns,28570
vl_arbiter,bench_workload_window_start_ns,24958
vl_arbiter,cell_area_um2,3515.53
vl_arbiter,core_area_um2,6205.25
vl_arbiter,die_area_um2,6205.25
vl_arbiter,excepted_endpoints,0
vl_arbiter,exceptions,1
vl_arbiter,hold_slack_ns,0.006999
vl_arbiter,period_ns,1.176
vl_arbiter,power_mw,9.12708
vl_arbiter,setup_slack_ns,0.037692
vl_arbiter,synth_cells,17612
vl_arbiter,timed_endpoints,22587
vl_arbiter,wire_length_um,168285
wateree,bench_cycles,29276
wateree,bench_desc_per_cycle_multi_lane,1
wateree,bench_desc_per_cycle_one_lane,0.8001
wateree,bench_desc_per_cycle_split_lanes,0.8001
wateree,bench_workload_window_end_ns,28570
wateree,bench_workload_window_start_ns,24958
wateree,cell_area_um2,2258.98
wateree,core_area_um2,81941.9
wateree,die_area_um2,83742.9
wateree,excepted_endpoints,9526
wateree,exceptions,12
wateree,hold_slack_ns,0.011585
wateree,max_delays_ns,16.176
wateree,period_ns,1.176
wateree,power_mw,76.7536
wateree,setup_slack_ns,0.045409
wateree,synth_cells,9395
wateree,timed_endpoints,18479
wateree,wire_length_um,190249
