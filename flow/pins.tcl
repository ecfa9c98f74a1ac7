# Pin placement

source $::env(FLOW_DIR)/setup.tcl
open_stage 3_macros

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set centre [expr {$die_width / 2}]

# Keep side pins below the bank macros, whose M4 obstruction would block
# horizontal pin wires.
set lowest_bank [expr {double([$die yMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set lowest_bank [expr {min($lowest_bank, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}
set side_top [expr {$lowest_bank - 2.0}]
set side_bottom 2.0

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      error "pins: no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set north [port_names {clk rst_n grant*}]
set south [port_names {status* plane_congestion* credit*}]
set west [port_names {ring_clk ring_rst_n ring_in* ring_node_id* tck tms tdi trst_n test_mode scan_en scan_in*}]
set east [port_names {ring_out* tdo scan_out*}]

# Stop on a port that no edge takes
set sides [concat $north $south $west $east]
foreach port [get_ports *] {
  if {[get_full_name $port] ni $sides} {
    error "pins: port [get_full_name $port] has no edge"
  }
}
puts "pins: [llength $north] north, [llength $south] south, [llength $west] west, [llength $east] east"

# Give each edge its window. South pins stay out from under the plane
# queues, so that their wires need not cross a macro to reach the logic.
set north_span 20.0
set south_span 100.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu - $macro_halo}]
    set right [expr {double([$box xMax]) / $dbu + $macro_halo}]
    exclude_io_pin_region -region bottom:[format %.3f $left]-[format %.3f $right]
  }
}
set_io_pin_constraint -pin_names $north \
  -region top:[expr {$centre - $north_span / 2}]-[expr {$centre + $north_span / 2}]
set_io_pin_constraint -pin_names $south \
  -region bottom:[expr {$centre - $south_span / 2}]-[expr {$centre + $south_span / 2}]
set_io_pin_constraint -pin_names $west -region left:$side_bottom-$side_top
set_io_pin_constraint -pin_names $east -region right:$side_bottom-$side_top

# Put the clock root at the middle of the north edge
place_pin -pin_name clk -layer M5 -location [list $centre [expr {double([$die yMax]) / $dbu}]] \
  -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

save_stage 4_pins
