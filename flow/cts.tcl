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

# Take the register file clock pins off their gated nets. The tree builder
# would otherwise give the macros a tree of their own and clock them well
# ahead of the flops that feed them.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {![get_property [sta::db_to_sta_pin $iterm] is_clock]} continue
    lappend macro_clock_pins [list $iterm $net]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] register file clock pins held off the tree"

# Build the trees of clk, ring_clk and tck from strong LVT buffers. The
# skew bound keeps the port registers near the mean arrival.
set tree_options {
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  -root_buf BUFx24_ASAP7_75t_L
  -sink_clustering_size 24
  -sink_clustering_max_diameter 40
}
# Routing added up to 19 ps to the tree's own skew, and the register files
# join after it, so 25 ps let the clk spread reach 43.5 ps at SS
set tree_skew_limit 20
source $::env(ROUTER_HOOKS)/clock_tree.tcl

# List the nets below a gated clock net that reach register clock pins,
# stepping through the tree's buffers
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set reaches_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match INV* $master] || [string match CKINV* $master]} {
        error "cts: inverter [$inst getName] in the tree below [$root getName]"
      } elseif {[string match *DF* $master]} {
        set reaches_register 1
      }
    }
    if {$reaches_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Find the leaf buffer of a gated tree nearest to a pin
proc nearest_leaf_buffer {leaves iterm} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set chosen [$driver getInst]
      }
    }
  }
  return $chosen
}

# Clock each register file from a buffer of its own, driven from the net
# above the nearest leaf buffer of its gated tree and placed halfway to the
# pins, so that the macro is clocked with the flops around it. Its two
# clock pins take 50 fF, which would slow the edges of a shared leaf past
# the 60 ps limit.
set macro_clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_pins {}
foreach entry $macro_clock_pins {
  lassign $entry iterm root
  dict lappend macro_pins [[$iterm getInst] getName] $entry
}
set index 0
dict for {name entries} $macro_pins {
  lassign [lindex $entries 0] first root
  set leaves [tree_leaves $root]
  if {![llength $leaves]} {
    error "cts: no register tree below [$root getName] for $name"
  }
  set leaf_buffer [nearest_leaf_buffer $leaves $first]
  set parent [[$leaf_buffer findITerm A] getNet]

  set buffer [odb::dbInst_create $block $macro_clock_buffer macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  lassign [$leaf_buffer getLocation] x y
  lassign [$first getAvgXY] found pin_x pin_y
  $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts "cts: $name clocked from [$parent getName] beside [$leaf_buffer getName]"
  incr index
}

# Read the constraints again, so that port budgets count from the mean
# arrival of the built tree, and add the scan shift mode
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
detailed_placement

# Move each register file's clock buffer up its gated tree, one buffer at a
# time, while that brings its clock pin at least 5 ps nearer the mean
# arrival of the flops. A gated tree one level deeper than the others
# otherwise clocks its register file a whole buffer late.
proc pin_arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

estimate_parasitics -placement
set flop_arrivals [lmap pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[string match *.u_macro/* [get_full_name $pin]]} continue
  get_property $pin arrival_max_rise
}]
set mean_arrival [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "cts: mean flop clock arrival %.1f ps" $mean_arrival]

for {set index 0} {[set buffer [$block findInst macro_clock_buffer_$index]] ne "NULL"} {incr index} {
  set sink [lindex [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }] 0]
  while 1 {
    set arrival [pin_arrival $sink]
    set input [$buffer findITerm A]
    set driver [lindex [lmap iterm [[$input getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }] 0]
    set tree_buffer [$driver getInst]
    if {![string match BUF* [[$tree_buffer getMaster] getName]]} break
    set step [expr {[pin_arrival $driver] - [pin_arrival [$tree_buffer findITerm A]]}]
    if {abs($arrival - $step - $mean_arrival) > abs($arrival - $mean_arrival) - 5} break
    set upper [[$tree_buffer findITerm A] getNet]
    $input disconnect
    $input connect $upper
    estimate_parasitics -placement
    puts [format "cts: [$buffer getName] moved above [$tree_buffer getName], %.1f ps to %.1f ps" \
      $arrival [pin_arrival $sink]]
  }
}

# Buffer the nets that the tree and its reconnection left over their limits.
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
