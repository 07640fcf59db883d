set clock_period 1176
set scan_state 0
set doorbell_budget 530
set descriptor_budget 470
set credit_budget 590
set scan_budget 588
source constraints/wateree.sdc
