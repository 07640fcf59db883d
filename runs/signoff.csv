name,figure,value
lane_engine,cell_area_um2,4630.1
lane_engine,core_area_um2,13856.8
lane_engine,die_area_um2,13856.8
lane_engine,excepted_endpoints,0
lane_engine,exceptions,1
lane_engine,hold_slack_ns,0.010642
lane_engine,period_ns,1.176
lane_engine,setup_slack_ns,0.067515
lane_engine,synth_cells,28474
lane_engine,timed_endpoints,19498
lane_engine,wire_length_um,337993
