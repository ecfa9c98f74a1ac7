# Parasitics and timing model of one corner and mode

source $::env(FLOW_DIR)/setup.tcl
set corner $::env(MODEL_CORNER)
set mode $::env(MODEL_MODE)
set views $::env(VIEWS_DIR)
set parasitics $views/westport_clc_[string tolower $corner].spef
if {$mode eq "func"} {
  set name westport_clc_[string tolower $corner]
} else {
  set name westport_clc_${mode}_[string tolower $corner]
}

# Load one corner only, so that no other corner's delays enter the model
read_views 0 $corner
read_db $results/11_final.odb
source $platform/setRC.tcl

# Extract the routed wires for this corner in the functional session, and
# time the scan shift model on the same file. ASAP7's rules hold a single RC
# model, so the SS file (maximum RC) and the FF file (minimum RC) carry the
# same values.
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $parasitics
}
read_spef $parasitics

# Time the mode without driving cells and write the model
set ::clock_tree_built 1
read_sdc $results/timing_model_$mode.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name $name $views/$name.lib
