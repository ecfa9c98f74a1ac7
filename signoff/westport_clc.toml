include = ["signoff/westport_clc.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# The build folder, which a run on another layout can set with -D build=...
[vars]
build = "build/westport_clc"

[files]
synth = "$build/synth/westport_clc.v"
def = "$build/pnr/11_final.def"
gds = "$build/views/westport_clc.gds"

# Power of the sustained workload's measured window, fed at the bumps
[power]
workload = "test=sustained,seed=1"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# The 900 MHz grade: the specification's 1.25 ns is the longest period
# allowed, and this release closes clk at 1.111 ns
[[goal]]
figure = "period_ns"
max = 1.111

# The power of the peak workload, the sustained run, at the 900 MHz grade
# at most 80.0 mW, the register files at their fixed figures
[[goal]]
figure = "power_mw"
max = 80.0

# The gate monitors bind into the RTL's modules and into the clock gate
# cell, which the main bench may not reach, so they run as a bench of
# their own: the main bench's files with the bind file, and the run list
# tests/cases/monitor_runs.txt
[[extra_bench]]
top = "westport_clc_tb"
files = [
  "tb/clc_tb_clock_pkg.sv",
  "tb/clc_tb_pkg.sv",
  "tb/clc_tb_traffic.sv",
  "tb/clc_tb_ring.sv",
  "tb/clc_tb_tap.sv",
  "tb/westport_clc_tb.sv",
  "tb/clc_tb_gate_monitor.sv",
]
inc = ["tb"]
plusargs = ["+test=sustained +seed=1", "+test=plane_closed +seed=3"]
timescale = "1ns/1ps"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Register files, with the project's two-port models. Their power is the
# specification's 5 and 3 mW at 800 MHz scaled with the clock, 5.625 and
# 3.375 mW at 900 MHz, alone: the Liberty views are the kit's with
# the energy tables removed, because the kit's figures are no power data
# and would be counted on top of those.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lib = { typical = "$build/macros/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib = { typical = "$build/macros/fakeregfile_64x64.lib" }

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Clock-domain crossings, functional mode first
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.instruction", "u_tap.mbist_run", "u_tap.state", "u_tap.tdo"]
reason = "IEEE 1149.1 resets the test access port asynchronously; tms is held high while trst_n rises, so the controller stays in Test-Logic-Reset over the release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["func"]
reason = "each reset pin is sampled by the two flops of its synchronizer in every clock that it reaches, assertion and release alike"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.ring_request", "u_ring_bridge.core_acknowledge", "u_tap.mbist_run", "u_mbist.done", "u_mbist.busy", "u_mbist.not_started", "u_mbist.aborted"]
reason = "the register bridge's four-phase request and acknowledge, the MBIST run bit and the MBIST status levels each pass two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.ring_address", "u_ring_bridge.ring_write", "u_ring_bridge.ring_write_data"]
to = ["u_ring_bridge.access_address", "u_ring_bridge.access_write", "u_ring_bridge.access_write_data"]
reason = "the ring side holds the access stable from raising its request until the acknowledge returns, and the core side takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.core_read_data", "u_ring_bridge.core_error"]
to = ["u_ring_bridge.response_read_data", "u_ring_bridge.response_error"]
reason = "the core side holds read data and status stable from raising its acknowledge until it sees the request fall, and keeps them through a ring reset, which reaches the ring side within two ring_clk edges, before the held pin releases the core side; the ring side takes them only on its synchronized acknowledge and out of reset"

[[crossing]]
scheme = "qualified"
from = ["g_bank[*].u_bank.u_sram.u_test.fail", "g_plane[*].u_plane_queue.u_sram.u_test.fail"]
to = ["u_tap.data_shift"]
reason = "the sticky fail bits are stable from done until the next run starts, and the test access port captures them only while its synchronized done bit is high"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
to = ["u_ring_node.node_id"]
reason = "a strap fixed by the package, which never changes while the ring runs"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n", "trst_n"]
modes = ["shift"]
reason = "in scan shift the reset synchronizers pass the pins straight through so that the tester controls every reset, and the tester holds them steady while it shifts"

# The committed power sources must match the bump landings of this layout
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "$build/pnr/power_sources.toml"

# Faults planted in the project's own checks, each on a built file of the
# copy or on a source. The -o options stop make at the database, view or
# record that a check reads, so that no layout stage, view or synthesis is
# made again in the copy. Four faults run side by side, with one thread each.
[[fault]]
name = "constant_register"
build = "bash tests/faults/constant_register.sh"
# The free synthesis runs in make checks after the sign-off command, so the
# check reads the register record of the layout synthesis here. It has the
# same form and removes no register.
command = "make -o build/westport_clc/synth/registers.tsv check_constant_registers CONSTANT_DIR=build/westport_clc/synth THREADS=1"
says = "u_dispatch/lane_grant removed, constant 0"
needs = ["build/westport_clc/synth/registers.tsv"]

[[fault]]
name = "scan_polarity"
build = "bash tests/faults/scan_polarity.sh"
command = "make -o build/westport_clc/pnr/11_final.odb -o build/westport_clc/pnr/7_place.odb check_scan THREADS=1"
says = "scan_shift: FAIL, chains 7 differ"
needs = ["build/westport_clc/pnr/westport_clc.v"]

[[fault]]
name = "scan_swap"
build = "bash tests/faults/scan_swap.sh"
command = "make -o build/westport_clc/pnr/11_final.odb -o build/westport_clc/pnr/7_place.odb check_scan_capture THREADS=1"
says = "3 chain links differ from the netlist"
needs = ["build/westport_clc/pnr/westport_clc.v"]

[[fault]]
name = "mbist_bank_bit"
patch = "tests/faults/mbist_bank_bit.patch"
command = "make -o build/westport_clc/pnr/11_final.odb check_mbist_netlist THREADS=1"
says = "MBIST_STATUS 0081, expected 0001"
needs = ["build/westport_clc/pnr/westport_clc.v"]

[[fault]]
name = "mbist_plane_bit"
patch = "tests/faults/mbist_plane_bit.patch"
command = "make -o build/westport_clc/synth/westport_clc.v check_mbist_synth THREADS=1"
says = "MBIST_STATUS 2001, expected 0001"
needs = ["build/westport_clc/synth/westport_clc.v"]

[[fault]]
name = "xprop_skid_reset"
patch = "tests/faults/xprop_skid_reset.patch"
command = "make -o build/westport_clc/pnr/11_final.odb check_xprop THREADS=1"
says = "xprop: rtl FAIL"
needs = ["build/westport_clc/pnr/westport_clc.v"]

[[fault]]
name = "slvt_netlist"
build = "bash tests/faults/slvt_netlist.sh"
command = "make -o build/westport_clc/pnr/11_final.odb check_slvt THREADS=1"
says = "cells: FAIL, SLVT is"
needs = ["build/westport_clc/pnr/westport_clc.v"]

[[fault]]
name = "clock_limit"
patch = "tests/faults/clock_limit.patch"
command = "make -o build/westport_clc/pnr/11_final.odb check_clocks THREADS=1"
says = "clocks slow: FAIL (clk FAIL)"
needs = ["build/westport_clc/pnr/11_final.odb"]

[[fault]]
name = "utilization"
build = "bash tests/faults/utilization.sh"
command = "make -o build/westport_clc/pnr/7_place.odb check_utilization THREADS=1"
says = "starting utilization: FAIL"
needs = [
  "build/westport_clc/pnr/1_floorplan.def",
  "build/westport_clc/pnr/5_taps.def",
  "build/westport_clc/pnr/7_spares.def",
  "build/westport_clc/pnr/7_place.def",
]

[[fault]]
name = "views_pin"
build = "bash tests/faults/views_pin.sh"
command = "make -o build/westport_clc/pnr/11_final.odb -o build/westport_clc/views/westport_clc.lef -o build/westport_clc/views/westport_clc_ss.lib -o build/westport_clc/views/westport_clc_ff.lib -o build/westport_clc/views/westport_clc_shift_ss.lib -o build/westport_clc/views/westport_clc_shift_ff.lib check_views THREADS=1"
says = "FAIL pin grant0_valid touches the south edge"
needs = [
  "build/westport_clc/views/westport_clc_ss.lib",
  "build/westport_clc/views/westport_clc_ff.lib",
  "build/westport_clc/views/westport_clc_shift_ss.lib",
  "build/westport_clc/views/westport_clc_shift_ff.lib",
]
