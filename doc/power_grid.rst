WESTPORT-CLC power grid
=======================

The block is fed from one row of bumps along the die's horizontal centre
line, at a 50 um pitch and alternating VDD and VSS. The row is centred on
the die, so the outer columns stand the same distance from each end. On
the 329.40 um die that distance is 14.7 um. Each bump lands on a 16 um
square at y = 32.94 um, and the grid is fed nowhere else.
Sign-off feeds VDD at 28 points and VSS at 28 points on the M9 straps under
each of their landings (``signoff/power_sources.toml``, which
``scripts/power_sources.py`` writes from the layout).

.. list-table::
   :header-rows: 1

   * - Column x (um)
     - 14.7
     - 64.7
     - 114.7
     - 164.7
     - 214.7
     - 264.7
     - 314.7
   * - Rail
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

The strip is 65.88 um high, about one bump pitch, so current runs along it
rather than across it. VDD has a landing within 15 um of each end of the
core. VSS has none beyond its outer landings at x = 64.7 and 264.7 um, so
the last 64 um at each end is fed from one side only. These two open ends
set the grid, and the register files at their far ends (banks 0 and 7)
draw the most current there.

The straps, the register files' connection and the drop budget below were
derived on the 334.80 x 66.96 um die of release 1.4, whose columns stood at
17.4 um from each end, at that release's 83.4 mW. Release 1.9 keeps the
grid's structure on a 329.40 x 65.88 um die, and its peak workload takes
73.5 mW, of which the logic takes 14.8 mW. The drop at 1.25 times that
power is 12.6 mV on VDD and 15.7 mV on VSS, with 8.4 and 5.3 mV of margin
(table below). The worst VSS point is at the west end, at the clock buffer
of bank 0's register file.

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
       16 um) over the full core height of 64.8 um, and 15 VSS straps
       beyond each outer landing (x = 1.1 to 9.4 um and 325.4 to 333.7 um)
     - Takes the bump current down and spreads it up and down the strip.
       Straps under 0.5 um keep the 0.04 um spacing rule and fill 86% of
       the landing, where 2 um straps would need 1 um spacing and fill 67%.
       The straps beyond the outer landings join every VSS row at the die
       ends (see *Register file connection* below).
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
     - vertical, 0.12 um at 2.16 um for each rail over the rows. Over each
       register file 0.408 um at 1.728 um for each rail, five VSS straps
       with one on the file's centre line and four VDD straps between them.
     - A rail that ends at a macro halo hangs from the last M5 strap before
       it, so the pitch keeps such stubs under about 2 um. At 5.4 um they
       dropped 30 mV at placement (run record *Power grid pitches and M8
       split at placement*). Over a register file M5 crosses the file's M4
       supply bars (see *Register file connection* below).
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
     - 5,488 and 7,346, with 350 part arrays on VSS at the cuts and the
       die ends
   * - M7 to M8
     - 6 x 4 cuts at a 0.078 um pitch
     - 4,113 and 4,742
   * - M6 to M7
     - 4 bar cuts at a 0.08 um pitch
     - 1,155 and 1,155
   * - M5 to M6, over the rows
     - 2 bar cuts
     - 1,942 and 1,974
   * - M5 to M6, over the register files
     - 7 bar cuts
     - 368 and 420
   * - M4 to M5, over the register files
     - 7 cuts
     - 1,696 and 2,140
   * - M2 to M5
     - a stack of 3, 2 and 2 cuts on V2, V3 and V4
     - 14,968 and 15,084
   * - M1 to M2
     - a row of cuts along each followpin
     -

The arrays from M6 up are given wider cut pitches than the grid generator
picks, because its default arrays break the deck's via spacing on V6 and
V8. Sign-off takes 0.401 ohm per square for M7 to M9, 0.38 for M6, 0.463
for M5 and 0.487 for M4, and 11.8 ohm a cut on V4 and V5, 8.2 on V6 and V7
and 6.3 on V8. Its solver counts a bar cut as the square cuts of its class,
8 for a 0.288 um bar. A 2-cut array on V4 is therefore 5.9 ohm, a 4-bar
array on V6 about 0.26 ohm and a 4 x 4 array on V8 about 0.4 ohm.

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
integration notes*, section Power).

At 900 MHz the peak workload takes 73.4 mW, of which the register files
take 58.6 mW at the specification's figures scaled with the clock
(5.625 mW for each 128x64 file and 3.375 mW for each 64x64 file). That is
105 mA on each rail, 131 mA at 1.25 times, or 0.40 mA per um of strip on
average. The parts below were sized at release 1.4's 83.4 mW, so they
hold at this power with room to spare. Each
bank's file draws 10.0 mA at 1.25 times within its 8.36 um, almost three
times as much per um, and the banks at the far ends of the open ends set
the worst VSS points. The grid keeps at least the 3.1 mV of margin that
release 1.3 kept on its worse rail, so its parts share 17.9 mV at 1.25
times.

.. list-table::
   :header-rows: 1

   * - Part
     - At 1.25 times
     - At the workload's power
     - Carried by
   * - along the strip
     - 9.5 mV
     - 7.6 mV
     - M8 rows, with M6 under them, and VSS M9 beyond the outer landings
   * - down to the rows
     - 6.4 mV
     - 5.1 mV
     - M9 under the landings, M7, M5, via arrays and followpins
   * - register files and local
     - 2.0 mV
     - 1.6 mV
     - M5 over each register file and its vias
   * - margin
     - 3.1 mV
     - 2.5 mV
     -
   * - total
     - 21.0 mV
     - 16.8 mV
     -

Along the strip, the east VSS open end reaches 59.4 um past its landing
and holds 86 VSS rows, 41 um of M8 or 0.0097 ohm per um. Banks 6 and 7
draw their 10.0 mA each at 20 and 54 um past the landing, and the logic
draws 0.13 mA per um, all at 1.25 times. Their I r L and j r L²/2 add up to 9.5 mV, provided
that all 86 rows share the current. The register files' share of 2.0 mV
holds each file's own connection, from its pins to the M8 over it, to
0.20 ohm. For the spreading under an outer VSS landing the plan estimated
6.0 mV at the workload's power of 82 mW (*WESTPORT-CLC design plan*,
section Power grid). The layouts below measure 6.3 to 6.9 mV at 1.25 times
83.4 mW, and the final grid's 6.3 mV fits the share of 6.4 mV.

Drop at 1.25 times peak power
-----------------------------

The sign-off drop analysis runs at the power of the sustained workload's
measured window, in which all four update streams run at full rate, the
VOQs are spread over every bank and every plane queue reads and writes.
That workload is the peak. The register files have no power data, so the
figures above stand in for them, and the drop figures are therefore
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

``make ir_maps`` wrote this table from closure run of release 1.9 (commit
037f0e8).

.. list-table::
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - Drop at the workload's power (sign-off)
     - 10.1 mV (1.44%)
     - 12.6 mV (1.79%)
   * - Drop at 1.25 times that power
     - 12.6 mV (1.80%)
     - 15.7 mV (2.24%)
   * - Limit
     - 21.0 mV (3%)
     - 21.0 mV (3%)
   * - Margin
     - 8.4 mV
     - 5.3 mV
   * - Worst point
     - ``clone_1_macro_clock_buffer_8`` at (144.8, 26.7) um
     - ``clone_1_macro_clock_buffer_0`` at (11.2, 62.6) um
   * - Nearest feed point of the rail
     - x = 122.0 um, 22.8 um away
     - x = 56.9 um, 45.7 um away, beyond the outer landings
   * - Other pins within 5 um in x, at 1.25 times
     - 5.3 to 12.6 mV
     - 8.2 to 15.7 mV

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

Register file connection
------------------------

Each register file has its supply bars on M4 across its whole width,
0.096 um high, with VSS and VDD alternating every 0.384 um. The grid
crosses the bars with M5 straps of its own, and the core grid's M6 straps
that pass over the file join them to M7 and M8. The sign-off solver ties
each bar to the file's supply pin at the bar's midpoint, so the file's
current enters every bar on the file's centre line.

With the grid of release 1.3 the M5 straps over a file were 0.12 um wide
at 1.92 um for each rail, with a 2-cut V4 array on each bar and 2 bar cuts
under each M6 strap. The current ran along each bar to the straps nearest
the centre line, which carried most of it through their 5.9 ohm V4 arrays
and up their 3.9 ohm per um of M5. The straps are now 0.408 um wide, with
7 cuts on each bar and 7 bar cuts under each M6 strap, and a VSS strap
lies on the centre line because VSS has the smaller margin. That is the
widest M5 in the LEF's width table within the deck's 0.48 um limit
(M5.W.2), which the 0.504 um straps of the second layout broke. They end 0.52 um
short of both edges of the file, clear of the signal pins on its pin edge.
They take 6% of the M5 routing resource (the global router's M5 resource
fell from 623,940 to 587,620), and the layout still routes with no
violation.

Each V4 array on a bar has a 0.072 um M4 pad inside the 0.096 um bar. The
via that the grid generator makes takes a pad as tall as the bar, and the
deck's rule M4.W.3 refuses an M4 height that is an even multiple of 24 nm,
so ``flow/pdn.tcl`` replaces it with a copy whose pad is 24 nm shorter.
The cuts, and so the drop, are the same.

With the connection fixed, VSS kept 2.2 mV of margin, less than 3.1 mV.
The drop that remained lay along the open ends. Banks 0 and 7 stand
above the bump row, and without M9 beyond the outer landings only the M8
rows over them carried their current to the landing, while the rows below
stayed lightly loaded. Fifteen VSS straps on the empty M9 at each end now
join all 86 VSS rows there, so the rows share the current. They take no
routing track, since signals stay on M1 to M7.

The table gives the worst point of each rail at 1.25 times the workload's
power, in four layouts of the full flow (``make views ir``, the later three
from the power grid stage on) and sign-off's power and ir items, each at
about 83.4 mW. The split of the worst VSS point (bank 7's file) comes from
the voltages of every node of the sign-off network, solved again outside
the flow. Down to the rows is the mean drop of the M8 under the landing
over the file's rows, along the strip is the mean drop of the M8 over the
file less that, and the connection is the file's pin less the mean of the
M8 over it.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - VSS margin
     - VSS down to the rows
     - VSS along the strip
     - VSS file connection
   * - that of release 1.3
     - 15.3 mV (2.18%)
     - 20.0 mV (2.85%)
     - 1.0 mV
     - 6.9 mV
     - 10.5 mV
     - 2.6 mV
   * - 0.504 um M5 over the register files
     - 14.1 mV (2.01%)
     - 18.8 mV (2.68%)
     - 2.2 mV
     - 6.6 mV
     - 10.4 mV
     - 1.8 mV
   * - and VSS M9 beyond the outer landings
     - 14.1 mV (2.01%)
     - 16.6 mV (2.37%)
     - 4.4 mV
     - 6.3 mV
     - 8.7 mV
     - 1.6 mV
   * - with 0.408 um M5 (final)
     - 14.2 mV (2.03%)
     - 16.8 mV (2.39%)
     - 4.2 mV
     - 6.3 mV
     - 8.7 mV
     - 1.7 mV

Read as the file pin's drop less that of the cells within 5 um in x, the
file's own connection appeared to take about 11 mV on VSS. Those cells
stand on the lower M8 rows, which carried little current, so that figure
held most of the lengthwise drop of the upper rows. The connection itself
took 2.6 mV, within the 3.5 mV share that the grid of release 1.3 gave it.
Its fix gained 1.2 mV on each rail, and the end fills gained VSS another
2.2 mV. The narrower final straps give back 0.1 to 0.2 mV.

Worst points
------------

On VSS the worst point is bank 7's register file at the east open end,
with bank 0's file at the west end 0.5 mV behind. The worst cell pins
stand beside bank 0's file, at 16.1 mV. Along the strip and down to
the rows now take the most, and both are inside their shares. The next
step for VSS would be to fill the M9 between each outer VSS landing and
the outer VDD landing with VSS as well. A drop run on that grid, redrawn
over the first layout of the table with 0.504 um M5 straps, gave about
1.1 mV more margin than the two fixes alone (estimate).

On VDD the worst point is bank 2's register file, and bank 5's file is
its mirror image. Each stands about halfway between two VDD landings,
beside the M8 cut under an outer VSS landing, where M9 belongs to VSS and
VDD has only one M8 row in four on the outer side. Its drop splits into
4.8 mV down to the rows, 7.5 mV along the strip and 1.9 mV in the file's
connection, which is within its share but close to it.

Each um added to the die width adds half an um to each open end, whose
lengthwise drop grows with its length and with the square of its length,
so you must judge the grid again after any change to the outline.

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
     IR_RUN_NAME="the release 1.4 layout, at the workload's 83.4 mW"
