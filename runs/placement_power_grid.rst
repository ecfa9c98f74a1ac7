Power grid pitches and M8 split at placement
============================================

These runs took the first full netlist (45,222 cells, 10,516 registers)
through the floorplan, power grid and placement stages, with the static IR
estimate of ``make ir`` after each change. The die came out at 325.35 x
65.07 um with 51.8% starting utilization, so the outer VSS bumps sit at
x = 62.7 and 262.7 um and leave open ends of 62.7 um, longer than the
59 um that the plan assumed for a 318 um die.

Rail stubs beside the macros
----------------------------

The first grid had M5, M6 and M7 straps at a 5.4 um pitch. Both rails then
dropped far more than the lengthwise model allows, 30.5 mV on VDD and
32.6 mV on VSS. The worst pin on both rails was the clock gate of bank 3,
``g_bank[3].u_bank.u_clock_gate.u_icg`` at (96.2, 33.8) um, in the rows
just outside the bank macro's halo, and its neighbours on the same rails
followed within 4 mV.

The M5 straps stop at the macro grid, so a rail that runs up to the halo
hangs from the last M5 strap before it, up to 5.4 um away. The bank clock
gate, which drives every register of its bank before the clock tree is
built, sat on such a stub. M5 now repeats every 2.16 um, and M6 and M7
every 4.32 um, so no stub is longer than about 2 um.

M8 split for the longer open ends
---------------------------------

With M5 fixed, the VSS worst moved to the east open end, under bank 7
(13.8 mV at x = 320 um). A one-dimensional model of M8 at 0.401 ohm per
square, with 117 mA per rail, gave 9.4 mV of lengthwise drop on VSS and
7.9 mV on VDD for two VSS straps in three at the ends and an even split
between. Three in four at the ends and two in five between gave 8.4 and
8.1 mV, and the grid now uses that split. In the placement estimate the
VSS drop at the open ends fell from about 15.5 to 13.0 mV. The worst point
of each rail is now a bank clock gate, which will shed most of its current
to the clock tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - VDD drop
     - VSS drop
     - Worst point
   * - M5, M6, M7 at 5.4 um
     - 73.1
     - 0
     - 30.5 mV (4.36%)
     - 32.6 mV (4.65%)
     - rail stub beside bank 3
   * - M5 at 2.16 um, M6 and M7 at 4.32 um
     - 56.5
     - 0
     - 12.8 mV (1.82%)
     - 13.8 mV (1.97%)
     - VSS open end under bank 7
   * - M8 three in four VSS at the ends, two in five between
     - 102.1
     - 0
     - 14.0 mV (2.00%)
     - 14.2 mV (2.03%)
     - clock gates of banks 0 and 1
   * - south pins out from under the plane queues
     - 59.6
     - 0
     - 12.1 mV (1.73%)
     - 14.5 mV (2.07%)
     - clock gates of banks 0 and 7

Slack is the worst setup slack in ``func`` at SS with ideal clocks, after
repair at placement. The drop is at the typical corner for 74.7 mW, of
which 52 mW are the fixed macro figures and the rest is logic at a toggle
rate of 0.2. The limit of the specification is 2.4% at the workload's
power. Global routing of the last placement ended with no overflow and
20.7% of the tracks in use.

Not checked
-----------

The drop figures are estimates. The macro power comes from the
requirements, the logic activity is assumed until the sustained testbench
run gives its own, and the clock tree is not built, so the clock gates
carry the whole clock load. Hold and the ``shift`` mode were not timed.
The placement checks fail on 12 endpoints that ``func.sdc`` leaves
unconstrained, the first stages of the four reset synchronizers and the
eight ``ring_node_id`` capture registers.
