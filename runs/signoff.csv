name,figure,value
lane_engine,bench_cycles,27516
lane_engine,bench_desc_per_cycle_multi_lane,1
lane_engine,bench_desc_per_cycle_one_lane,0.8001
lane_engine,bench_desc_per_cycle_split_lanes,0.8001
lane_engine,bench_workload_window_end_ns,26695
lane_engine,bench_workload_window_start_ns,23082
lane_engine,cell_area_um2,4596.84
lane_engine,core_area_um2,13856.8
lane_engine,die_area_um2,13856.8
lane_engine,excepted_endpoints,0
lane_engine,exceptions,1
lane_engine,hold_slack_ns,0.012399
lane_engine,period_ns,1.176
lane_engine,power_mw,37.0044
lane_engine,setup_slack_ns,0.066315
lane_engine,synth_cells,28526
lane_engine,timed_endpoints,24067
lane_engine,wire_length_um,317653
vl_arbiter,bench_cycles,27516
vl_arbiter,bench_desc_per_cycle_multi_lane,1
vl_arbiter,bench_desc_per_cycle_one_lane,0.8001
vl_arbiter,bench_desc_per_cycle_split_lanes,0.8001
vl_arbiter,bench_workload_window_end_ns,26695
vl_arbiter,bench_workload_window_start_ns,23082
vl_arbiter,cell_area_um2,3659.78
vl_arbiter,core_area_um2,6205.25
vl_arbiter,die_area_um2,6205.25
vl_arbiter,excepted_endpoints,0
vl_arbiter,exceptions,1
vl_arbiter,hold_slack_ns,0.007909
vl_arbiter,period_ns,1.176
vl_arbiter,power_mw,12.8259
vl_arbiter,setup_slack_ns,0.054556
vl_arbiter,synth_cells,20870
vl_arbiter,timed_endpoints,21071
vl_arbiter,wire_length_um,182824
wateree,bench_cycles,27516
wateree,bench_desc_per_cycle_multi_lane,1
wateree,bench_desc_per_cycle_one_lane,0.8001
wateree,bench_desc_per_cycle_split_lanes,0.8001
wateree,bench_workload_window_end_ns,26695
wateree,bench_workload_window_start_ns,23082
wateree,cell_area_um2,2266.61
wateree,core_area_um2,81941.9
wateree,die_area_um2,83742.9
wateree,excepted_endpoints,8872
wateree,exceptions,12
wateree,hold_slack_ns,0.013803
wateree,max_delays_ns,16.176
wateree,period_ns,1.176
wateree,power_mw,176.225
wateree,setup_slack_ns,0.089381
wateree,synth_cells,9946
wateree,timed_endpoints,17823
wateree,wire_length_um,202791
