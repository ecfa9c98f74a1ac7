# Tap cells

source $::env(FLOW_DIR)/setup.tcl
open_stage 4_pins

# Cut the rows around the macros and place taps and end caps. The halo keeps
# cells clear of the macro edges, where the M4 pins are reached.
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

save_stage 5_taps
