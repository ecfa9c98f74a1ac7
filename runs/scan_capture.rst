Scan capture test
=================

The shift test moves data through every chain but never clocks the logic
between the flops in test mode. The capture test loads random patterns
into the chains, gives one capture edge on ``clk`` and one on ``ring_clk``
and unloads, as a tester would, on the final netlist in the four-state
simulator. Its expected values come from a separate model: a three-valued,
zero-delay evaluation of the layout netlist itself, with every cell's
function read from the kit's SS Liberty (RVT, LVT and SLVT), the load
values placed straight into the flops and the same two capture edges.
Register file outputs are unknown in the model, and a bit that the model
leaves unknown is counted, never compared.

The runs below were made at commit 611fc54 on the closure layout (commit
54a25fc, the layout of release 1.0), through ``make check_scan_capture``
and the script's own options for the bad inputs.

.. list-table::
   :header-rows: 1

   * - Input
     - File
   * - Layout netlist (model)
     - ``build/westport_clc/pnr/westport_clc.v`` (sha256 34b53e56a9f6...)
   * - Netlist on RVT models (simulation)
     - ``build/westport_clc/checks/netlist/westport_clc_sim.v``
   * - Chain list
     - ``build/westport_clc/pnr/scan_chains.txt`` (sha256 9e0718b395a5...)

::

   python3 scripts/scan_capture.py build/westport_clc/checks/netlist/westport_clc_sim.v \
     build/westport_clc/pnr/scan_chains.txt --netlist build/westport_clc/pnr/westport_clc.v \
     --out OUT --patterns 64

Patterns
--------

Each pattern holds random values on every functional input (grants,
status, ``plane_congestion``, credit ready, ring input, ``ring_node_id``,
``tms``, ``tdi``) and loads a random value into every chain flop, from seed
1. ``test_mode`` is 1, ``trst_n`` 0 and ``tck`` low throughout. ``rst_n`` is
low in patterns 1, 9, 17 and so on, and ``ring_rst_n`` in patterns 2, 10,
18 and so on, 8 of the 64 each. The flops outside the chains start unknown
in the model and are clocked four times with the inputs held, as they are
during the shift.

Results
-------

The 64 patterns passed::

   scan_capture: simulation took 10 s, exit 0, verdict: CAPTURE PASS
   scan_capture: outputs 22144 bits compared, 0 unknown, 0 mismatches
   scan_capture: PASS, 64 patterns, 697018 chain bits and 22144 output bits compared with no mismatch, 18630 unknown, 11100 of 11182 scan flops captured both values

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Flops observed
     - Bits compared
     - Unknown bits
     - Mismatches
   * - 0
     - clk
     - 730
     - 730
     - 46,715
     - 5
     - 0
   * - 1
     - clk
     - 729
     - 729
     - 45,104
     - 1,552
     - 0
   * - 2
     - clk
     - 730
     - 730
     - 45,434
     - 1,286
     - 0
   * - 3
     - clk
     - 729
     - 729
     - 45,199
     - 1,457
     - 0
   * - 4
     - clk
     - 729
     - 729
     - 45,744
     - 912
     - 0
   * - 5
     - clk
     - 729
     - 729
     - 45,835
     - 821
     - 0
   * - 6
     - clk
     - 729
     - 729
     - 45,055
     - 1,601
     - 0
   * - 7
     - clk
     - 730
     - 730
     - 45,578
     - 1,142
     - 0
   * - 8
     - clk
     - 729
     - 729
     - 43,932
     - 2,724
     - 0
   * - 9
     - clk
     - 729
     - 729
     - 44,380
     - 2,276
     - 0
   * - 10
     - clk
     - 729
     - 729
     - 46,320
     - 336
     - 0
   * - 11
     - clk
     - 729
     - 729
     - 45,584
     - 1,072
     - 0
   * - 12
     - clk
     - 730
     - 730
     - 45,601
     - 1,119
     - 0
   * - 13
     - clk
     - 729
     - 729
     - 45,485
     - 1,171
     - 0
   * - 14
     - clk
     - 729
     - 729
     - 45,500
     - 1,156
     - 0
   * - 15
     - ring_clk
     - 243
     - 243
     - 15,552
     - 0
     - 0
   * - all chains
     -
     - 11,182
     - 11,182
     - 697,018
     - 18,630
     - 0
   * - outputs
     -
     - 346 bits
     -
     - 22,144
     - 0
     - 0

A flop counts as observed when at least one of its unloaded bits was
known and compared. The unknown bits are 2.6% of the unload, and every one
of them traces back to register file read data: 10,012 to the plane queues
(``buffer`` and ``output_message``) and 8,618 to the banks (mostly
``forward_word`` and ``message``).

The release 1.1 run (commit 6ff719d, a clean clone into an empty build
folder) gave the same figures on its own build of the same layout.

Flops that captured both values
-------------------------------

A flop captured both values when a capture edge reached it through its
clock gates in one pattern with a known 0 and in another with a known 1,
both compared and matching. 11,100 of the 11,182 scan flops did. The model
finds the reason for the other 82. It sets the held pins ``test_mode`` and
``trst_n`` unknown in turn to see which one holds a constant, and settles
the netlist with every input and flop unknown to find ties.

.. list-table::
   :header-rows: 1

   * - Flops
     - Registers
     - Reason
   * - 50
     - ``u_dispatch.lane_request`` (42), ``u_plane_select.queue_message`` (8)
     - input tied to a constant in the netlist (the constant fields of a
       lane request and of a queued message, which synthesis keeps as
       registers)
   * - 23
     - ``u_mbist`` (address, element, tail count, run and result flags),
       ``u_run_sync.meta``
     - input constant, held by ``trst_n``: the MBIST engine is reset
       through the ``trst_n`` synchronizer, and the run level of the test
       access port is 0
   * - 4
     - ``g_bank[*].u_bank`` (``saturation_low``, ``grant_passed``,
       ``message_valid``)
     - one value when known, unknown in the other patterns from register
       file read data
   * - 5
     - ``g_bank[2,4].u_bank.update_forward``, ``u_dispatch.lane_valid[0,1]``,
       ``drained``
     - no held pin or tie behind them, and the random patterns never gave
       the other value. They captured 0 in every pattern. The two lanes
       are the status lanes, which need correct parity and zero reserved
       bits, ``drained`` needs every stage and queue empty, and the other
       six banks set ``update_forward`` in one pattern each

No scan flop sat behind a clock gate that stayed closed in every pattern,
so every scan flop took a capture edge.

Flops on no chain
-----------------

.. list-table::
   :header-rows: 1

   * - Flops
     - Registers
     - Reason
   * - 44
     - ``u_tap.data_shift``, ``instruction_shift``, ``u_status_sync``
     - test access port on ``tck``, never clocked while ``tck`` is held
       low, so unknown
   * - 10
     - ``u_tap.state``, ``instruction``, ``mbist_run``, ``tdo``
     - test access port, held in reset by the asynchronous ``trst_n``.
       ``tdo`` takes the falling edge of ``tck``
   * - 8
     - ``u_core_reset``, ``u_ring_reset``, ``u_ring_reset_core``,
       ``u_test_reset``
     - reset synchronizers of ``rst_n``, ``ring_rst_n`` (in ``ring_clk``
       and ``clk``) and ``trst_n``, which follow their pins

Two bad inputs
--------------

Each bad input was run with the same 64 patterns and failed.

A copy of the simulated netlist in which the AO32x1 in front of
``g_bank[1].u_bank.forward_word[33]``, the first flop of chain 0, is
replaced by a 0 tie cell (``--tie 'g_bank[1].u_bank.forward_word[33]$_DFFE_PP_=0'``).
The expected values still come from the good netlist. The flop reads 0
in the 16 patterns in which it should have captured 1::

   capture: pattern 6 chain 0 position 0 g_bank[1].u_bank.forward_word[33]$_DFFE_PP_ reads 0, expected 1
   scan_capture: simulation took 8 s, exit 0, verdict: CAPTURE FAIL: 16 mismatches, 0 in the outputs and the rest in 1 chains
   scan_capture: FAIL, CAPTURE FAIL: 16 mismatches, 0 in the outputs and the rest in 1 chains

A chain list with positions 100 and 101 of chain 3 swapped
(``--swap 3:100``), which holds the same flops, lengths and polarities
and so passes the shift test. The model's check of each chain link
against the netlist names the three links that differ, and the
simulation shows 125 mismatches in 8 chains, because the two flops feed
logic of their own::

   scan_capture: chain 3 position 100: SI of g_bank[0].u_bank.slot_request[36]$_DFF_P_ comes from g_bank[0].u_bank.slot_request[166]$_DFF_P_, not g_bank[0].u_bank.u_queue.entries[4][14]$_DFFE_PP_
   capture: pattern 0 chain 3 position 101 g_bank[0].u_bank.slot_request[166]$_DFF_P_ reads 0, expected 1
   scan_capture: FAIL, 3 chain links differ from the netlist; CAPTURE FAIL: 125 mismatches, 0 in the outputs and the rest in 8 chains

Run time
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Patterns
     - Total
     - Simulation
     - Result
   * - final netlist
     - 64
     - 26 s
     - 10 s
     - PASS
   * - final netlist
     - 4
     - 19 s
     - 3 s
     - PASS
   * - placed netlist (``7_place``)
     - 4
     - 17 s
     - 2 s
     - PASS
   * - tied gate
     - 64
     - 26 s
     - 8 s
     - FAIL
   * - swapped chain list
     - 64
     - 24 s
     - 6 s
     - FAIL

About 12 s of each run go to reading the netlist and the Liberty. The
placed netlist was written from ``7_place.odb`` by ``make check_netlist
CHECK_STAGE=7_place``. It has no clock tree yet and joins some ``scan_out``
pins to their nets by ``assign``, which the model takes as buffers. Its 4
patterns gave the same counts as on the final netlist.

What the test does not show
---------------------------

No ATPG was run, so there is no fault coverage figure, and the random
patterns are no production test set. The simulation has no delays, so
transition faults are untested, and neither the timing of ``scan_en`` nor
the capture at speed is exercised. The register files are never loaded,
so the logic behind their read data is compared only where another input
decides the value. The test access port is held in reset and ``tck`` never
pulses, so its logic, and the MBIST engine that ``trst_n`` holds in reset,
are not tested by capture. The model and the simulation both read the
layout netlist, so a fault that synthesis put into the netlist would
appear in both and pass. Equivalence with the RTL covers that.

Release 1.2
-----------

Two rules were added after this record. A scan flop whose data input is
still known with every input and flop unknown holds a constant, and the
test now fails on it. On the final netlist of release 1.1 it fails::

    scan_capture: FAIL, 50 scan flops hold a constant, their input tied in the netlist

A flop whose clock comes from a tie cell is no longer an error of the
model. It is listed among the flops on no chain if it is a spare flop
(``spare_*``) with its data input tied as well, and fails the test
otherwise. On the final netlist of release 1.2 (closure run, commit
f94ee1b) the test passes::

    scan_capture: PASS, 64 patterns, 695332 chain bits and 22144 output bits compared with no mismatch, 18140 unknown, 11112 of 11148 scan flops captured both values
    scan_capture: 198 flops on no chain
       136  spare_*_flop_*: spare flop, clock and D tied

Of the 36 scan flops that did not capture both values, none has a tied
input. The other groups are of the kinds above: MBIST and run-sync flops held by
``trst_n``, register file data, and flops that the random patterns never
set to their other value. The tied-gate input above still fails, with 7
mismatches on this netlist.

Release 1.6: register files loaded
----------------------------------

Up to release 1.5 the register files were never loaded, so every bit that
depended on their read data was unknown in the model and not compared. On
the final netlist of release 1.5 that left 17,900 unloaded bits unknown
at 64 patterns, and the 512 plane queue buffer flops, which load read data
directly, never captured a known value.

The bench now loads all twelve register files just before the last shift
edge of every pattern. It forces a word into every row of each model and
into its read word (``rdata_out``) and releases it at once, so that the
model's own writes take over again. The words are drawn from the seed for
each pattern, register file and row, after the chain loads, so the inputs
and chain loads stay those of earlier releases. The script writes the
words (``register_files.mem``) and the bench module that forces them
(``register_files.sv``) into its work folder, with the instance names of
the netlist's macros.

The evaluation gives that last shift edge itself, from the same words.
Each chain stands one place short of its load with ``scan_en`` high, and
the edge must leave every chain at its load. At each ``clk`` edge that
passes its clock gate, a register file behaves as the project's models
do. Where ``ren_in`` is high the read word takes the addressed row, or the
inverse of ``wdata_in`` when ``wen_in`` writes that row at the same edge,
and where ``wen_in`` is high the masked bits of the row are written after
the read. Address, enables and write data come from the chain flops as
they stand before the edge, so the read data at capture is the word that
the simulation holds, whether the edge read a row or held the loaded read
word. An unknown address, enable or gate enable leaves the word unknown.
The ``clk`` capture edge reads and writes again, and the ``ring_clk`` edge
sees those words. The bench now shifts 728 cycles a pattern, one more than
the longest chain, so that the last flop of every chain holds a known
padding bit before the last shift edge.

The runs below were made on the layout of release 1.5 (final DEF sha256
142b1b...cdc2, netlist c1d701c44602..., chain list 6f1c6cdb70b1...), the
final netlist through ``make check_scan_capture`` and the placed netlist
as CI runs it, with ``CHECK_STAGE=7_place CAPTURE_PATTERNS=16``::

   scan_capture: 12 register files loaded before the last shift edge, 49152 of 49152 read data bits known at capture
   scan_capture: at the last shift edge the 12 register files in 64 patterns read a stored row 319 times, the row written at the same edge 95 times, held the read word 354 times and were unsure 0 times, and wrote 407 times
   scan_capture: 0 unloaded and output bits unknown, in 0 groups
   scan_capture: PASS, 64 patterns, 713472 chain bits and 22144 output bits compared with no mismatch, 0 unknown, 10887 of 11148 scan flops captured both values

.. list-table::
   :header-rows: 1

   * - Netlist, patterns
     - Register files
     - Chain bits compared
     - Unknown bits
     - Output bits compared
     - Flops with both values
   * - final, 64
     - unloaded
     - 695,572
     - 17,900
     - 22,144
     - 10,370
   * - final, 64
     - loaded
     - 713,472
     - 0
     - 22,144
     - 10,887
   * - placed, 16
     - unloaded
     - 173,357
     - 5,011
     - 5,536
     - 7,738
   * - placed, 16
     - loaded
     - 178,368
     - 0
     - 5,536
     - 8,457

No unloaded or output bit is left unknown. Seeds 2 and 3 pass with the
same counts of bits, and 10,833 and 10,889 flops capture both values. With
256 patterns 11,122 do. At 64 patterns 261 scan flops still capture one
value only, and none of them waits on read data:

.. list-table::
   :header-rows: 1

   * - Flops
     - Registers
     - Reason
   * - 228
     - ``g_bank[*].u_bank.u_queue.entries`` (186), ``u_collector.buffer``
       (40), ``g_bank[*].u_bank.update_forward`` (2)
     - input constant whenever clocked, clock gate closed in the other
       patterns
   * - 23
     - ``u_mbist`` (address, element, tail count and flags),
       ``u_run_sync.meta``
     - held by ``trst_n`` (21), or input constant whenever clocked and
       clock gate closed in the other patterns (2)
   * - 10
     - ``g_bank[*].u_bank.update_forward`` (4), ``slot_valid`` (2),
       ``u_dispatch.lane_valid`` (2), ``drained``,
       ``g_bank[*].u_bank.saturation_high``
     - the random patterns never gave the other value

A bad input was run with the same 64 patterns and failed. The simulation
got the inverted words of one register file, while the evaluation kept the
drawn ones (``--invert-contents``). For plane queue 1 the buffer flops
that load its read data differ::

   capture: pattern 0 chain 2 position 380 g_plane[1].u_plane_queue.buffer[24]$_DFF_P_ reads 0, expected 1
   scan_capture: FAIL, CAPTURE FAIL: 2112 mismatches, 0 in the outputs and the rest in 10 chains

For bank 3 the credit message and the saturation flags differ::

   capture: pattern 1 chain 2 position 223 g_bank[3].u_bank.message[4]$_DFF_P_ reads 0, expected 1
   scan_capture: FAIL, CAPTURE FAIL: 710 mismatches, 0 in the outputs and the rest in 8 chains

The two earlier bad inputs still fail on this netlist. The tied gate, now
in front of ``g_bank[6].u_bank.forward_word[33]$_DFF_P_`` because the
flop of the earlier run was renamed, gives 6 mismatches. The swapped chain
list (``--swap 3:100``) gives 14, and the model's own shift edge now names
the swapped flops as well::

   scan_capture: FAIL, 3 chain links differ from the netlist; the model's last shift edge leaves 3 chain flops off their load, such as g_bank[0].u_bank.u_queue.entries[122]$_DFF_P_; CAPTURE FAIL: 14 mismatches, 0 in the outputs and the rest in 3 chains

The loads add about 5 to 8 s at 64 patterns, for the evaluation of the extra
shift edge and the register files and for the simulation's larger bench.
The CI run of 16 patterns on the placed netlist did not change within the
spread of the runs. The machine carried other work, so each figure below
is given for two runs of each version, one after the other:

.. list-table::
   :header-rows: 1

   * - Netlist, patterns
     - Unloaded (total, simulation)
     - Loaded (total, simulation)
   * - final, 64
     - 23 s, 8 s and 21 s, 8 s
     - 28 s, 9 s and 31 s, 13 s
   * - placed, 16
     - 16 s, 4 s and 18 s, 3 s
     - 15 s, 4 s and 16 s, 4 s

The rules of the register files are written into the script from the
project's models, because their Liberty gives no read function, so a
change to the models must be made in the script as well. The loads are
made through the simulator, which no tester can do. A production pattern
would have to write the register files through their ports or the MBIST
engine first. The writes of the earlier shift cycles are overwritten by
the load, and the words read at the ``clk`` capture edge reach no flop
before the unload, so that read is not observed. The read and the flops'
update at one edge agree here in a simulation without delays, which says
nothing of their timing. The test access port and the MBIST engine are
still held in reset, and no ATPG was run.
