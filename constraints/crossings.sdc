# Clock-domain crossings and asynchronous inputs

# The three clocks are asynchronous to each other. No clock groups are
# used, so that every crossing keeps a bound of one core period. Each bound
# names the launching and capturing registers of its crossing, so that a
# path between the clocks that is not one of these is timed as it stands
# and shows. The bounds run between registers, because scan_en is timed to
# both scan clocks and must not take a crossing bound from its own input
# delay.

# One functional core period at the 900 MHz grade, in both modes
set crossing_bound 1111

# Registers in the kept units are named through the unit in synthesis and
# by their flat names in the layout
if {[llength [get_cells -quiet u_ring_bridge]]} {
  set unit /
} else {
  set unit .
}

# The ring bridge crosses with a four-phase handshake through two-flop
# synchronizers, and its address, write data, read data and status are held
# while the request or acknowledge is raised. Bound each direction so that
# the held buses settle within one core period of the strobe.
set ring_request [get_cells [list u_ring_bridge${unit}ring_request* u_ring_bridge${unit}ring_address* u_ring_bridge${unit}ring_write*]]
set core_access [get_cells [list u_ring_bridge${unit}u_request_sync.meta* u_ring_bridge${unit}access_address* u_ring_bridge${unit}access_write*]]
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_request -to $core_access
# Cut hold, since the handshake orders every capture
set_false_path -hold -from $ring_request -to $core_access

# Bound the acknowledge, read data and status on their way back to the ring
set core_response [get_cells [list u_ring_bridge${unit}core_acknowledge* u_ring_bridge${unit}core_read_data* u_ring_bridge${unit}core_error*]]
set ring_response [get_cells [list u_ring_bridge${unit}u_acknowledge_sync.meta* u_ring_bridge${unit}response_read_data* u_ring_bridge${unit}response_error*]]
set_max_delay $crossing_bound -ignore_clock_latency -from $core_response -to $ring_response
# Cut hold on the way back for the same reason
set_false_path -hold -from $core_response -to $ring_response

# The MBIST run level enters clk through a synchronizer. Bound it to one
# core period.
set run_level [get_cells u_tap${unit}mbist_run*]
set run_sync [get_cells {u_run_sync.meta*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $run_level -to $run_sync
# Cut hold on the run level, which is a synchronized level
set_false_path -hold -from $run_level -to $run_sync

# The MBIST status levels return through a synchronizer into tck, and the
# sticky fail bits are held as data that the synchronized done bit
# qualifies. Bound both to one core period.
set mbist_status [get_cells [list u_mbist${unit}done* u_mbist${unit}busy* u_mbist${unit}not_started* u_mbist${unit}aborted* g_*${unit}u_sram.u_test.fail*]]
set tap_capture [get_cells [list u_tap${unit}u_status_sync.meta* u_tap${unit}data_shift*]]
set_max_delay $crossing_bound -ignore_clock_latency -from $mbist_status -to $tap_capture
# Cut hold on the status, which only done qualifies
set_false_path -hold -from $mbist_status -to $tap_capture

# Give the reset pins and the strap an arrival at the edge of the clocks
# they reach, so that the timer counts their endpoints as constrained. The
# bounds below are what time them.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_input_delay 0 -clock clk -add_delay [get_ports ring_rst_n]
set_input_delay 0 -clock tck [get_ports trst_n]
set_input_delay 0 -clock clk -add_delay [get_ports trst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_node_id*]

# A reset pin ends at flops and, through the forced clock enable, at the
# enables of the clock gates
set reset_endpoints [list {*}[all_registers] {*}[get_pins -hierarchical *u_icg/ENA]]

# The core reset pin is asynchronous and reaches the core through its
# synchronizer, or straight to every flop and clock gate in test mode.
# Bound its skew.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to $reset_endpoints
# Cut hold on the core reset pin
set_false_path -hold -from [get_ports rst_n] -to $reset_endpoints

# The ring reset pin is asynchronous and reaches synchronizers in ring_clk
# and in clk. Bound its skew.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n] -to $reset_endpoints
# Cut hold on the ring reset pin
set_false_path -hold -from [get_ports ring_rst_n] -to $reset_endpoints

# The test access port reset is asynchronous at the TAP flops, as IEEE
# 1149.1 requires, and reaches the MBIST results through a synchronizer in
# clk. Bound recovery and its skew.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports trst_n] -to $reset_endpoints
# Cut hold and removal on the test access port reset
set_false_path -hold -from [get_ports trst_n] -to $reset_endpoints

# In test mode the core reset synchronizer passes its pin straight
# through, so rst_n reaches the ready and valid pins without a register.
# The tester holds the reset as a level there, so these paths carry no
# data. In functional mode no path runs from a reset pin to an output.
if {$sdc_mode eq "shift"} {
  set_false_path -from [get_ports rst_n] -to [get_ports {grant*_ready status*_ready credit*_valid}]
}

# The node number is a strap that is tied on the die and never changes
# while the ring runs. Bound it like an asynchronous input.
set node_id [get_cells u_ring_node${unit}node_id*]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_node_id*] -to $node_id
# Cut hold on the strap
set_false_path -hold -from [get_ports ring_node_id*] -to $node_id
