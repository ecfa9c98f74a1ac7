# Scan flop swap

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_select.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its twin under the same name
set swapped {clk 0 ring_clk 0}
foreach candidate [scan_candidates] {
  lassign $candidate old clock twin_name
  set name [$old getName]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan twin $twin_name of $name is not in the libraries"
  }
  $old rename "${name}_plain"
  set new [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$new findITerm $pin] connect [[$old findITerm $pin] getNet]
  }
  [$new findITerm SE] connect $scan_enable

  # Hold SI on the D net until the chains are stitched after placement.
  [$new findITerm SI] connect [[$old findITerm D] getNet]
  odb::dbInst_destroy $old
  dict incr swapped $clock
}
puts "scan swap: [dict get $swapped clk] flops in clk, [dict get $swapped ring_clk] in ring_clk"

# Stop on any core or ring flop that is still plain
set plain 0
foreach clock {clk ring_clk} {
  foreach register [all_registers -clock $clock -edge_triggered] {
    set master [[$block findInst [get_full_name $register]] getMaster]
    if {![$master isBlock] && ![string match SDF* [$master getName]]} {
      incr plain
    }
  }
}
set synchronizers [llength [reset_synchronizer_flops]]
puts "scan swap: $synchronizers reset synchronizer flops stay plain"
if {$plain != $synchronizers} {
  error "scan swap: [expr {$plain - $synchronizers}] flops in clk or ring_clk have no scan twin"
}

save_stage 2_scan
