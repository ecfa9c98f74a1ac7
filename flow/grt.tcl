# Global routing

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
open_clocked_stage 8_cts

# Route signals on M2 to M7 and stop on any overflow
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
report_stage_timing 9_grt_before_repair

# Repair what the routes changed, and route the touched nets again. The
# timer gives a net behind a constant no slew, so the nets that test_mode
# drives through its inverters are released in the functional mode for the
# electrical repair and held again after it.
global_route -start_incremental
set_mode func
unset_case_analysis [get_ports test_mode]
repair_design -case_ports
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

save_stage 9_grt

estimate_parasitics -global_routing
report_stage_timing 9_grt
report_design_area
