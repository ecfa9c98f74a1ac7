# Timing reports of the routed block

source $::env(FLOW_DIR)/setup.tcl
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set reports $::env(TIMING_DIR)
set session ${mode}_$corner
file mkdir $reports

# Load one corner alone. With both corners in one session, a fast view
# would be timed with slow clock and data delays.
read_liberty_views $corner
read_db $results/11_final.odb
source $platform/setRC.tcl

# Read the corner's parasitics from the hand-off views
set spef $::env(TIMING_SPEF)
read_spef $spef
puts "timing: $session parasitics read from $spef"

# Read the mode's constraints on the built tree. The port budgets then
# count from this corner's mean clock arrival, and the derates and
# uncertainty are the constraints' own.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
puts "timing: $session constraints read"

# Sum up each side by capturing clock
proc summarize_side {side} {
  set figures {}
  foreach clock [all_clocks] {
    dict set figures [get_name $clock] [list inf 0.0 0 0]
  }
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    set name [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
    if {![dict exists $figures $name]} {
      dict set figures $name [list inf 0.0 0 0]
    }
    lassign [dict get $figures $name] worst total failing count
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    incr count
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set figures $name [list $worst $total $failing $count]
  }
  return $figures
}

# Write the figures of each clock and their totals. A side without a
# single timed endpoint means the constraints did not apply, so it stops
# the session.
set summary [open $reports/${session}_summary.rpt w]
puts $summary "Mode $mode, corner $corner, slacks in ps\n"
puts $summary [format "%-6s %-10s %10s %12s %10s %10s" check clock worst tns failing endpoints]
set totals {}
foreach {side check} {max setup min hold} {
  set worst inf
  set total 0.0
  set failing 0
  set timed 0
  dict for {clock figures} [summarize_side $side] {
    lassign $figures clock_worst clock_total clock_failing count
    puts $summary [format "%-6s %-10s %10.1f %12.1f %10d %10d" $check $clock $clock_worst $clock_total $clock_failing $count]
    set worst [expr {min($worst, $clock_worst)}]
    set total [expr {$total + $clock_total}]
    incr failing $clock_failing
    incr timed $count
  }
  if {$timed == 0} {
    error "timing: $session has no timed $check endpoint"
  }
  lappend totals $worst $total $failing
  puts "timing: $session $check worst [format %.1f $worst] ps, tns [format %.1f $total] ps, $failing failing"
}
close $summary

# Write the session's row of the summary table
set row [open $reports/${session}.row w]
puts $row [format "%-6s %-6s %10.1f %10.1f %8d %10.1f %10.1f %8d" $mode $corner {*}$totals]
close $row

# Start a section of a report file
proc add_heading {file text} {
  set stream [open $file a]
  puts $stream "\n==== $text\n"
  close $stream
}

# Report the worst paths captured by each clock, crossings included
foreach {side check} {max setup min hold} {
  set file $reports/${session}_${check}.rpt
  file delete $file
  foreach clock [all_clocks] {
    add_heading $file "[get_name $clock], $check"
    report_checks -path_delay $side -to $clock -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  }
}

# Port groups by interface
set port_groups {
  grant {grant0_* grant1_*}
  status {status0_* status1_*}
  congestion plane_congestion*
  credit {credit0_* credit1_* credit2_* credit3_*}
  ring {ring_in_* ring_out_* ring_node_id* ring_rst_n}
  test_access_port {tms tdi tdo trst_n}
  scan {scan_in* scan_out* scan_en test_mode}
  reset rst_n
}

# Report the worst paths from the inputs and to the outputs of each group
set file $reports/${session}_ports.rpt
file delete $file
foreach {group ports} $port_groups {
  foreach {side check} {max setup min hold} {
    foreach {direction option} {input -from output -to} {
      set pins [get_ports -quiet -filter "direction == $direction" $ports]
      if {![llength $pins]} {
        continue
      }
      add_heading $file "$group ${direction}s, $check"
      report_checks -path_delay $side $option $pins -sort_by_slack -group_path_count 3 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 >> $file
    }
  }
}

# Release the mode's constants before the electrical checks. The timer
# gives a net behind a constant no slew, but test_mode and scan_en do
# switch between the modes, and a long net behind them can break the
# slew limit then.
unset_case_analysis [get_ports {test_mode scan_en}]

# Report the worst pin of each electrical check, then every violator
set file $reports/${session}_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -digits 1 > $file
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $file

# Add the worst slack of each against its limit to the summary
set summary [open $reports/${session}_summary.rpt a]
puts $summary ""
foreach {check slack limit} [list \
    slew [sta::max_slew_check_slack] [sta::max_slew_check_limit] \
    capacitance [sta::max_capacitance_check_slack] [sta::max_capacitance_check_limit] \
    fanout [sta::max_fanout_check_slack] [sta::max_fanout_check_limit]] {
  if {$limit > 1e29} {
    puts $summary [format "%-12s no limit" $check]
  } else {
    puts $summary [format "%-12s worst slack %.1f of limit %.1f" $check $slack $limit]
  }
}
close $summary
puts "timing: $session reports written to $reports"
