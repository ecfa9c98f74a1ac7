# Clock-domain crossings and asynchronous inputs

# The three clocks are asynchronous to each other. No clock groups are
# used, so that every crossing keeps a bound of one core period. The bounds
# run between registers, because scan_en is timed to both scan clocks and
# must not take a crossing bound from its own input delay.
set core_registers [all_registers -clock clk]
set ring_registers [all_registers -clock ring_clk]
set tck_registers [all_registers -clock tck]

# The ring bridge crosses with a four-phase handshake through two-flop
# synchronizers, and its address, write data, read data and status are held
# while the request or acknowledge is raised. Bound each direction so that
# the held buses settle within one core period of the strobe.
set_max_delay 1250 -ignore_clock_latency -from $ring_registers -to $core_registers
# Cut hold, since the handshake orders every capture
set_false_path -hold -from $ring_registers -to $core_registers
# Bound the acknowledge, read data and status on their way back to the ring
set_max_delay 1250 -ignore_clock_latency -from $core_registers -to $ring_registers
# Cut hold on the way back for the same reason
set_false_path -hold -from $core_registers -to $ring_registers

# The MBIST run level enters clk through a synchronizer, and the done bit
# returns through one into tck with the fail bits held as data qualified by
# it. Bound the level and the held bits to one core period.
set_max_delay 1250 -ignore_clock_latency -from $tck_registers -to $core_registers
# Cut hold on the run level, which is a synchronized level
set_false_path -hold -from $tck_registers -to $core_registers
# Bound the status bits on their way to the test access port
set_max_delay 1250 -ignore_clock_latency -from $core_registers -to $tck_registers
# Cut hold on the status, which only done qualifies
set_false_path -hold -from $core_registers -to $tck_registers

# Give the reset pins and the strap an arrival at the edge of the clocks
# they reach, so that the timer counts their endpoints as constrained. The
# bounds below are what time them.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_input_delay 0 -clock clk -add_delay [get_ports ring_rst_n]
set_input_delay 0 -clock tck [get_ports trst_n]
set_input_delay 0 -clock clk -add_delay [get_ports trst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_node_id*]

# The core reset pin is asynchronous and reaches the core through its
# synchronizer, or straight to every flop in test mode. Bound its skew.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
# Cut hold on the core reset pin
set_false_path -hold -from [get_ports rst_n]

# The ring reset pin is asynchronous and reaches synchronizers in ring_clk
# and in clk. Bound its skew.
set_max_delay 1250 -ignore_clock_latency -from [get_ports ring_rst_n]
# Cut hold on the ring reset pin
set_false_path -hold -from [get_ports ring_rst_n]

# The test access port reset is asynchronous at the TAP flops, as IEEE
# 1149.1 requires, and reaches the MBIST results through a synchronizer in
# clk. Bound recovery and its skew.
set_max_delay 1250 -ignore_clock_latency -from [get_ports trst_n]
# Cut hold and removal on the test access port reset
set_false_path -hold -from [get_ports trst_n]

# In test mode the reset synchronizers pass their pins straight through,
# so a reset pin reaches the ready and valid pins without a register. The
# tester holds the reset as a level there, so these paths carry no data.
set_false_path -from [get_ports {rst_n ring_rst_n trst_n}] -to [all_outputs]

# The node number is a strap that is tied on the die and never changes
# while the ring runs. Bound it like an asynchronous input.
set_max_delay 1250 -ignore_clock_latency -from [get_ports ring_node_id*]
# Cut hold on the strap
set_false_path -hold -from [get_ports ring_node_id*]
