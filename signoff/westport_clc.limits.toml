# WESTPORT-CLC limits from the specification

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 48,000
cells = 96000

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at the workload's own power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Register files at the specification's 5 and 3 mW for 800 MHz, scaled
# with the clock to the 900 MHz grade
[power]
macro_mw.fakeregfile_128x64 = 5.625
macro_mw.fakeregfile_64x64 = 3.375

# Clocks
[[timing.clock]]
name = ["tck"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Port budgets in functional mode
[[timing.port]]
name = ["grant*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["status*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["plane_congestion*"]
modes = ["func"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = ["credit*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["ring_in*", "ring_out*", "ring_node_id*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Test access port, scan and every port in shift mode
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_updates_per_cycle"
min = 3.96

[[goal]]
figure = "bench_grant_latency_cycles"
max = 10

# Outline at RTL freeze: 5:1 at 52% starting utilization gives a die of
# 334.80 x 66.96 um
[[goal]]
figure = "die_area_um2"
max = 22420
