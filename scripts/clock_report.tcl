# Clock insertion delay and skew

source $::env(FLOW_DIR)/setup.tcl
set report_file $::env(CLOCK_REPORT)
set corner [file rootname [file tail $report_file]]
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set corner_tags {slow SS fast FF}
if {![dict exists $corner_tags $corner]} {
  error "clocks: report $report_file names no corner (slow or fast)"
}

# Load one corner only, so that no arrival mixes the two
read_liberty_views [dict get $corner_tags $corner]
read_db $::env(CLOCK_DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Refuse a database whose clock nets are not routed
set block [ord::get_db_block]
foreach port {clk ring_clk tck} {
  set net [[$block findBTerm $port] getNet]
  if {[$net getWire] eq "NULL"} {
    error "clocks: net [$net getName] has no routed wire in $::env(CLOCK_DB)"
  }
}

# Extract the routed wires and time them
set spef [file rootname $report_file].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef

# Show the stock reports, with the derates, in the log
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# Take off the derates, so that each sink shows its nominal arrival
unset_timing_derate

set report [open $report_file w]
puts $report "Clock arrival at register and register file clock pins, $corner corner, no derate"
puts $report [format "%-9s %6s %9s %9s %9s %9s %9s  %s" clock sinks "min ps" "mean ps" "max ps" "skew ps" "limit ps" verdict]
set failures {}
set sink_lines {}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set half_period [expr {[get_property $clock period] / 2.0}]

  # Collect the arrival at every sink. A sink behind an inverted clock sees
  # its rising edge from the falling edge of the source, half a period on.
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clocks: no arrival at [get_full_name $pin]"
    }
    if {$arrival >= $half_period} {
      set arrival [expr {$arrival - $half_period}]
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  if {![llength $arrivals]} {
    error "clocks: $name reaches no register"
  }

  set arrivals [lsort -real -index 0 $arrivals]
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]

  # Judge the spread, and a tree that is missing
  set verdict ok
  if {$latest < 1.0} {
    set verdict "no tree"
  } elseif {$skew > $skew_limit} {
    set verdict FAIL
  }
  if {$verdict ne "ok"} {
    lappend failures "$name $verdict"
  }
  puts $report [format "%-9s %6d %9.1f %9.1f %9.1f %9.1f %9.1f  %s" \
    $name [llength $arrivals] $earliest $mean $latest $skew $skew_limit $verdict]

  lappend sink_lines [format "  %s earliest %.1f ps at %s" $name $earliest [lindex $arrivals 0 1]]
  lappend sink_lines [format "  %s latest %.1f ps at %s" $name $latest [lindex $arrivals end 1]]
}

puts $report ""
puts $report "Extreme sinks"
puts $report [join $sink_lines \n]
if {[llength $failures]} {
  puts $report "clocks $corner: FAIL ([join $failures {, }])"
} else {
  puts $report "clocks $corner: PASS"
}
close $report

# Print the report and stop on a failure
set report [open $report_file]
puts [read $report]
close $report
if {[llength $failures]} {
  error "clocks: [join $failures {, }] at the $corner corner"
}
