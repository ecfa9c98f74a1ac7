Project checks of the final netlist
===================================

``make checks`` was run on the layout of the files at commit 864f61d, whose
final netlist has 56,957 standard cells, 11,182 scan flops on 16 chains and
the twelve register files. It judges the final netlist, the chain list
written by the scan stitch and the routed database. Five of the six checks
passed. The four-state check failed on the netlist and is listed in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - What was judged
     - Result
   * - ``check_scan``
     - final netlist, 16 chains shifted at 10 ns
     - pass, every chain with its listed length (243 to 730) and polarity
   * - ``check_mbist_netlist``
     - final netlist, runs ``mbist`` and ``mbist_fault``
     - pass, fail bits 0x420 for the stuck bits in bank 5 and plane 2
   * - ``check_xprop``
     - RTL and final netlist, four states
     - RTL pass, netlist fail on ``scan_out``
   * - ``check_slvt``
     - final netlist
     - pass, 1,819 SLVT cells (3.2%)
   * - ``check_clocks``
     - routed database, SS and FF
     - pass, ``clk`` skew 39.6 ps at SS and 26.3 ps at FF
   * - ``check_utilization``
     - placed design
     - pass, 52.08% starting utilization

Unknown scan outputs
--------------------

.. code-block:: text

   xprop: scan_out[7] unknown in 1058 of 1058 samples
   xprop: scan_out[0] unknown in 182 of 1058 samples
   xprop: scan_out[1] unknown in 27 of 1058 samples
   xprop: netlist FAIL, exit 1

Every other control output was known from 50 ns into the reset to the end
of the run. In the RTL ``scan_out`` is tied low. In the netlist each
``scan_out`` pin is driven by the last flop of its chain, and the stitch
ends 14 chains on registers that no reset sets: conflict queue entries,
forwarding words and the update row of bank 7. Chain 7 ends on
``g_bank[7].u_bank.u_queue.entries[8][1]``, which the short run never
writes. A chain end chosen among flops that reset sets, as the stitch
already moves synchronizer inputs away from the end, would clear the
miss. So would an AND of each ``scan_out`` with ``scan_en``.

Clock skew
----------

.. code-block:: text

   clock      sinks    min ps   mean ps    max ps   skew ps  limit ps  verdict
   clk        10957     213.8     224.3     253.3      39.6      40.0  ok
     clk latest 253.3 ps at g_bank[0].u_bank.u_sram.u_macro/rclk

The limit of 40 ps is the setup uncertainty that the timing budget keeps
out of each 1,250 ps cycle. The spread at SS leaves 0.4 ps. The latest
sinks are register file clock pins, 29 ps after the mean arrival.

Seen to fail
------------

Each check was run once on a bad input to see it fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Verdict
   * - ``check_scan``
     - chain 7 listed as non-inverting
     - FAIL, 258 of 258 bits differ on chain 7
   * - ``check_scan`` (its bench alone)
     - a chain list of a later layout run with a netlist of an earlier one
     - FAIL, 15 of 16 chains differ
   * - ``check_mbist_netlist``
     - stuck bit in bank 3 during the passing run
     - FAIL, MBIST_STATUS 0x0081 where 0x0001 was expected
   * - ``check_xprop``
     - ready register without its reset
     - FAIL, the four ready outputs unknown after release
   * - ``check_slvt``
     - netlist with every cell on its SLVT twin
     - FAIL, 100% SLVT
   * - ``check_clocks``
     - the placed database, which has no tree
     - FAIL, ``clk`` has no routed wire
   * - ``check_clocks``
     - a limit of 20 ps
     - FAIL at both corners

What was not checked
--------------------

The scan simulation shifts only. No capture cycle was run, and the order of
the flops within a chain is held by ``check_utilization`` against the
placed DEF rather than in simulation. The scan and MBIST simulations run in
two states from a random start, so they cannot show an unknown value. The
clock spread is that of nominal arrivals, without the 5% derate that
timing applies.

Checks of the signed-off layout
-------------------------------

``make checks`` was run again on the layout of the second full sign-off
(commit f3edf55), after the scan stitch began ending every chain on a flop
that a reset sets. All six checks passed, and the pending row of the
four-state check was removed.

.. code-block:: text

   scan_shift: PASS, 16 chains and 11182 flops shifted with their listed length and polarity
   mbist: PASS test=mbist,seed=10 in 109 s
   mbist: PASS test=mbist_fault,seed=11,sram_fault=bank5,plane2,fault_bits=420 in 11 s
   xprop: 1058 samples, 64 credit messages, 2 ring flits, 0 unknown values
   xprop: netlist PASS
   flavours: LVT 2804 (4.9%), RVT 54298 (94.1%), SLVT 605 (1.0%)
   clk        10957     195.3     205.0     230.0      34.7      40.0  ok
   check_floorplan: PASS
   checks: PASS, 6 checks on build/westport_clc/pnr/11_final.odb

Checks of the closure run
-------------------------

``make checks`` ran on the layout of the closure run (commit cd4092b)
after its SIGNOFF PASS. Five checks passed and the clock check failed:

.. code-block:: text

   scan_shift: PASS, 16 chains and 11182 flops shifted with their listed length and polarity
   mbist: PASS test=mbist,seed=10 in 183 s
   mbist: PASS test=mbist_fault,seed=11,sram_fault=bank5,plane2,fault_bits=420 in 18 s
   xprop: PASS, no control output unknown after reset
   clock      sinks    min ps   mean ps    max ps   skew ps  limit ps  verdict
   clk        10957     199.2     211.6     250.5      51.3      40.0  FAIL
     clk latest 250.5 ps at g_plane[3].u_plane_queue.u_sram.u_macro/rclk
   check_floorplan: PASS
   checks: FAIL, check_clocks

The flops alone spread over 26 ps (199.2 to 225.2 ps). Six register file
clock pins came later, and plane queue 3's at 250.5 ps. Each register file
takes a buffer of its own, driven from the net above the leaf buffer of
its unit's gated tree that lies nearest its pins. Plane queue 3's gated
tree was built one level deeper than the others, so that net was a whole
BUFx8 (42 ps) below the clock gate, and the register file came 39 ps after
the mean arrival. Sign-off's clock and slack checks passed, since the
skew is timed on every path, but the project's check holds all sinks to
the 40 ps of setup uncertainty.

The clock tree stage now moves each register file's buffer up its gated
tree, one buffer at a time, while that brings its pin at least 5 ps nearer
the mean flop arrival (commit 54a25fc). On the same placement five of the
twelve buffers moved (banks 2 and 6, plane queues 0, 1 and 3), and the
routed layout gave:

.. code-block:: text

   clock      sinks    min ps   mean ps    max ps   skew ps  limit ps  verdict
   clk        10957     198.7     213.9     236.5      37.8      40.0  ok     (SS)
   clk        10957     118.7     127.6     140.8      22.1      40.0  ok     (FF)

The views check was left out of this run's list of checks by an edit of
``scripts/checks.mk`` and was run by hand on the same views, where it
passed (run record *Hand-off views and their check*). It is back in the
list.

Checks of the closure run on the rebalanced clocks
--------------------------------------------------

``make checks`` ran on the layout of the closure run at commit 54a25fc
after its SIGNOFF PASS, and all seven checks passed:

.. code-block:: text

   scan_shift: PASS, 16 chains and 11182 flops shifted with their listed length and polarity
   mbist: PASS test=mbist,seed=10 in 345 s
   mbist: PASS test=mbist_fault,seed=11,sram_fault=bank5,plane2,fault_bits=420 in 46 s
   xprop: 1058 samples, 64 credit messages, 2 ring flits, 0 unknown values
   xprop: PASS, no control output unknown after reset
   flavours: LVT 4518 (8.1%), RVT 49574 (89.1%), SLVT 1527 (2.7%)
   clock      sinks    min ps   mean ps    max ps   skew ps  limit ps  verdict
   clk        10957     198.7     213.9     236.5      37.8      40.0  ok     (SS)
   clk        10957     118.7     127.6     140.8      22.1      40.0  ok     (FF)
   check_floorplan: PASS
   check_views: PASS, pins and port budgets of build/westport_clc/views/westport_clc.lef and 2 timing models
   checks: PASS, 7 checks on build/westport_clc/pnr/11_final.odb

The latest ``clk`` sink at SS is now a flop of plane queue 1's output
register. The five register files whose buffers moved came to 216 to
227 ps in the clock tree stage's own estimate, against a mean flop arrival
of 224 ps there. The spread leaves 2.2 ps under the check's 40 ps.

After release 1.0
-----------------

The scan shift and MBIST simulations above ran in a two-state model whose
results depended on an evaluation order that nothing held (run record
*MBIST on the synthesized netlist*). From commit 5f27893 they run in the
four-state simulator, MBIST runs on the synthesized netlist as well, and
``check_scan_capture`` runs the capture cycle that the shift test lacked
(run record *Scan capture test*). ``make checks`` now holds nine checks
and takes under two minutes. On the closure layout at commit fe34a3b all
nine passed.
