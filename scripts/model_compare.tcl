# Port timing of the block or its timing model

source $::env(FLOW_DIR)/setup.tcl
set side $::env(COMPARE_SIDE)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set folder $::env(COMPARE_DIR)
set session ${side}_${mode}_$corner
file mkdir $folder

# Read the constraints that the model was written from, one command to a line
set stream [open $::env(COMPARE_SDC)]
set commands [split [string map [list "\\\n" " "] [read $stream]] \n]
close $stream

# Sort out the port delays, the ports under case analysis, the inputs that
# a delay bound times, and the exceptions between ports
set port_clocks {}
set constant {}
set bounded {}
set kept {}
set port_exceptions {}
foreach command $commands {
  set command [string trim $command]
  set name [lindex [split $command] 0]
  set ports [lmap {match port} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $command] {set port}]
  set other [regexp {\[get_(cells|pins|nets|lib_cells|lib_pins)} $command]
  if {$name in {set_input_delay set_output_delay}} {
    if {[string match "*-clock_fall*" $command] || ![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $command -> clock]} {
      error "model_compare: port delay not understood: $command"
    }
    dict set port_clocks [lindex $ports end] $clock 1
    continue
  }
  if {$name eq "set_case_analysis"} {
    lappend constant {*}$ports
  }
  if {$name eq "set_max_delay" && [regexp {\-from (.*) -to } $command -> from]} {
    foreach {match port} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $from] {
      dict set bounded $port [lindex [split $command] end]
    }
  }
  if {$name in {set_false_path set_max_delay set_min_delay set_multicycle_path} && !$other
      && [regexp {\-from (.*) -to (.*)$} $command -> from to]} {
    lappend port_exceptions $command
  }
  if {$side eq "model" && ($other || $name eq "current_design")} {
    continue
  }
  if {$side eq "model" && $command in $port_exceptions} {
    continue
  }
  lappend kept $command
}
if {![dict size $port_clocks]} {
  error "model_compare: no port delay in $::env(COMPARE_SDC)"
}
puts "model_compare: $session takes [dict size $port_clocks] timed ports, [dict size $bounded] bounded inputs and\
  [llength $port_exceptions] exceptions between ports"

# Load the routed block at one corner with its parasitics, or the model in a
# top of its own with the same ports
if {$side eq "block"} {
  read_liberty_views $corner
  read_db $results/11_final.odb
  source $platform/setRC.tcl
  read_spef $::env(COMPARE_SPEF)
} else {
  read_liberty $::env(COMPARE_LIBERTY)
  set library [file rootname [file tail $::env(COMPARE_LIBERTY)]]

  # Write the top from the model's own pins, one bus to each name
  set widths {}
  foreach pin [get_lib_pins $library/westport_clc/*] {
    set name [get_name $pin]
    set bit {}
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict lappend widths $name [get_property $pin direction] $bit
  }
  set top $folder/model_top_$mode.v
  set stream [open $top w]
  puts $stream "module model_top ([join [dict keys $widths] {, }]);"
  dict for {name pairs} $widths {
    set bits [lmap {direction bit} $pairs {set bit}]
    if {[lindex $bits 0] eq ""} {
      puts $stream "  [lindex $pairs 0] $name;"
    } else {
      puts $stream "  [lindex $pairs 0] \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
    }
  }
  puts $stream "  westport_clc u_block ([join [lmap name [dict keys $widths] {string cat .$name ( $name )}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $top
  link_design model_top
}

# Read the block's constraints, or for the model only those that name ports
# and clocks alone, as the chip can give them
set sdc $folder/$session.sdc
set stream [open $sdc w]
puts $stream [join $kept \n]
close $stream
set ::clock_tree_built 1
read_sdc $sdc

# Time every port from the edge of its own clocks, at the transitions and
# load with which the views are checked
set clock_ports [get_ports {clk ring_clk tck}]
dict for {port clocks} $port_clocks {
  set add {}
  foreach clock [dict keys $clocks] {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock $clock {*}$add [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock {*}$add [get_ports $port]
    }
    set add -add_delay
  }
}
set_input_transition 30 $clock_ports
set_input_transition 20 [all_inputs -no_clocks]

set output [open $folder/$session.txt w]
set lines 0

# Write one line for each capturing clock of the worst path
proc write_paths {kind label args} {
  global output lines
  set worst {}
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    if {$clock in {"" NULL}} {
      set clock none
    } else {
      set clock [get_name $clock]
    }
    set slack [get_property $end slack]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
  }
  if {![dict size $worst]} {
    puts $output "$kind $label none"
    incr lines
  }
  dict for {clock slack} $worst {
    puts $output [format "%s %s %s %.3f" $kind $label $clock $slack]
    incr lines
  }
}

# Time each path from an input to an output that an exception between ports
# removes. The model gets these exceptions only afterwards, so its own arcs
# show here.
foreach command $port_exceptions {
  regexp {\-from (.*) -to (.*)$} $command -> from to
  set sources [lmap {match port} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $from] {set port}]
  set sinks [lmap {match port} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $to] {set port}]
  foreach source $sources {
    foreach sink $sinks {
      foreach {side_option check} {max setup min hold} {
        set ends [find_timing_paths -path_delay $side_option -from [get_ports $source] -to [get_ports $sink]]
        if {![llength $ends]} {
          puts $output "through $check $source $sink none"
        } else {
          puts $output [format "through %s %s %s %.3f" $check $source $sink [get_property [lindex $ends 0] arrival]]
        }
        incr lines
      }
    }
  }
}
if {$side eq "model"} {
  foreach command $port_exceptions {
    eval $command
  }
}

# Time the ports that neither a case nor a bound takes out
proc write_ports {kind} {
  global port_clocks constant bounded
  dict for {port clocks} $port_clocks {
    if {$port in $constant || [dict exists $bounded $port]} {
      continue
    }
    set direction [get_property [get_ports $port] direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {side_option check} {max setup min hold} {
      write_paths $kind "$check $direction $port" -path_delay $side_option $option [get_ports $port]
    }
  }
}
write_ports port
puts "model_compare: $session timed [dict size $port_clocks] ports"

# Time each bounded input from each of its clocks alone
dict for {port limit} $bounded {
  puts $output "limit $port $limit"
  incr lines
  set clocks [dict keys [dict get $port_clocks $port]]
  foreach clock $clocks {
    set_input_delay 0 -clock $clock [get_ports $port]
    foreach {side_option check} {max setup min hold} {
      write_paths bound "$check $port $clock" -path_delay $side_option -from [get_ports $port]
    }
  }
  set add {}
  foreach clock $clocks {
    set_input_delay 0 -clock $clock {*}$add [get_ports $port]
    set add -add_delay
  }
}

# Time the model's ports again without the derates, which its setup and hold
# arcs already hold but its clock-to-output and clock tree arcs do not
if {$side eq "model"} {
  unset_timing_derate
  write_ports nominal
}

puts $output "end $lines"
close $output
puts "model_compare: $session wrote $lines lines to $folder/$session.txt"
