set clock_period 10000
set scan_state 1
set input_budget 4000
set output_budget 4000
set scan_output_budget 4000
source constraints/lane_engine.sdc
