# Macro placement

source $::env(FLOW_DIR)/setup.tcl
open_stage 2_scan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set centre [expr {($core_left + $core_right) / 2}]

# Find the bank and plane queue macros and their numbers
set banks {}
set queues {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch $master {
    fakeregfile_128x64 {
      if {![regexp {bank[^0-9]*([0-9]+)} $name -> number]} {
        error "no bank number in $name"
      }
      dict set banks $number $inst
    }
    fakeregfile_64x64 {
      if {![regexp {(?:plane|queue)[^0-9]*([0-9]+)} $name -> number]} {
        error "no plane number in $name"
      }
      dict set queues $number $inst
    }
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected banks 0 to 7, found [lsort [dict keys $banks]]"
}
if {[lsort -integer [dict keys $queues]] ne {0 1 2 3}} {
  error "expected plane queues 0 to 3, found [lsort [dict keys $queues]]"
}

proc snap {value step origin} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc place_at {inst x y orientation} {
  global core_left core_bottom core_top centre dbu
  set x [snap $x 0.054 $core_left]
  set y [snap $y 0.270 $core_bottom]

  # Put the M4 pins on the M4 tracks, which repeat every 0.048 um from the
  # die origin, as the pins do from the macro origin. The router finds no
  # access to pins between tracks.
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
  if {$y + $height > $core_top + 1e-6} {
    set y [expr {$y - 0.048}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

  # Set the pin edge within the 0.144 um pattern that the M3 and M5 tracks
  # repeat, which is also the pin pitch. Every pin of a macro then meets the
  # tracks alike, at the offsets where the router reached all of them. At
  # other offsets it left up to 400 violations at one macro.
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin [$iterm getBBox]
      break
    }
  }
  if {$orientation eq "MY"} {
    set pin_edge [expr {double([$pin xMax]) / $dbu}]
    set target 0.008
  } else {
    set pin_edge [expr {double([$pin xMin]) / $dbu}]
    set target 0.126
  }

  # Move towards the centre line, which keeps the macros in the core and
  # the plane queues in their span
  set shift [expr {fmod($target - fmod($pin_edge, 0.144) + 0.288, 0.144)}]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  if {$x + $width / 2 > $centre && $shift > 1e-6} {
    set shift [expr {$shift - 0.144}]
  }
  set x [expr {round(($x + $shift) * 1000) / 1000.0}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-48s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
}

proc master_size {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set centre_span 60.0
lassign [master_size [dict get $banks 0]] bank_width bank_height
lassign [master_size [dict get $queues 0]] queue_width

# Place the plane queues against the south edge, two on each side of the
# centre line, with the pins of each pair facing the centre. The centre
# channel serves two pin edges, so it is twice as wide as the outer ones.
set channel [expr {($centre_span - 4 * $queue_width) / 4}]
set west_edge [expr {$core_left + ceil(($centre - $centre_span / 2 - $core_left) / 0.054) * 0.054}]
place_at [dict get $queues 0] $west_edge $core_bottom MY
place_at [dict get $queues 1] [expr {$west_edge + $queue_width + $channel}] $core_bottom MY
place_at [dict get $queues 2] [expr {$centre + $channel}] $core_bottom R0
place_at [dict get $queues 3] [expr {$centre + 2 * $channel + $queue_width}] $core_bottom R0

# Place four banks in each half against the north edge, outside the plane
# queue span, each at the far end of its slot so that its logic sits in front
# of the pin edge.
set bank_y [expr {$core_top - $bank_height}]
set west_span [expr {$west_edge - $macro_halo - $core_left}]
set slot [expr {$west_span / 4}]
for {set index 0} {$index < 4} {incr index} {
  place_at [dict get $banks $index] [expr {$core_left + $index * $slot}] $bank_y MY
}
set east_start [expr {$centre + $centre_span / 2 + $macro_halo}]
for {set index 0} {$index < 4} {incr index} {
  set slot_end [expr {$east_start + ($index + 1) * $slot}]
  place_at [dict get $banks [expr {4 + $index}]] [expr {$slot_end - $bank_width}] $bank_y R0
}

# Keep global placement out of the channels between plane queues, so that
# the macro pins and the south edge ports still find routes through them.
# The blockages are soft, so buffers can still go there.
foreach {left right} {0 1 1 2 2 3} {
  set left_box [[dict get $queues $left] getBBox]
  set right_box [[dict get $queues $right] getBBox]
  set x1 [expr {double([$left_box xMax]) / $dbu}]
  set x2 [expr {double([$right_box xMin]) / $dbu}]
  set y2 [expr {double([$left_box yMax]) / $dbu}]
  create_blockage -region [list $x1 $core_bottom $x2 $y2] -soft
}

save_stage 3_macros
