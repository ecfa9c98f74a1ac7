# Port budgets

# Drive every input from a 4x buffer and load every output with 5 fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Time ports from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set tck_outside [at_mean_arrival tck]

# Budgets outside the block in ps. In shift mode every port gets 40% of
# its clock period instead.
if {$sdc_mode eq "func"} {
  set grant_budget 500
  set status_budget 560
  set congestion_budget 680
  set credit_budget 625
  set ring_budget 4000
} else {
  set grant_budget [expr {0.4 * $clk_period}]
  set status_budget [expr {0.4 * $clk_period}]
  set congestion_budget [expr {0.4 * $clk_period}]
  set credit_budget [expr {0.4 * $clk_period}]
  set ring_budget [expr {0.4 * $ring_clk_period}]
}
set tck_budget [expr {0.4 * $tck_period}]
set scan_budget [expr {0.4 * $clk_period}]
set ring_scan_budget [expr {0.4 * $ring_clk_period}]

# Grants, north edge
set grant_inputs [get_ports {grant0_valid grant0_data* grant1_valid grant1_data*}]
set grant_ready [get_ports {grant0_ready grant1_ready}]
set_input_delay {*}$clk_outside -max $grant_budget $grant_inputs
set_input_delay {*}$clk_outside -min 0 $grant_inputs
set_output_delay {*}$clk_outside -max $grant_budget $grant_ready
set_output_delay {*}$clk_outside -min 0 $grant_ready

# Flow status, south edge
set status_inputs [get_ports {status0_valid status0_data* status1_valid status1_data*}]
set status_ready [get_ports {status0_ready status1_ready}]
set_input_delay {*}$clk_outside -max $status_budget $status_inputs
set_input_delay {*}$clk_outside -min 0 $status_inputs
set_output_delay {*}$clk_outside -max $status_budget $status_ready
set_output_delay {*}$clk_outside -min 0 $status_ready

# Plane congestion, south edge
set congestion [get_ports plane_congestion*]
set_input_delay {*}$clk_outside -max $congestion_budget $congestion
set_input_delay {*}$clk_outside -min 0 $congestion

# Credit messages, south edge
set credit_outputs [get_ports {credit*_valid credit*_data*}]
set credit_ready [get_ports credit*_ready]
set_output_delay {*}$clk_outside -max $credit_budget $credit_outputs
set_output_delay {*}$clk_outside -min 0 $credit_outputs
set_input_delay {*}$clk_outside -max $credit_budget $credit_ready
set_input_delay {*}$clk_outside -min 0 $credit_ready

# Register ring, west in and east out
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_outside -max $ring_budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Test access port
set tap_inputs [get_ports {tms tdi}]
set_input_delay {*}$tck_outside -max $tck_budget $tap_inputs
set_input_delay {*}$tck_outside -min 0 $tap_inputs
set_output_delay {*}$tck_outside -max $tck_budget [get_ports tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports tdo]

# Scan chains 0 to 14 in clk and chain 15 in ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$clk_outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$clk_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$clk_outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$clk_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# Scan enable reaches the flops of both scan clocks
set_input_delay {*}$clk_outside -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -max $ring_scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$ring_outside -min 0 -add_delay [get_ports scan_en]
