set clock_period 10000
set scan_state 1
set doorbell_budget 4000
set descriptor_budget 4000
set credit_budget 4000
set scan_budget 4000
source constraints/wateree.sdc
