# Spare cells

source $::env(FLOW_DIR)/setup.tcl
open_stage 7_global

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Every standard cell lies within this Manhattan distance of a group centre
set spare_reach 20.0

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the masters and split the group into two halves of about equal width
set group_width 0
foreach {cell master_name} $spare_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  dict set masters $cell $master
  incr group_width [$master getWidth]
}
set halves {{} {}}
set half_width {0 0}
set width 0
foreach {cell master} $masters {
  set half [expr {2 * $width >= $group_width}]
  lset halves $half [concat [lindex $halves $half] [list $cell $master]]
  lset half_width $half [expr {[lindex $half_width $half] + [$master getWidth]}]
  incr width [$master getWidth]
}

# Collect the rows and what already stands fixed in each. The soft
# blockages in the channels between the plane queues stay open to spares,
# because the port buffers there need them as much as any logic.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]

proc row_index_of {y} {
  global core row_height
  expr {($y - [$core yMin]) / $row_height}
}

set taken {}
proc take {x1 y1 x2 y2} {
  global taken row_height core
  set first [row_index_of $y1]
  set last [row_index_of [expr {$y2 - 1}]]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend taken $index [list $x1 $x2]
  }
}

foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Find the place nearest to (x, y) in a row segment where a group fits
# between the fixed cells. Returns {x y orient}, all in database units.
proc free_place {x y width} {
  global rows taken
  set best {}
  set best_distance {}
  foreach row $rows {
    lassign $row row_y row_left row_right orient site
    set dy [expr {abs($row_y - $y)}]
    if {$best_distance ne {} && $dy >= $best_distance} {
      continue
    }
    set index [row_index_of $row_y]
    set obstacles {}
    if {[dict exists $taken $index]} {
      set obstacles [lsort -integer -index 0 [dict get $taken $index]]
    }
    lappend obstacles [list $row_right $row_right]

    # Try each gap between obstacles
    set gap_left $row_left
    foreach obstacle $obstacles {
      lassign $obstacle left right
      if {$left < $row_left} {
        set left $row_left
      }
      set gap_right [expr {min($left, $row_right)}]
      if {$gap_right - $gap_left >= $width} {
        set place [expr {min(max($x - $width / 2, $gap_left), $gap_right - $width)}]
        set place [expr {$row_left + (($place - $row_left + $site - 1) / $site) * $site}]
        if {$place + $width <= $gap_right} {
          set distance [expr {abs($place + $width / 2 - $x) + $dy}]
          if {$best_distance eq {} || $distance < $best_distance} {
            set best [list $place $row_y $orient]
            set best_distance $distance
          }
        }
      }
      set gap_left [expr {max($gap_left, $right)}]
    }
  }
  if {$best eq {}} {
    error "spares: no row segment holds a group near [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  }
  return $best
}

# Centre of a unit's control logic: its registers other than the entries
# of the conflict queue, or only the named ones where a group lists them.
# The database keeps the netlist's escaped names.
proc unit_centre {prefix {registers {}}} {
  global block dbu
  set pattern {}
  if {[llength $registers]} {
    regsub -all {[\]\[.\\$^()|*+?{}]} $prefix {\\&} escaped
    set pattern "^${escaped}([join $registers |])(\\\\?\\\[|\\$)"
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string equal -length [string length $prefix] $prefix $name]} {
      continue
    }
    if {[string first .u_queue.entries $name] >= 0} {
      continue
    }
    if {$pattern ne {} && ![regexp $pattern $name]} {
      continue
    }
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "spares: no registers under $prefix"
  }
  list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] $count
}

# Place groups beside the control logic of the units
set groups {}
foreach {group prefix} $spare_units {
  set registers {}
  if {[dict exists $spare_centre_registers $group]} {
    set registers [dict get $spare_centre_registers $group]
  }
  lassign [unit_centre $prefix $registers] x y count
  puts [format "spares: %-8s beside %5d registers of %s at %.1f %.1f" $group $count $prefix $x $y]
  lappend groups [list $group $x $y]
}

# Cover the strip with the grid of groups
lassign $spare_grid grid_rows grid_columns
set pitch_x [expr {($core_right - $core_left) / $grid_columns}]
set pitch_y [expr {($core_top - $core_bottom) / $grid_rows}]
puts [format "spares: grid of %d x %d points, pitch %.2f um by %.2f um" $grid_columns $grid_rows $pitch_x $pitch_y]
set number 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {$core_left + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_bottom + ($row + 0.5) * $pitch_y}]
    lappend groups [list [format grid%02d $number] $x $y]
    incr number
  }
}

# Create, place and tie off each group, one half after the other near the
# same point
set created 0
set records {}
foreach group $groups {
  lassign $group name x y
  set gate_tie [odb::dbNet_create $block spare_${name}_low_1]
  set flop_tie [odb::dbNet_create $block spare_${name}_low_2]
  set centre_x 0.0
  set centre_y 0.0
  foreach half $halves width $half_width {
    lassign [free_place [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width] place_x place_y orient
    set cursor $place_x
    foreach {cell master} $half {
      set inst [odb::dbInst_create $block $master spare_${name}_$cell]
      $inst setOrient $orient
      $inst setLocation $cursor $place_y
      $inst setPlacementStatus FIRM
      incr cursor [$master getWidth]
      incr created

      # Tie every input low and leave the outputs open
      set is_flop [string match DFF* [$master getName]]
      set tie [expr {$is_flop ? $flop_tie : $gate_tie}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$cell eq "tie_1"} {
          $iterm connect $gate_tie
        } elseif {$cell eq "tie_2"} {
          $iterm connect $flop_tie
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie
        }
      }
      if {!$is_flop} {
        $inst setDoNotTouch 1
      }
    }
    take $place_x $place_y $cursor [expr {$place_y + $row_height}]
    set centre_x [expr {$centre_x + ($place_x + $cursor) / 4.0 / $dbu}]
    set centre_y [expr {$centre_y + ($place_y + $row_height / 2.0) / 2.0 / $dbu}]
  }
  $gate_tie setDoNotTouch 1
  $flop_tie setDoNotTouch 1
  lappend records [list $name $centre_x $centre_y [expr {abs($centre_x - $x) + abs($centre_y - $y)}]]
}
global_connect

# Measure the reach: the largest Manhattan distance from a standard cell to
# the nearest group centre
set centres {}
foreach record $records {
  lappend centres [lrange $record 1 2]
}
set worst 0.0
set worst_cell {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest {}
  foreach centre $centres {
    lassign $centre gx gy
    set distance [expr {abs($gx - $cx) + abs($gy - $cy)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}

# Write the map of the groups
set map [open $results/spares.txt w]
puts $map "# group centre_x_um centre_y_um moved_um"
foreach record $records {
  lassign $record name x y moved
  puts $map [format "%s %.2f %.2f %.1f" $name $x $y $moved]
}
close $map

puts [format "spares: %d groups, %d cells, %.2f%% of %d standard cells" \
  [llength $records] $created [expr {100.0 * $created / $cells}] $cells]
puts [format "spares: every standard cell within %.1f um of a group (limit %.1f um), farthest %s" \
  $worst $spare_reach $worst_cell]
if {$worst > $spare_reach} {
  error "spares: a cell lies farther than $spare_reach um from every group"
}

save_stage 7_spares
