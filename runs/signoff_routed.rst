Sign-off of the routed design
=============================

These runs took the routed database through sign-off's timing and layout
groups (``--only slack,electrical,clocks,parasitics,corners,placement,
macros,grid,routing``), with the power sources on the M9 straps under the
bump landings. The first run failed three groups. Its causes were fixed in
the clock tree stage, and the second run passed all nine.

Port buffers and scan enable slew
---------------------------------

.. code-block:: text

   fail port_buffers: 56 ports meet logic with no buffer or pad between:
        credit0_ready, credit0_valid, credit1_ready, credit1_valid, ...
   fail slew/func/SS: 119 pins over; worst u_regs.arrived_grants_passed[4]$_DFF_P_/SE
        0.4774 ns (at most 0.32)

The ready, valid, congestion, ring and scan ports went straight to gates or
flops. The clock tree stage now puts a BUFx3 on every port before the tree
is built, leaving out the clock ports and the ports that case analysis
holds. The scan enable slew came from a repair that skipped ``scan_en``,
which the functional mode holds at 0. Every repair after placement now
takes the ports under case analysis too.

Register file clock pins
------------------------

.. code-block:: text

   fail slew/func/TT: 94.729 ps (at most 60),
        g_plane[3].u_plane_queue.u_sram.u_test.compare_pending$_DFF_P_/CLK; 239 of 10524 pins over

The register file clock pins had been joined to the nearest leaf of their
own gated tree. A macro's ``rclk`` and ``wclk`` take 25 fF each, as much as
a hundred flop clock pins, so the twelve leaves that took a macro had slow
edges. Each macro now gets a BUFx12f of its own, driven from
the net above that leaf buffer and placed halfway to the pins. The macro is
still clocked with the flops around it.

Hold in the shift mode
----------------------

.. code-block:: text

   fail hold/shift/SS: -0.039935 ns (at least 0), scan_en to
        u_regs.g_counter[5].count[22]$_SDFF_PP0_/SE; 44 of 32379 endpoints miss

The flow repaired hold in the functional mode only, where ``scan_en`` is
constant. The stages after placement now read ``constraints/shift.sdc`` as
a second mode with a scene at SS and one at FF, and repair setup and hold
in all four scenes.

Timing of the routed wires
--------------------------

The flow's own report after detailed routing showed hold misses of 23 ps
and clock latencies of 110 ps at SS, where sign-off measured 210 ps. The
router's extraction reaches its timer only through a SPEF file, so the
flow had timed the routed design without wires. It now writes and reads
the SPEF, and its figures then lay within 2 ps of sign-off's (86.1 against
84.4 ps of setup slack at SS, 7.7 against 6.3 ps of hold at FF).

Results
-------

The third run differs from the second only in the register file places,
which now move towards the centre line to reach their pin offsets (see
*Pin access at the register files*).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Third run
   * - setup slack, func, SS / TT / FF
     - 61.4 ps at SS
     - 84.4 / 244.6 / 331.0 ps
     - 68.7 / 286.2 / 356.5 ps
   * - setup slack, shift, SS / TT / FF
     - 
     - 384.7 / 657.0 / 805.5 ps
     - 250.8 / 566.4 / 742.4 ps
   * - hold slack, func, SS / TT / FF
     - met
     - 28.0 / 16.4 / 6.3 ps
     - 24.7 / 16.7 / 9.0 ps
   * - hold slack, shift, SS / TT / FF
     - -39.9 / -37.5 / -38.4 ps
     - 28.0 / 16.4 / 6.3 ps
     - 24.7 / 16.7 / 8.2 ps
   * - clock pin slew at TT
     - 94.7 ps
     - 27.0 ps
     - 25.4 ps
   * - clk latency at SS, skew
     - 
     - 209 ps, 27.8 ps
     - 219 ps, 26.9 ps
   * - port registers from the mean arrival (clk, SS, limit 62.5 ps)
     - passed
     - 10.1 ps
     - 17.3 ps
   * - ports without a buffer
     - 56
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
   * - cell area
     - 7,950 um²
     - 8,651 um²
     - 8,635 um²
   * - groups passed
     - 6 of 9
     - 9 of 9
     - 9 of 9

The second and third runs were made on a netlist with CONFLICT_DEPTH at 10,
on a die of 334.8 x 66.96 um, with the power sources on the M9 straps under
the seven bump landings of that die.

Not checked
-----------

The first run read part of its inputs after a rebuild had begun to replace
them, so its figures are a guide only. The decks (DRC, LVS), antennas,
power, IR drop, the constraint checks and the function groups were not run
here. The register file timing rests on typical-only views and is an
estimate.
