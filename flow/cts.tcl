# Clock trees

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl

read_corner_views
read_db $results/7_place.odb
source $platform/setRC.tcl
apply_stage_settings
read_sdc -mode func $::env(SDC_FILE)

set block [ord::get_db_block]

# Put a buffer between every port and the logic behind it. Clock ports and
# the ports that case analysis holds constant are left out.
buffer_ports -inputs -outputs -buffer_cell BUFx3_ASAP7_75t_R
detailed_placement

# Keep the buffer at each signal port through the repairs that follow. A
# port that already had a buffer from the placement stage gets no new one,
# and setup repair took that only buffer out of trst_n's net.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "cts: $port_buffers port buffers kept"

# Clock each register file through a buffer of its own, placed at its pins
# before the tree is built. The builder then counts the buffer and clocks
# the macro with the flops of its gated clock. Left on the gated net, the
# macros got a tree of their own well ahead of the flops, and a buffer hung
# on after the tree went uncounted and slowed the gate that drove it. The
# two clock pins take 50 fF, too much for a shared leaf.
set macro_clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {![get_property [sta::db_to_sta_pin $iterm] is_clock]} continue
    lappend clock_pins $iterm
  }
  if {![llength $clock_pins]} continue

  set gated_net [[lindex $clock_pins 0] getNet]
  set buffer [odb::dbInst_create $block $macro_clock_buffer macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $net
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [[lindex $clock_pins 0] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] clocked through [$buffer getName] from [$gated_net getName]"
  incr index
}
detailed_placement

# Build the trees of clk, ring_clk and tck from strong LVT buffers. The
# skew bound keeps the port registers near the mean arrival. No tree wire
# may run more than 60 um, because one bank's update gate once drove its
# registers over 175 um of the strip through a single net, which routed
# 19 ps later than the builder had estimated.
set tree_options {
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -root_buf BUFx24_ASAP7_75t_L
  -sink_clustering_size 24
  -sink_clustering_max_diameter 40
  -distance_between_buffers 60
}
# With the register files' buffers counted by the builder, 25 ps gave a
# routed clk spread of 26.9 ps at SS with 781 clock buffers, where 20 ps
# took 1,307 buffers for 15.8 ps
set tree_skew_limit 25
source $::env(ROUTER_HOOKS)/clock_tree.tcl

# Read the constraints again, so that port budgets count from the mean
# arrival of the built tree, and add the scan shift mode
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
detailed_placement

# Buffer the nets that the tree left over their limits.
# -case_ports takes in scan_en, which the functional mode holds at 0.
estimate_parasitics -placement
repair_design -case_ports

# Repair setup at SS, then hold at SS and FF in both modes. The register
# file inputs need about 50 ps of hold, which the buffers in front of them
# take.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage 8_cts

# Report the trees and the timing of both corners
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
report_stage_timing 8_cts
report_design_area
