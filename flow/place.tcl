# Placement

source $::env(FLOW_DIR)/setup.tcl
open_stage 7_spares
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Buffer the high-fanout nets. -case_ports takes scan_en in too, which
# functional case analysis holds at 0 and would otherwise leave unbuffered.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Repair setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

save_stage 7_place

# Report timing with ideal clocks
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $results/7_place_paths.rpt
check_setup -verbose -unconstrained_endpoints > $results/7_place_unconstrained.rpt
report_design_area

# Report congestion from a trial global route, which is not saved
global_route -allow_congestion -verbose
