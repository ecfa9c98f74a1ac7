# Final database

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
open_clocked_stage $::env(FINAL_FROM)

# Fill the gaps of every row. Decap cells are left out, because their M1
# can break spacing to the routed wires. A change in metal alone keeps the
# fill of its base layout.
set filled 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr filled
  }
}
if {$filled == 0} {
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
} else {
  puts "final: $filled fill cells kept"
}
check_placement

# Join the supply pins of the fillers, taps and every other cell
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Write the database and DEF before any extraction
save_stage 11_final
write_verilog -remove_cells {FILLER* TAPCELL*} $results/westport_clc.v

# Count the cells by kind
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    dict incr counts filler
  } elseif {[string match TAPCELL* $master]} {
    dict incr counts tap
  } elseif {[[$inst getMaster] isBlock]} {
    dict incr counts macro
  } else {
    dict incr counts logic
  }
}
puts "final: $counts"
report_design_area
