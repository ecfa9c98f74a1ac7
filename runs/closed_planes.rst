Closed planes in metal alone
============================

Release 1.3 changes the plane selection rule after masks. A plane whose
registered congestion level is 15 is closed: it takes no new credit
message while that level stands, as if its enable bit were 0
(*WESTPORT-CLC interface*, section Plane selection). The change is made on
the spare cells of the release 1.2 layout in the metal and via layers
alone. The runs below were made at commits b2d6740 to e2f01fc, and the
closure run at e2f01fc wrote ``runs/signoff.csv``.

RTL and testbench
-----------------

The RTL change is one term in the selector, ``eligible[plane] =
plane_enable[plane] & ~closed[plane] & (depth_now[plane] < PLANE_PLACES)``
with ``closed[plane] = &level[plane]`` (commit b2d6740). It is an RTL
change after freeze, made for this change of the specification.

The testbench's reference model leaves a closed plane out, and its
scoreboard holds every credit message of every run to a selection cycle in
which its plane was open. The closed-plane cases run in the planes run
(``test=planes``), because the bench may have twelve runs at most. The
cases and the failing case of release 1.2 are in the design review, case
C. Before the planes and random runs were brought to the new rule, they
failed on the new RTL as they should: ``planes`` waited for ever on a
grant with no eligible plane, and ``random`` stalled its drain behind a
plane left at 15. On the RTL of release 1.2 the new testbench fails the
planes run (10,481 errors) and the random run, and ``+test=plane_closed``
alone fails with 10,520 errors, the first two being::

    396.2 ns ERROR plane 0: voq d89 amount 1 tag 04 balance 1 state 1 device 00 pipeline 0
      plane 0 sequence 1: given its plane in no cycle with the plane open
      (selection cycles from edge 314 to 314);
    437.5 ns ERROR plane_closed: opens at edge 6: 0 messages of VOQ d89 seen, expected one

Four mutants of the new rule written by hand (closing at level 14 as well,
using the unregistered pins, leaving closure out of the take limit, the
wrong plane's level) were each caught. The sustained run never meets a
closed plane, because its congestion levels stay at 0, so its figures are
those of release 1.2: 4.000 updates per cycle and a latency of 8. The
random run now reopens closed planes before it drains, and accepts 3,588
rows instead of 2,943.

Sign-off in the closure run: bench 12 of 12 runs, coverage 99.5% of lines
and 95.3% of branches, mutants 30 of 30 and 20 of 20, and gate-level
simulation of every run on the synthesized and the final netlist.

Base layout
-----------

``make base`` took commit d414a7c from the checkout's history and ran its
own flow into ``build/westport_clc/base`` in 11 minutes. The final DEF has
release 1.2's checksum::

    base: PASS, build/westport_clc/base/src/build/westport_clc/pnr/11_final.def
    has release 1.2's checksum 71e173118328b70ce60978317d45ed0bc782d0ee322b733d317f0b9380068a8a

What synthesis changed
----------------------

The new RTL synthesizes to 47,796 cells with the unchanged settings,
against 47,913 for release 1.2 (``make cells``). That netlist is
``files.synth`` of release 1.3. ``make netlist_change`` compares it with
the base's synthesized netlist. With the registers paired by name, 57 of
24,602 compare points differ and every other point is equal::

    change points: 57 compare points differ, every other point is equal
      unit u_collector: 53
      unit u_plane_select: 4
      u_collector.count[*]: 24 bits
      u_collector.message_credit[*]: 8 bits
      u_collector.pick_valid[*]: 2 bits
      u_collector.read_pointer[*]: 16 bits
      u_collector.start[*]: 3 bits
      u_plane_select.first_plane[*]: 2 bits
      u_plane_select.second_plane[*]: 2 bits

These are the registers behind the eligibility logic. The selector's first
and second choice read the eligible planes, and the collector's take
limit, the number of eligible planes up to two, decides how many messages
it picks, which moves its read pointers, counts and credit fields. The
depth, sequence and queue registers read only registers and are unchanged.

The gates differ throughout. Matched by function, with drive and
threshold voltage ignored, 25,378 gates of the base netlist and 25,261 of
the new one have no counterpart, spread over every unit. A control run
took release 1.2's RTL and renamed the selector's ``eligible`` signal,
which changes no function: it synthesized to a netlist equal to release
1.2's byte for byte. A change of function, however small, makes synthesis
map the whole flat design again, so a gate comparison can't isolate the
change, and the patch is written from the compare points.

The patch
---------

In the base netlist each plane's enable reaches one gate of the
eligibility logic, through an inverter on the enable flop's QN output:

.. list-table::
   :header-rows: 1

   * - Plane
     - Enable flop QN net
     - Inverter
     - Eligibility gate and pin
   * - 0
     - ``u_regs._0399_``
     - ``u_regs._2357_``
     - ``u_plane_select._2049_`` (OA21x2) B
   * - 1
     - ``u_regs._0400_``
     - ``u_regs._2358_``
     - ``u_plane_select._1941_`` (OA21x2) B
   * - 2
     - ``u_regs._0401_``
     - ``u_regs._2359_``
     - ``u_plane_select._1922_`` (OA21x2) B
   * - 3
     - ``u_regs._0402_``
     - ``u_regs._2360_``
     - ``remap6135`` (OAI21x1) B

The patch gives each of these pins enable and not closed. The flops have
only QN, so the spares take the inverted level bits: two NOR2 gates give
bits 1:0 both high and bits 3:2 both high, and an AOI22 with both B inputs
on the enable flop's QN gives ``~(ones_low & ones_high | ~enable)``. Each
plane takes three cells of one group. The inverters stay in place with no
load, as the integration notes' procedure says.

The group beside the plane selector stands at 156.0, 28.1 um, the centre
of its 320 registers, 248 of which are the queue field registers beside
the plane queues. The level, depth and choice registers that the
eligibility logic reads lie around 100.9, 9.9 um, 75 um away. The patch
took the four grid groups nearest to that point and gave each plane the
group that made the sum of distances to its six pins smallest.

Spares taken (``make spare_report`` on the final DEF; the wire length is
that of the output net, the distance the largest Manhattan distance from
the cell to a pin of its nets):

.. list-table::
   :header-rows: 1

   * - Cell
     - Group
     - Inputs
     - Output net
     - Wire (um)
     - Farthest pin (um)
   * - ``spare_grid04_nor2_1``
     - grid04
     - level[0], level[1] QN
     - ``u_plane_select.level_ones_low_0``
     - 0.8
     - 29.2
   * - ``spare_grid04_nor2_2``
     - grid04
     - level[2], level[3] QN
     - ``u_plane_select.level_ones_high_0``
     - 0.5
     - 31.8
   * - ``spare_grid04_aoi22_1``
     - grid04
     - both NOR2, plane_enable[0] QN twice
     - ``u_plane_select.enable_open_0``
     - 22.2
     - 22.1
   * - ``spare_grid05_nor2_1``
     - grid05
     - level[4], level[5] QN
     - ``u_plane_select.level_ones_low_1``
     - 0.8
     - 10.2
   * - ``spare_grid05_nor2_2``
     - grid05
     - level[6], level[7] QN
     - ``u_plane_select.level_ones_high_1``
     - 0.5
     - 12.0
   * - ``spare_grid05_aoi22_1``
     - grid05
     - both NOR2, plane_enable[1] QN twice
     - ``u_plane_select.enable_open_1``
     - 0.3
     - 10.9
   * - ``spare_grid06_nor2_1``
     - grid06
     - level[8], level[9] QN
     - ``u_plane_select.level_ones_low_2``
     - 0.8
     - 19.2
   * - ``spare_grid06_nor2_2``
     - grid06
     - level[10], level[11] QN
     - ``u_plane_select.level_ones_high_2``
     - 0.5
     - 20.6
   * - ``spare_grid06_aoi22_1``
     - grid06
     - both NOR2, plane_enable[2] QN twice
     - ``u_plane_select.enable_open_2``
     - 13.8
     - 29.1
   * - ``spare_grid24_nor2_1``
     - grid24
     - level[12], level[13] QN
     - ``u_plane_select.level_ones_low_3``
     - 0.8
     - 37.0
   * - ``spare_grid24_nor2_2``
     - grid24
     - level[14], level[15] QN
     - ``u_plane_select.level_ones_high_3``
     - 0.5
     - 36.5
   * - ``spare_grid24_aoi22_1``
     - grid24
     - both NOR2, plane_enable[3] QN twice
     - ``u_plane_select.enable_open_3``
     - 21.7
     - 37.0

Spares left near the selector's registers::

    grid05 at 96.9 11.8 um, 5.9 um away: 1 BUFx4, 2 DFFHQNx1, 2 INVx1, 2 INVx2, 2 NAND2x1, 1 OAI21x1, 2 TIELOx1, 1 XOR2x2
    grid06 at 114.4 11.8 um, 15.5 um away: (the same)
    grid04 at 79.3 11.8 um, 23.5 um away: (the same)
    grid24 at 96.9 33.4 um, 27.5 um away: (the same)
    grid07 at 131.9 11.8 um, 33.0 um away: every cell of the group
    bank2 at 99.1 43.3 um, 35.2 um away: every cell of the group
    select at 155.5 30.3 um, 75.1 um away: every cell of the group

The patch stage (``flow/eco_function.tcl``, stage 11_patch) read the
change file and routed the touched nets::

    eco: 36 connections and 12 new nets from flow/eco/plane_closed.eco
    eco: 12 spare cells taken, 40 nets to route again
    [INFO DRT-0199]   Number of violations = 1.    (iterations 0 and 1, one M2 spacing)
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 422313 um.
    eco: 0 violations left

The 40 nets are the 12 new ones, the 16 level and 4 enable QN nets, the 4
tie nets and the 4 nets of the replaced inverters. To clear the spacing
violation the router also moved the wires of two nets next to them,
``net7006`` and ``u_plane_select._1029_``, so sign-off counts 42 nets
rerouted. The paths through the taken spares have 271.6 ps of setup slack
at least and 90.7 ps of hold slack at least. The worst runs from
``u_plane_select.level[2]`` through ``spare_grid04_nor2_2`` and
``spare_grid04_aoi22_1`` to ``u_collector.start[2]``. The level flops'
QN nets now carry up to 9.2 fF, with a slew of 152 ps at SS, within the
limits that the electrical check holds.

Frozen check
------------

The sign-off configuration's frozen table starts from the base's final DEF
and keeps ports, pins, pin order, outline, placement, base layers and
clock tree. The closure run gave::

    PASS  frozen       7 of 7 items passed
      ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
      placement 0 changes, base_layers 0 changes, clock_tree 0 changes
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=42

equiv proved the final netlist equal to the new synthesized netlist (330
outputs, 11,222 registers' next states, 1,744 macro inputs), and rtl proved
it equal to the new RTL (11,184 registers).

Closure run
-----------

``make signoff SIGNOFF_FLAGS=--record`` at commit e2f01fc gave **SIGNOFF
PASS** at ``westport_clc``, 30 checks passed, with antenna, levels, faults
and record not applicable. ``make checks`` passed 10 of 10 on the patched
layout. Against the closure run of release 1.2:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (f94ee1b)
     - Release 1.3 (e2f01fc)
   * - Setup, ``func`` at SS / TT / FF
     - +98.4 / +278.1 / +353.8 ps
     - +98.4 / +279.2 / +354.5 ps
   * - Setup, ``shift`` at SS
     - +318.6 ps
     - +319.0 ps
   * - Hold, both modes at FF / SS
     - +9.5 / +26.6 ps
     - +10.3 / +26.6 ps
   * - Power of the sustained workload
     - 73.973 mW
     - 73.973 mW
   * - IR drop VDD / VSS at the workload
     - 1.55% / 2.04%
     - 1.55% / 2.04%
   * - IR drop VDD / VSS at 1.25 times
     - 1.94% / 2.55%
     - 1.94% / 2.55%
   * - Wire length
     - 421,898 um
     - 422,313 um
   * - Nets routed again
     - 171 (timing repair)
     - 42
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Clock spread of ``clk`` at SS / FF (project check)
     - 31.6 / 22.7 ps
     - 31.6 / 22.7 ps
   * - Synthesized cells
     - 47,913
     - 47,796
   * - Placed cells
     - 56,372
     - 56,372, 12 of the 1,088 spares taken as logic

No margin shrank. Hold at FF rose by 0.8 ps on the same path, from
``grant0_data[0]`` to ``u_accept.pin_data[64]``. Its input delay counts
from the clock arrival of the register nearest the mean, and the mean
moved by 0.01 ps when the two neighbouring nets were rerouted beside the
clock tree, so sign-off took another register (``u_dispatch.lane_status[6]``
for ``g_bank[7].u_bank.message[38]``) whose arrival is 0.7 ps later. The
workload's power rose by 0.3 uW: the sustained run holds every level at
0, so the taken spares do not switch in it.

The project checks on the patched layout: the scan chains shift; 64
capture patterns compare 695,332 chain bits and 22,144 output bits with no
mismatch and 18,140 unknown, with the 12 taken spares evaluated as logic
in the cones of the choice and collector registers; 11,112 of 11,148 scan
flops capture both values; MBIST passes on the final and the synthesized
netlist; no control output is unknown after reset; the SLVT share holds;
and the floorplan and views checks pass.

Steps and run times
-------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
   * - Base layout from d414a7c and its checksum
     - ``make base``
     - 11 min
   * - Synthesis of the new RTL
     - ``make synth``
     - 0.5 min
   * - Compare points and gates against the base
     - ``make netlist_change``
     - 0.5 min
   * - Patch, incremental global and detailed route, extraction
     - stage 11_patch
     - 25 s
   * - Final database, GDS, views and timing reports
     - ``make views``
     - 3 min
   * - Sign-off
     - ``signoff run`` (in ``make signoff``)
     - 54 min, beside a CI run
   * - Project checks
     - ``make checks``
     - 3 min

Not done
--------

The change file was written by hand from the compare points and the base
netlist. No tool derived the patch, and the only proof that it is right
is equiv and rtl on the patched netlist. CI does not build the base, so it
runs neither the patch nor the frozen check (``README.md``). The spare
flops were not needed and stay unused, so no spare has yet been hung on
the clock tree.
