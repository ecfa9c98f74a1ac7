# Placement checks

source $::env(FLOW_DIR)/setup.tcl
open_stage 7_place

# Check legal places, macros included, and both supplies
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Stop on any endpoint that the constraints leave untimed
with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints
}
if {[string trim $unconstrained] ne ""} {
  puts $unconstrained
  error "place checks: the constraints leave endpoints untimed"
}
puts "place checks: placement legal, supplies connected, every endpoint constrained"
