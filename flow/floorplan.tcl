# Floorplan

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan_select.tcl

read_views
read_verilog $::env(NETLIST)
link_design westport_clc
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Count cell area as it stands once the flops carry scan
set twin_of {}
foreach candidate [scan_candidates] {
  lassign $candidate inst clock twin
  dict set twin_of [$inst getName] $twin
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[dict exists $twin_of [$inst getName]]} {
    set master [$db findMaster [dict get $twin_of [$inst getName]]]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Count the spare groups that the spares stage adds after global placement
set spare_area 0.0
foreach {cell master_name} $spare_cells {
  set spare_area [expr {$spare_area + [master_area [$db findMaster $master_name]]}]
}
set spare_groups [expr {[lindex $spare_grid 0] * [lindex $spare_grid 1] + [llength $spare_units] / 2}]
set spare_area [expr {$spare_groups * $spare_area}]
set cell_area [expr {$cell_area + $spare_area}]

# Size the core for the starting utilization
set utilization 0.52
set aspect 5.0
set row_height 0.270
set site_width 0.054
set margin 1.080
set tap_area [master_area [$db findMaster $tap_master]]

# Solve (5h - 2m)(h - 2m) = core area for the die height h, then take the
# row count that comes nearest the target. Taps depend on the rows, so two
# passes settle the height.
proc outline {rows} {
  global row_height margin aspect site_width tap_distance tap_area
  set core_height [expr {$rows * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  set die_width [expr {$aspect * $die_height}]
  set sites [expr {int(floor(($die_width - 2 * $margin) / $site_width))}]
  set core_width [expr {$sites * $site_width}]
  set taps [expr {$rows * (int(ceil($core_width / $tap_distance)) + 2) * $tap_area}]
  list $die_width $die_height $core_width $core_height $taps
}

set tap_total 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_total) / $utilization}]
  set die_height [expr {(12.0 * $margin + sqrt(144.0 * $margin * $margin
                   - 20.0 * (4.0 * $margin * $margin - $core_area))) / 10.0}]
  set estimate [expr {($die_height - 2 * $margin) / $row_height}]
  set best ""
  foreach rows [list [expr {int(floor($estimate))}] [expr {int(ceil($estimate))}]] {
    lassign [outline $rows] die_width die_height core_width core_height tap_total
    set miss [expr {abs(($cell_area + $macro_area + $tap_total) / ($core_width * $core_height) - $utilization)}]
    if {$best eq "" || $miss < $best} {
      set best $miss
      set chosen $rows
    }
  }
  lassign [outline $chosen] die_width die_height core_width core_height tap_total
  set rows $chosen
}

# Keep the outline frozen with the RTL, 236 rows or 329.40 x 65.88 um,
# derived from the netlist whose collector takes a message for every
# eligible plane. A later netlist only reports the rows that 52% would give
# it.
set frozen_rows 236
puts "floorplan: 52% starting utilization gives $rows rows, the frozen outline has $frozen_rows"
lassign [outline $frozen_rows] die_width die_height core_width core_height tap_total
set rows $frozen_rows

puts [format "floorplan: cells %.1f um2 (scan and %d spare groups of %.1f um2 included), macros %.1f um2, taps %.1f um2" \
  $cell_area $spare_groups $spare_area $macro_area $tap_total]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
  $die_width $die_height $core_width $core_height $rows]
puts [format "floorplan: starting utilization %.2f%%" \
  [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t

# Make the routing tracks on the cells' grid
source $platform/openRoad/make_tracks.tcl

save_stage 1_floorplan
