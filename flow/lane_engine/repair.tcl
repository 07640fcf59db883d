# TIMING REPAIR
# Ideal clocks: setup and slew are repaired here, hold once the tree is built
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
