# Global placement

source $::env(FLOW_DIR)/setup.tcl
open_stage 6_pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Spread the cells
global_placement -timing_driven -routability_driven -density 0.60

# Stitch the chains while the flops stand at their global places
source $::env(FLOW_DIR)/scan_stitch.tcl

save_stage 7_global
