set clock_period 1176
set scan_state 0
set input_budget 500
set output_budget 741
set scan_output_budget 300
source constraints/vl_arbiter.sdc
