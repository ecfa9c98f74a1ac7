# Power grid

source $::env(FLOW_DIR)/setup.tcl
open_stage 5_taps

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre the bump row on the die, VDD on even columns
set bump_pitch 50.0
set landing 16.0
set columns [expr {int(floor($die_width / $bump_pitch)) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
  set net [expr {$column % 2 ? "VSS" : "VDD"}]
  lappend bumps [list $net [expr {$first_column + $column * $bump_pitch}] [expr {$die_height / 2}]]
}

# Record the bumps for the grid analysis
set bump_file [open $results/bumps.txt w]
foreach bump $bumps {
  puts $bump_file [format "%s %.3f %.3f %.1f" {*}$bump $landing]
}
close $bump_file
puts "pdn: [llength $bumps] bumps from x = [format %.3f $first_column] um at a $bump_pitch um pitch"

# Core grid with the M9 landings as pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Keep M5 dense, because a rail that ends at a macro halo hangs from the
# last M5 strap before it, and cells there see the drop of the whole stub.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 2.16

# Fill each landing with M9 straps over the whole core height. Straps under
# 0.5 um keep the 0.04 um spacing rule, so 0.48 at 0.56 fills 86% of M9.
set strap_width 0.48
set strap_pitch 0.56
proc m9_straps {net left right} {
  global strap_width strap_pitch core_left
  set count [expr {int(floor(($right - $left - $strap_width) / $strap_pitch)) + 1}]
  if {$count < 1} {
    return 0
  }
  set offset [expr {$left + ($right - $left - ($count - 1) * $strap_pitch - $strap_width) / 2 - $core_left}]
  add_pdn_stripe -grid core -layer M9 -nets $net -width $strap_width \
    -spacing [expr {$strap_pitch - $strap_width}] -pitch $strap_pitch \
    -offset [format %.3f $offset] -number_of_straps $count
  return $count
}

foreach bump $bumps {
  lassign $bump net x
  m9_straps $net [expr {max($core_left, $x - $landing / 2)}] [expr {min($core_right, $x + $landing / 2)}]
}

# Fill the M9 beyond the outer landings with VSS. VSS is fed from one side
# out there, and the end register files load only the M8 rows above the
# bump row. These straps join all of its rows at the die ends, so the
# lower rows share that current.
set west_fill [m9_straps VSS $core_left [expr {[lindex $bumps 0 1] - $landing / 2}]]
set east_fill [m9_straps VSS [expr {[lindex $bumps end 1] + $landing / 2}] $core_right]
puts "pdn: $west_fill and $east_fill VSS M9 straps beyond the outer landings"

# Draw the M8 straps across the strip, cut under the outer VSS landings,
# where M9 joins both sides. Beyond the outer VSS bumps VSS is fed from one
# side only, so it takes three straps in four there. Between them VDD takes
# three in five, which evens out the lengthwise drop of the two rails.
proc m8_strap {net x1 x2 y} {
  global block tech dbu strap_width
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $wire [$tech findLayer M8] \
    [expr {round($x1 * $dbu)}] [expr {round($y * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round(($y + $strap_width) * $dbu)}] STRIPE
}

proc strap_net {row vss_share} {
  expr {floor(($row + 1) * $vss_share) > floor($row * $vss_share) ? "VSS" : "VDD"}
}

set end_share 0.75
set middle_share 0.40
set vss_columns [lmap bump $bumps {
  if {[lindex $bump 0] ne "VSS"} continue
  lindex $bump 1
}]
set west_break [lindex $vss_columns 0]
set east_break [lindex $vss_columns end]
set gap 0.1
set rows [expr {int(floor(($core_top - $core_bottom - $strap_width) / $strap_pitch)) + 1}]
set first_row [expr {$core_bottom + ($core_top - $core_bottom - ($rows - 1) * $strap_pitch - $strap_width) / 2}]
set count {end,VDD 0 end,VSS 0 middle,VDD 0 middle,VSS 0}
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$first_row + $row * $strap_pitch}]
  set end_net [strap_net $row $end_share]
  set middle_net [strap_net $row $middle_share]
  m8_strap $end_net $core_left [expr {$west_break - $gap}] $y
  m8_strap $middle_net [expr {$west_break + $gap}] [expr {$east_break - $gap}] $y
  m8_strap $end_net [expr {$east_break + $gap}] $core_right $y
  dict incr count end,$end_net
  dict incr count middle,$middle_net
}
puts [format "pdn: %d M8 straps, VSS and VDD %d and %d in the end segments, %d and %d between" \
  $rows [dict get $count end,VSS] [dict get $count end,VDD] [dict get $count middle,VSS] [dict get $count middle,VDD]]

# Cross every register file's M4 supply bars with wide M5
set macro_widths [lsort -unique [lmap name {fakeregfile_128x64 fakeregfile_64x64} {
  [[ord::get_db] findMaster $name] getWidth
}]]
if {[llength $macro_widths] != 1} {
  error "pdn: the register files differ in width, so one strap pattern can't centre on both"
}
set macro_width [expr {double($macro_widths) / $dbu}]

# Put a VSS strap on each file's centre line. The drop analysis feeds every
# supply bar at its midpoint, and with 0.12 um straps at 1.92 um the strap
# nearest it carried most of the file's current through 2-cut V4 and V5
# arrays. Straps of 0.408 um take 7 cuts on each bar and 7 bar cuts under
# each M6 strap, and end 0.52 um short of the pin edge. That is the widest
# M5 in the LEF's width table under the deck's 0.48 um limit (M5.W.2).
set macro_pitch 1.728
set macro_offset [expr {fmod($macro_width / 2, $macro_pitch)}]
define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -halo 0 -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.408 -spacing 0.456 -pitch $macro_pitch \
  -offset [format %.3f $macro_offset] -starts_with GROUND
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# Join the layers. V6 and V8 need wider cut pitches than pdngen picks, or
# the deck's via spacing fails.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

pdngen

# Trim the M4 pads that the deck refuses. Its rule M4.W.3 forbids an M4
# height that is an even multiple of 24 nm, and the vias onto the register
# files' 0.096 um supply bars take a pad as tall as the bar. Each such via
# is replaced by a copy whose pad is 24 nm shorter, which stays inside the
# bar and keeps every cut.
set m4_step [expr {round(0.024 * $dbu)}]
foreach via [$block getVias] {
  set even [lmap box [$via getBoxes] {
    expr {[[$box getTechLayer] getName] eq "M4" && [$box getDY] % (2 * $m4_step) == 0}
  }]
  if {1 ni $even} {
    continue
  }
  set trimmed [odb::dbVia_create $block [$via getName]_M4]
  foreach box [$via getBoxes] is_even $even {
    set shrink [expr {$is_even ? $m4_step / 2 : 0}]
    odb::dbBox_create $trimmed [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shrink}] \
      [$box xMax] [expr {[$box yMax] - $shrink}]
  }
  set replaced 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox getBlockVia] ne $via} {
          continue
        }
        set origin [$sbox getViaXY]
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $trimmed [lindex $origin 0] [lindex $origin 1] $shape
        incr replaced
      }
    }
  }
  puts "pdn: $replaced vias [$via getName] replaced by [$trimmed getName] with a shorter M4 pad"
}

# The platform leaves M8 and M9 without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 6_pdn
