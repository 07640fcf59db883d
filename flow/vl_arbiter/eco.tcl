# ROUTED TIMING ECO
# One round at both corners on extracted wires, with the flow's margins
eco_round 9_2_eco $setup_margin $hold_margin
