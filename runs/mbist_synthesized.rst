MBIST on the synthesized netlist
================================

The MBIST check runs the testbench's two memory test runs (``test=mbist``
and ``test=mbist_fault`` with a stuck bit in bank 5 and plane queue 2)
around a netlist. Up to release 1.0 it built each netlist into a two-state
model in Verilator with the kit's cell models. On the final netlist both
runs passed. On the synthesized netlist both failed, while sign-off's
gate-level runs of the same tests on the same netlist passed.

Failure
-------

The failure was reproduced at commit ccc24b3 on the synthesized netlist of
the closure layout's build, with the script as it stood then:

.. code-block:: text

   mbist: FAIL test=mbist,seed=10 in 221 s, exit 1, 6031.2 ns ERROR plane 0:
     voq 4b2 amount 10 tag 01 balance 910 state 2 device 00 pipeline 0 plane 0
     sequence 1: sequence 1, expected 0;
   10397.3 ns ERROR mbist pass: MBIST_STATUS fff1, expected 0001
   mbist: FAIL test=mbist_fault,...,fault_bits=420 in 33 s, exit 1,
     4557.3 ns ERROR mbist_fault: fail bits fff, expected 420

Every register file failed its March test, and some credit messages came
out with the next sequence number. Both point at registers that take a
value one edge early.

Cause
-----

The kit's cell models describe each flip-flop by a primitive table.
Verilator evaluates these tables as ordered logic, not as storage that
samples on the edge, so a flop whose input comes from another flop on the
same clock edge takes the new value when Verilator orders the source
first. A four-flop shift register on one clock buffer shows it:

.. list-table::
   :header-rows: 1

   * - Simulator
     - ``QN`` of the four flops, edge after edge with one 1 shifted in
   * - Verilator 5.046, kit cell models
     - ``0100``, ``1011``, ``0101``: every stage takes its new input in the same edge
   * - four-state simulator, kit cell models without timing
     - ``x100``, ``0111``, ``0001``, ``1101``: one stage an edge

Whether a given pair of flops races depends on the order that Verilator
picks for the whole netlist. In the final netlist the clock tree happened
to give an order in which the MBIST runs and the shift test passed. In the
synthesized netlist, with no tree, the read data of the register files and
the plane queue sequence counters were taken an edge early.

The design is not at fault. The same synthesized netlist passes both runs
in Verilator when its flip-flops and clock gates are modeled as
edge-triggered registers with non-blocking updates, as sign-off's models
from the Liberty are, and it passes in the four-state simulator with the kit's models.

Fix
---

The netlist benches now run in the four-state simulator through the
simulator hook of the tools folder (commit 0a86cca), and
``scripts/mbist_netlist.py`` and ``scripts/scan_shift.py`` call it (commit
5f27893). ``make checks`` gained ``check_mbist_synth``, which runs both
memory test runs on the synthesized netlist as ``check_mbist_netlist`` does
on the final one.

Results at commit 5f27893 on the closure layout (commit 54a25fc, the same
layout as release 1.0):

.. list-table::
   :header-rows: 1

   * - Check
     - Before (two-state model)
     - After (four-state simulator)
   * - ``check_mbist_synth``, ``test=mbist``
     - FAIL, ``MBIST_STATUS fff1``
     - PASS in 6 s
   * - ``check_mbist_synth``, ``test=mbist_fault``
     - FAIL, fail bits ``fff``
     - PASS in 2 s, fail bits ``420``
   * - ``check_mbist_netlist``, both runs
     - PASS (about 13 minutes with the model build)
     - PASS in 5 s and 2 s
   * - ``check_scan``, 16 chains
     - PASS (about 13 minutes with the model build)
     - PASS in 2 s, 11,182 flops

Seen to fail in the four-state simulator: the passing MBIST run given a
stuck bit in bank 3 (``+sram_fault=bank3``) on the synthesized netlist
prints ``MBIST_STATUS 0081, expected 0001``, and a chain list that gives
chain 7 the wrong polarity makes the shift test print ``SCAN FAIL: 1 of 16
chains``.

The passes of release 1.0's shift and MBIST checks came from the
two-state model and rested on an evaluation order that nothing held. Both
checks pass again on the same layout in the four-state simulator.
