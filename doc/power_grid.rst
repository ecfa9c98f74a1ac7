WESTPORT-CLC power grid
=======================

The block is fed from one row of bumps along the die's horizontal centre
line, at a 50 um pitch, alternating VDD and VSS. On the 334.80 x 66.96 um
die the seven columns stand at x = 17.4, 67.4, ..., 317.4 um (VDD at the
first, third, fifth and seventh, VSS at the other three), the same distance
from both edges. Each bump lands on a 16 um square. The sign-off drop
analysis feeds each rail at points on the M9 straps under its landings
(``signoff/power_sources.toml``, written by ``scripts/power_sources.py``
from the layout).

Because the strip is only about one bump pitch high, current runs along
it. The worst segment is the open end beyond the outer VSS bumps, 67.4 um
long and fed from one side.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Purpose
   * - M9
     - 0.48 um at 0.56 um, vertical, over the full height and the full
       16 um width under each landing
     - takes the bump current down to M8
   * - M8
     - 0.48 um at 0.56 um, horizontal, split at the outer VSS bumps: three
       of four straps are VSS in the end segments and two of five between
       them
     - carries the current along the strip; VSS gets the width where it
       has open ends
   * - M7, M6
     - 0.288 um at 4.32 um
     - spread the current down to the rows
   * - M5
     - 0.12 um at 2.16 um over the rows, and 0.12 um at 1.92 um across
       every register file's M4 supply bars
     - reach the rails and the register files
   * - M1, M2
     - rail followpins
     - cell supply

Signals use M1 to M7 only. M8 and M9 carry nothing but power. Via arrays
join every crossing, with the cut pitches that the kit's deck needs
between M6 and M7 and above.

Drop budget
-----------

The limit is 3% per rail at 1.25 times the peak workload's power, which
is 2.4% (16.8 mV of 0.7 V at the typical corner) at the workload's own
power, since static drop scales with current. The plan splits the 16.8 mV
into 8 mV along the strip on M8, 6 mV down to the rails and 2.8 mV in the
macros and rows (*WESTPORT-CLC design plan*, section Power grid).

Results
-------

The full sign-off run of the routed design (``runs/signoff_full.rst``) took
the power of the sustained workload's measured window, with every VOQ
update stream at full rate and every plane queue reading and writing. The
register files count with the specification's figures alone (5 mW for
each 128x64 file and 3 mW for each 64x64 file), because they have no power
data of their own. These figures are estimates.

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop at the workload's power (73.9 mW)
     - Share of 0.7 V
     - At 1.25 times that power
     - Limit
     - Worst point
   * - VDD
     - 10.9 mV
     - 1.55%
     - 1.94%
     - 3%
     - bank 2's register file, (73.0, 49.1) um
   * - VSS
     - 14.3 mV
     - 2.04%
     - 2.55%
     - 3%
     - bank 7's register file at the east open end, (329.5, 48.7) um

The maps below show the worst drop in each 1 um square as a share of
16.8 mV (dark blue low, yellow at 80%, red at 100%). They are drawn by
``scripts/ir_map.py`` from the sign-off voltages of that run.

.. image:: ir_VDD.png
   :alt: VDD drop map

.. image:: ir_VSS.png
   :alt: VSS drop map

The VSS map shows what the plan predicted: the drop is highest in the two
open ends beyond the outer VSS bumps, where the register files of banks 0
and 7 draw their current, and lowest under the VSS landings. Any growth of
the die width lengthens both open ends, so the grid must be judged again
after a change that moves the outline.
