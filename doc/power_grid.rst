WESTPORT-CLC power grid
=======================

The block is fed from one row of bumps along the die's horizontal centre
line, at a 50 um pitch and alternating VDD and VSS. The row is centred on
the 334.80 um die, so the outer columns stand 17.4 um from each edge. Each
bump lands on a 16 um square at y = 33.48 um, and the grid is fed nowhere
else. Sign-off feeds each rail at 28 points on the M9 straps under each of
its landings (``signoff/power_sources.toml``, which
``scripts/power_sources.py`` writes from the layout).

.. list-table::
   :header-rows: 1

   * - Column x (um)
     - 17.4
     - 67.4
     - 117.4
     - 167.4
     - 217.4
     - 267.4
     - 317.4
   * - Rail
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The strip is 66.96 um high, about one bump pitch, so current runs along it
rather than across it. VDD has a landing within 9 um of each end of the
core. VSS has none beyond its outer landings at x = 67.4 and 267.4 um, so
the last 58 um at each end is fed from one side only. These two open ends
set the grid.

Straps
------

``flow/pdn.tcl`` places the bumps and every strap from the die size, so
the grid follows the outline when it changes. Signals use M1 to M7, and M8
and M9 carry nothing but power.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Reason
   * - M9
     - vertical, 0.48 um at 0.56 um, 28 under each landing (15.6 um of its
       16 um) over the full core height of 64.8 um
     - Takes the bump current down and spreads it up and down the strip.
       Straps under 0.5 um keep the 0.04 um spacing rule and fill 86% of
       the landing, where 2 um straps would need 1 um spacing and fill 67%.
   * - M8
     - horizontal, 0.48 um at 0.56 um, 115 rows, each cut under the two
       outer VSS landings. Outside the cuts three rows in four are VSS
       (86 VSS, 29 VDD), and between them two in five (46 VSS, 69 VDD).
     - Carries the current along the strip. VSS gets 41 um of metal where
       it is fed from one side, and VDD gets 33 um between the cuts, which
       evens out the lengthwise drop of the two rails. A row changes rail
       at a cut, where the landing's M9 joins the VSS rows on both sides.
   * - M7
     - vertical, 0.288 um at 4.32 um for each rail, 77 straps each, over
       the full height
     - Joins every M8 row to M6.
   * - M6
     - horizontal, 0.288 um at 4.32 um for each rail, 15 straps each, over
       the full length
     - Spreads the current to M5 and adds a lengthwise path under M8. It
       is kept whole in the open ends, where M8 has no width to spare.
   * - M5
     - vertical, 0.12 um at 2.16 um for each rail over the rows, and
       0.12 um at 1.92 um over each register file
     - A rail that ends at a macro halo hangs from the last M5 strap before
       it, so the pitch keeps such stubs under about 2 um. At 5.4 um they
       dropped 30 mV at placement (run record *Power grid pitches and M8
       split at placement*). Over a register file M5 crosses the file's M4
       supply bars.
   * - M2, M1
     - followpins on every row
     - Cell supply.

Every crossing of two straps of one rail has a via array.

.. list-table::
   :header-rows: 1

   * - Layers
     - Array at each crossing
     - Arrays on VDD and VSS
   * - M8 to M9
     - 4 x 4 cuts at a 0.114 um pitch
     - 5,488 and 4,852, with 264 part arrays at the cuts
   * - M7 to M8
     - 6 x 4 cuts at a 0.078 um pitch
     - 4,113 and 4,742
   * - M6 to M7
     - 4 bar cuts at a 0.08 um pitch
     - 1,155 and 1,155
   * - M5 to M6
     - 2 bar cuts
     - 2,304 and 2,394
   * - M4 to M5, over the register files
     - 2 cuts
     - 1,696 and 2,140
   * - M2 to M5
     - a stack of 3, 2 and 2 cuts on V2, V3 and V4
     - 14,968 and 15,084
   * - M1 to M2
     - a row of cuts along each followpin
     -

The arrays from M6 up are given wider cut pitches than the grid generator
picks, because its default arrays break the deck's via spacing on V6 and
V8. Sign-off takes 0.401 ohm per square for M7 to M9, 0.38 for M6 and 0.463
for M5, and 8.2 ohm a cut on V6 and V7 and 6.3 on V8. A 4 x 4 array on V8
is therefore about 0.4 ohm and a 4-cut array on V6 about 2 ohm.

Drop budget
-----------

The specification limits the static drop to 3% per rail at 1.25 times the
peak workload's power, which is 21 mV of the 0.7 V typical supply. The
drop is proportional to the power (see below), so 21 mV at 1.25 times the
power is 16.8 mV, or 2.4%, at the workload's own power. The sign-off
configuration holds ``ir_drop_pct`` at 2.4 for that reason.

The block is flat, so its grid has the whole 21 mV, from the bump landings
to the cell pins. Drop in the package and bumps above the landings is not
part of it, and the chip must budget that on top (*WESTPORT-CLC
integration notes*, section Power). Within the block the plan shares the
limit as below.

.. list-table::
   :header-rows: 1

   * - Part
     - At 1.25 times
     - At the workload's power
     - Carried by
   * - along the strip
     - 10.0 mV
     - 8.0 mV
     - M8 rows, with M6 under them
   * - down to the rows
     - 7.5 mV
     - 6.0 mV
     - M9 under the landings, M7, M5, via arrays and followpins
   * - register files and local
     - 3.5 mV
     - 2.8 mV
     - M5 over each register file and its vias
   * - total
     - 21.0 mV
     - 16.8 mV
     -

Drop at 1.25 times peak power
-----------------------------

The sign-off drop analysis runs at the power of the sustained workload's
measured window, in which all four update streams run at full rate, the
VOQs are spread over every bank and every plane queue reads and writes.
That workload is the peak. The register files have no power data, so the
specification's 5 mW for each 128x64 file and 3 mW for each 64x64 file
stand in for them (52 mW in all). The drop figures are therefore
estimates.

The figures at 1.25 times the power are the sign-off drops multiplied by
1.25, not a second analysis at a scaled current. The two give the same
result. The static analysis solves a resistive network in which every
instance draws a fixed current, its power divided by the supply, so every
node's drop is proportional to the currents, and scaling every instance's
power by 1.25 scales every drop by exactly 1.25. Leakage is scaled with the
rest although it does not grow with activity, so the scaled figure errs
on the high side.

.. Table written by scripts/ir_map.py (make ir_maps). Edit the script, not the table.

``make ir_maps`` wrote this table from the closure run of release 1.3
(commit e2f01fc), at the workload's 74.0 mW.

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Drop at the workload's power (sign-off)
     - 10.8 mV (1.55%)
     - 14.3 mV (2.04%)
   * - Drop at 1.25 times that power
     - 13.6 mV (1.94%)
     - 17.9 mV (2.55%)
   * - Limit
     - 21.0 mV (3%)
     - 21.0 mV (3%)
   * - Margin
     - 7.4 mV
     - 3.1 mV
   * - Worst point
     - ``g_bank[5].u_bank.u_sram.u_macro`` at (261.9, 49.1) um
     - ``g_bank[7].u_bank.u_sram.u_macro`` at (329.5, 48.7) um
   * - Nearest feed point of the rail
     - x = 224.7 um, 37.2 um away
     - x = 274.7 um, 54.7 um away, beyond the outer landings
   * - Other pins within 5 um in x, at 1.25 times
     - 6.8 to 9.4 mV
     - 6.8 to 10.8 mV

.. End of the table written by scripts/ir_map.py.

The maps show the worst drop in each 1 um square at 1.25 times the
workload's power, in mV. The black line on the scale is the 21 mV limit,
and colours past it turn red. Register files are outlined in dark grey and
filled with the drop at their own supply point. The rail's landings are
outlined in white, and a ring marks the worst point. Grey areas hold no
cell.

.. image:: ir_VDD.png
   :alt: VDD static drop at 1.25 times peak power

.. image:: ir_VSS.png
   :alt: VSS static drop at 1.25 times peak power

Worst points
------------

On VSS the worst point is bank 7's register file at the east open end,
with bank 0's file at the west end close behind. VSS is fed there from
one side only, over its 86 M8 rows and M6. The other pins near the worst
point, in the table, show what the grid drops up to the rows beside the
file. The rest is the file's own connection. Its current reaches the grid
through the M5 straps over it, the M6 straps that cross it and the 4-cut
V6 arrays onto the two VSS M7 straps within its 8.36 um width. At about
2 ohm each, these arrays are the largest resistance on the way, and the
largest branch currents of the VSS net (up to 1.7 mA) flow through them
at the lowest M6 strap over a register file.

On VDD the worst point is bank 5's register file, and bank 2's file is its
mirror image. Each stands about halfway between two VDD landings, beside
the M8 cut under an outer VSS landing, where M9 belongs to VSS and VDD has
only one M8 row in four on the outer side. The file's own connection
takes about half of its drop.

On both rails the grid up to the rows stays well inside its 17.5 mV share,
and the register files take more than their 3.5 mV. The margin is smallest
on VSS. Each um added to the die width adds half an um to each open end,
whose lengthwise drop grows with the square of its length, so you must
judge the grid again after any change to the outline. If the VSS margin
runs out, add M7 straps or V6 cuts over the end register files first.

Remaking the maps
-----------------

``make ir_maps`` draws both maps and rewrites the table above from a
sign-off run's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``. It takes
the register file outlines from the run's own layout and the landings from
``signoff/power_sources.toml``. By default it reads
``build/signoff/westport_clc``, where ``make signoff`` leaves its run. Set
``IR_RUN`` to read a run elsewhere and ``IR_RUN_NAME`` to name the run in
the table, for example:

.. code-block:: text

   make ir_maps IR_RUN=build/signoff/westport_clc \
     IR_RUN_NAME="the closure run of release 1.3 (commit e2f01fc), at the workload's 74.0 mW"
