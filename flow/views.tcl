# Hand-off views

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
set views $::env(VIEWS_DIR)
file mkdir $views

read_corner_views
read_db $results/11_final.odb
source $platform/setRC.tcl

# Write the abstract with every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $views/westport_clc.lef

# Give the timer the routed wires, so that the port budgets refer to the
# mean clock arrival as extracted. Each corner's SPEF file for the views is
# written with its timing model.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/11_final.spef
read_spef $results/11_final.spef

# Write the constraints of both modes as they apply to the built trees
set ::clock_tree_built 1
read_mode_constraints
write_sdc -mode func $views/westport_clc_func.sdc
write_sdc -mode shift $views/westport_clc_shift.sdc

# Keep a copy of each mode's constraints without driving cells for the
# timing models, which would otherwise count the driver into every arc
foreach mode {func shift} {
  set source [open $views/westport_clc_$mode.sdc]
  set model [open $results/timing_model_$mode.sdc w]
  set dropped 0
  foreach line [split [read $source] \n] {
    if {[string match "set_driving_cell *" $line]} {
      incr dropped
      continue
    }
    puts $model $line
  }
  close $source
  close $model
  if {$dropped == 0} {
    error "views: no set_driving_cell found in the $mode constraints"
  }
  puts "views: $dropped driving cell lines left out of the $mode timing model constraints"
}
