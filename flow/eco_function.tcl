# Functional change in metal and via layers

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
open_clocked_stage base $::env(BASE_DB)
set block [ord::get_db_block]
set change $::env(ECO_CHANGE)

# Time the base layout as routed and extracted
time_extracted 11_patch_before
report_stage_timing 11_patch_before

# Find a cell by its netlist name. The database keeps the escaped brackets
# of some names.
proc find_cell {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc find_pin {cell pin} {
  set iterm [[find_cell $cell] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on $cell"
  }
  return $iterm
}

# Read the change: names for the nets of open spare outputs, then the
# connections in order
set net_names {}
set connections {}
set stream [open $change]
foreach line [split [read $stream] \n] {
  set line [string trim $line]
  if {$line eq {} || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "net" && [llength $words] == 3} {
    dict set net_names [lindex $words 1] [lindex $words 2]
  } elseif {[llength $words] == 3} {
    lappend connections $words
  } else {
    error "eco: can't read '$line' in $change"
  }
}
close $stream
puts "eco: [llength $connections] connections and [dict size $net_names] new nets from $change"

# Note each cell's master and place, and the nets that are changed
set touched {}
set taken {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# Give each driver pin its net, taking a spare's open output onto a new
# net, then take each load pin off its old net and onto the driver's. The
# global router follows the edits from here on.
global_route -start_incremental
foreach connection $connections {
  lassign $connection cell pin driver
  set driver_cell [file dirname $driver]
  set driver_pin [file tail $driver]
  set driver_iterm [find_pin $driver_cell $driver_pin]
  set net [$driver_iterm getNet]
  if {$net eq "NULL"} {
    if {![dict exists $net_names $driver]} {
      error "eco: $driver drives no net and the change names none for it"
    }
    set name [dict get $net_names $driver]
    if {[$block findNet $name] ne "NULL"} {
      error "eco: net $name exists already"
    }
    [find_cell $driver_cell] setDoNotTouch 0
    set net [odb::dbNet_create $block $name]
    $driver_iterm connect $net
    puts "eco: new net $name on $driver"
  }
  touch $net

  set inst [find_cell $cell]
  set iterm [find_pin $cell $pin]
  set old [$iterm getNet]
  if {[string match spare_* $cell]} {
    dict set taken $cell 1
  }
  if {$old ne "NULL"} {
    touch $old
    $inst setDoNotTouch 0
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  puts [format "eco: %s/%s from %s to %s" $cell $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

# The tie nets still hold the spares that were not taken
foreach name [dict keys $touched] {
  if {[string match spare_*_low_* $name]} {
    [dict get $touched $name] setDoNotTouch 1
  }
}
puts "eco: [dict size $taken] spare cells taken, [dict size $touched] nets to route again"

# Route the changed nets again, globally and then in detail
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $results/11_patch_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

save_stage 11_patch

# Write the touched nets for the run record
set list [open $results/11_patch_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $list $name
}
close $list

# Time the routed wires again, and the paths through each taken spare
time_extracted 11_patch
report_stage_timing 11_patch
foreach cell [lsort [dict keys $taken]] {
  set output [get_pins $cell/Y]
  puts [format "eco: through %s setup %.1f ps, hold %.1f ps" $cell \
    [get_property [lindex [find_timing_paths -through $output -path_delay max] 0] slack] \
    [get_property [lindex [find_timing_paths -through $output -path_delay min] 0] slack]]
}
report_checks -through [get_pins spare_*_aoi22_1/Y] -path_delay max -group_path_count 4 -fields {slew cap} \
  -digits 1 > $results/11_patch_spares.rpt

# Stop on any violation the router left
set violations 0
if {[file exists $results/11_patch_drc.rpt]} {
  set report [open $results/11_patch_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
puts "eco: $violations violations left"
if {$violations > 0} {
  error "eco: routing left $violations violations, listed in $results/11_patch_drc.rpt"
}
