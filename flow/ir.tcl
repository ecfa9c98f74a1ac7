# Static IR drop at placement

source $::env(FLOW_DIR)/setup.tcl
open_stage 7_place TT

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set supply 0.70

# The platform leaves M8 and M9 without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# Take a toggle rate of 0.2 for the peak workload until the testbench gives
# its own activity, and the planned power of each macro, whose views have none.
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
set macro_watts {fakeregfile_128x64 0.005 fakeregfile_64x64 0.003}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_watts $master]
  }
}
report_power > $results/ir_power.rpt

# Feed each rail at points on its M9 straps under the bump landings
set bumps {}
set bump_file [open $results/bumps.txt]
foreach line [split [string trim [read $bump_file]] \n] {
  lappend bumps $line
}
close $bump_file

foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set sources [open $results/ir_$net.vsrc w]
  foreach bump $bumps {
    lassign $bump bump_net x y landing
    if {$bump_net ne $net} continue
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($centre - $x) <= $landing / 2} {
          puts $sources [format "%.3f, %.3f, %.3f, %.2f" $centre $y [expr {[$box getDX] / double($dbu)}] $volts]
        }
      }
    }
  }
  close $sources
  analyze_power_grid -net $net -vsrc $results/ir_$net.vsrc \
    -voltage_file $results/ir_$net.voltage.csv -error_file $results/ir_$net.errors
}
