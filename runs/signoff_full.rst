Full sign-off
=============

``make signoff`` rebuilds the layout from a clean build folder to GDS and
the hand-off views, runs the sign-off command on every group in both modes
at the slow, typical and fast corners, and then the project's own checks.

First full run
--------------

The first full run (RTL and scripts of commit bb92f94, six threads) passed
28 checks and failed two.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2186 s
           fail drop/VDD: 3.0779 % (at most 2.4), 21.5 mV at g_plane[1].u_plane_queue.u_sram.u_macro (156.676, 15.024)
           fail drop/VSS: 3.5296 % (at most 2.4), 24.7 mV at g_bank[7].u_bank.u_sram.u_macro (329.458, 48.72)
   ERROR record       0 of 1 items passed, 0 s
   figures: ... power_mw=124.45 period_ns=1.25 setup_slack_ns=0.068745 hold_slack_ns=0.00817 ...

The power check gave 124.4 mW, of which 102.5 mW were the register files,
where the specification gives 52 mW (5 mW for each of the eight 128x64
files and 3 mW for each of the four 64x64 files). The kit's Liberty of the
register files carries energy tables, and sign-off added the
specification's figures to them, so the register files counted about
twice. Their energy tables are no measured data, so the sign-off
configuration now reads a copy of the kit's Liberty made at build time
without them (``scripts/macro_power_view.py``), with the timing tables
unchanged. Every drop scales with current, and the worst points of both
rails lay at register files, so the drop was expected to fall below the
limit with the macro power corrected.

The record check had no ``runs/signoff.csv`` to compare with. The next
full run was made with ``make signoff SIGNOFF_FLAGS=--record``.

The project's own checks of that run were stopped when its build folder
was cleared for the second run. The four-state check had failed on an
earlier layout with unknown ``scan_out`` pins after reset, because 14
chains ended on registers that no reset sets. The scan stitch now ends
every chain on a flop that a reset sets.
