# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clk_chains 15
set ring_chain 15

proc centre_of {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Collect the scan flops of one clock with their places
proc scan_flops {clock} {
  global block
  set flops {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [$block findInst [get_full_name $register]]
    set master [[$inst getMaster] getName]
    if {[string match SDFL* $master]} {
      error "scan stitch: falling-edge scan flop [$inst getName] needs its own chain order"
    }
    if {[string match SDFH* $master]} {
      lappend flops [list $inst {*}[centre_of $inst]]
    }
  }
  return $flops
}

# Note the clock of every register, to find synchronizer inputs
set clock_of {}
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock -edge_triggered] {
    dict set clock_of [get_full_name $register] [get_name $clock]
  }
}

# Tell whether a flop captures from a register of another clock
proc is_synchronizer_input {inst clock} {
  global clock_of
  foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
    set source [file dirname [get_full_name $start]]
    if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock} {
      return 1
    }
  }
  return 0
}

# Tell whether synthesis marked a flop as set by a synchronous reset
proc is_reset_flop {inst} {
  return [string match {*$_SDFF*} [$inst getName]]
}

# End each chain on a flop that a reset sets and that is no synchronizer
# input, so that scan_out is known after a functional reset and the
# crossing check finds no chain ending on a first synchronizer stage.
proc is_chain_end {flop clock} {
  expr {[is_reset_flop $flop] && ![is_synchronizer_input $flop $clock]}
}

proc settle_chain_end {order clock} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {[is_chain_end [lindex $order $index] $clock]} {
      break
    }
  }
  if {$index < 0} {
    error "scan stitch: no flop of a $clock chain is reset and free of synchronizer inputs"
  }
  if {$index != $last} {
    set flop [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
  }
  return $order
}

# Get the net of a port, making one if the port has none
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Wire one chain from scan_in[index] through the flops to scan_out[index]
proc stitch_chain {index order} {
  global block
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Free scan_out from its tie cell and drive it from the last flop
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $previous
}

# Split the core flops into bands by height, one band a chain, each run
# from west to east. The lowest band takes the lowest scan_in pin.
set clk_flops [lsort -real -index 2 [scan_flops clk]]
set total [llength $clk_flops]
set scan_in_pins {}
for {set index 0} {$index < $clk_chains} {incr index} {
  set pin [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
  lappend scan_in_pins [list $index [[$pin getBBox] yMin]]
}
set scan_in_order [lsort -integer -index 1 $scan_in_pins]

set bands {}
set start 0
for {set band 0} {$band < $clk_chains} {incr band} {
  set end [expr {($band + 1) * $total / $clk_chains}]
  lappend bands [lrange $clk_flops $start [expr {$end - 1}]]
  set start $end
}

# A band without a flop that can end its chain swaps its edge flop for the
# nearest one that can in the band next to it, if that band has another
proc chain_ends {members} {
  lsearch -all [lmap member $members {is_chain_end [lindex $member 0] clk}] 1
}

for {set band 0} {$band < $clk_chains} {incr band} {
  if {[llength [chain_ends [lindex $bands $band]]] > 0} {
    continue
  }
  set swapped 0
  foreach {neighbour near_end own_end} [list [expr {$band + 1}] 0 end [expr {$band - 1}] end 0] {
    if {$neighbour < 0 || $neighbour >= $clk_chains} {
      continue
    }
    set other [lindex $bands $neighbour]
    set ends [chain_ends $other]
    if {[llength $ends] < 2} {
      continue
    }
    set take [lindex $ends $near_end]
    set members [lindex $bands $band]
    set give [lindex $members $own_end]
    lset members $own_end [lindex $other $take]
    lset other $take $give
    lset bands $band $members
    lset bands $neighbour $other
    puts "scan stitch: band $band takes [[lindex $members $own_end 0] getName] from band $neighbour as its chain end"
    set swapped 1
    break
  }
  if {!$swapped} {
    error "scan stitch: band $band and the bands next to it have no flop to spare that can end a chain"
  }
}

set chains {}
for {set band 0} {$band < $clk_chains} {incr band} {
  set members [lsort -real -index 1 [lindex $bands $band]]
  set order [settle_chain_end [lmap member $members {lindex $member 0}] clk]
  dict set chains [lindex $scan_in_order $band 0] [list clk $order]
}

# Run the ring flops as one chain from west to east
set ring_flops [lsort -real -index 1 [scan_flops ring_clk]]
set order [settle_chain_end [lmap member $ring_flops {lindex $member 0}] ring_clk]
dict set chains $ring_chain [list ring_clk $order]

# Stitch and write the chain list
set chain_file [open $results/scan_chains.txt w]
puts $chain_file "# chain clock length polarity, then the flops from scan_in to scan_out"
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] clock order
  stitch_chain $index $order
  set length [llength $order]
  set polarity [expr {$length % 2 ? "inverting" : "non-inverting"}]
  puts $chain_file "chain $index $clock $length $polarity"
  foreach inst $order {
    puts $chain_file "  [string map {\\ {}} [$inst getName]]"
  }
  puts "scan stitch: chain $index in $clock, $length flops, $polarity"
}
close $chain_file
