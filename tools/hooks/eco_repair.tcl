# Timing repair of the routed database

# laypnr's setup repair may move cells along late paths, which a routed
# database can't take: -skip_cell_moves keeps them. Its hold repair also
# pads ends that already meet the margin, which took 582 buffers for 9
# ends: -hold_missed_only repairs only the ends that miss it.
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
