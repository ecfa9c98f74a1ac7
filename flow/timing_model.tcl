# Timing model of one corner

source $::env(FLOW_DIR)/setup.tcl
set corner $::env(MODEL_CORNER)
set views $::env(VIEWS_DIR)

# Load one corner only, so that no other corner's delays enter the model
read_views 0 $corner
read_db $results/11_final.odb
read_spef $views/westport_clc.spef
set ::clock_tree_built 1
read_sdc $results/timing_model.sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name westport_clc_[string tolower $corner] $views/westport_clc_[string tolower $corner].lib
