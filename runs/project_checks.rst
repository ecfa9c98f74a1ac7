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
