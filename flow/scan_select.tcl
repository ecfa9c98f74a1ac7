# Flops that take a scan twin

# Step through buffers and inverters to the flops that a net reaches
proc flops_behind {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# List the two flops of every reset synchronizer
proc reset_synchronizer_flops {} {
  set block [ord::get_db_block]
  set flops {}
  foreach port {rst_n ring_rst_n trst_n} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "reset port $port is missing"
    }
    foreach first [flops_behind [$bterm getNet]] {
      lappend flops $first
      set output [$first findITerm QN]
      if {$output eq "NULL"} {
        set output [$first findITerm Q]
      }
      lappend flops {*}[flops_behind [$output getNet]]
    }
  }
  return [lsort -unique $flops]
}

# Find the core and ring flops that have a scan twin
proc scan_candidates {} {
  global scan_twins
  set block [ord::get_db_block]
  set excluded {}
  foreach inst [reset_synchronizer_flops] {
    dict set excluded [$inst getName] 1
  }

  set candidates {}
  foreach clock {clk ring_clk} {
    foreach register [all_registers -clock $clock -edge_triggered] {
      set name [get_full_name $register]
      if {[dict exists $excluded $name]} continue
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {[regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base suffix]
          && [dict exists $scan_twins $base]} {
        lappend candidates [list $inst $clock "[dict get $scan_twins $base]$suffix"]
      }
    }
  }
  return $candidates
}
