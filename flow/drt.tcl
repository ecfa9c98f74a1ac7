# Detailed routing

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
open_clocked_stage 9_grt

# Route on the global guides, M2 to M7
detailed_route -output_drc $results/10_drt_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Save before extraction, which drops the router's patches
save_stage 10_drt

# Time the routed wires at both corners
time_extracted 10_drt
report_stage_timing 10_drt

# Stop on any violation the router left
set violations 0
if {[file exists $results/10_drt_drc.rpt]} {
  set report [open $results/10_drt_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "drt: $violations violations left"
if {$violations > 0} {
  error "drt: routing left $violations violations, listed in $results/10_drt_drc.rpt"
}
