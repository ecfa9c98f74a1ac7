First synthesis and the conflict queue depth
============================================

The complete RTL of commit 5de718e was synthesized at the slow corner with
``make synth cells CONFLICT_DEPTH=N`` for depths 8 to 11. The plan leaves
CONFLICT_DEPTH between 8 and 16, set to the depth that brings the design
nearest 48,000 cells. Only 8 to 16 carry four updates per cycle.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - CONFLICT_DEPTH
     - Cells
     - Registers
     - Cell area (um2)
     - Distance from 48,000
   * - 8
     - 45,210
     - 10,516
     - 6,489
     - -2,790
   * - 9
     - 47,157
     - 10,884
     - 6,801
     - -843
   * - 10
     - 48,557
     - 11,236
     - 7,054
     - +557
   * - 11
     - 51,007
     - 11,588
     - 7,366
     - +3,007

CONFLICT_DEPTH is set to 10. Each step of depth adds about 1,930 cells over
the eight banks, against the 1,100 of the plan, because every queue entry
is 44 bits wide and takes four write ports. The count holds no scan, clock
tree or repair cells yet.

By unit, against the plan's cell estimate:

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells at depth 8
     - Cells at depth 10
     - Plan
   * - ``clc_bank``
     - 8
     - 26,850
     - 30,282
     - 26,400
   * - ``clc_collector``
     - 1
     - 6,534
     - 6,550
     - 4,500
   * - ``clc_accept``, ``clc_dispatch``
     - 1
     - 2,113
     - 2,118
     - 3,000
   * - ``clc_plane_select``, ``clc_plane_queue``
     - 1, 4
     - 5,671
     - 5,667
     - 4,400
   * - ``clc_regs``, ``clc_ring_bridge``, ``clc_ring_node``
     - 1
     - 3,520
     - 3,409
     - 5,500
   * - ``clc_tap``, ``clc_mbist``
     - 1
     - 460
     - 470
     - 3,000
   * - top level (reset synchronizers, clock forcing)
     - 1
     - 62
     - 61
     -
   * - total
     -
     - 45,210
     - 48,557
     - 46,800

SLVT cells are 2.5% of the total at depth 10, well under the limit of 35%.
LVT cells are 4.1% and the rest are RVT.

Timing
------

Synthesis estimates that the clock of 1,250 ps is met with 2 ps to spare
after layout (wires, clock tree and port buffers by its own model). Timed
with ideal clocks and unbuffered fan-out, these families of paths miss at
depth 10:

.. list-table::
   :header-rows: 1

   * - Unit
     - From
     - To
     - Cells on the path
     - Slack (ps)
   * - ``clc_bank``
     - ``slot_request``
     - ``u_queue.entries``
     - 22
     - -85
   * - ``clc_plane_queue``
     - ``credit2_ready`` (input)
     - ``stage_message``, 128 enables
     - 6
     - -84
   * - ``clc_collector``
     - ``start``
     - ``count``
     - 23
     - -73
   * - ``clc_regs`` to ``clc_plane_select``
     - ``congestion_weight``
     - ``second_plane``
     - 23
     - -68
   * - ``clc_regs``
     - ``arrived_*`` events
     - ``g_counter.count``
     - 29 to 33
     - -68 to -32
   * - ``clc_bank``
     - ``update_forward``
     - register file ``wdata_in``
     - 27
     - -37
   * - ``clc_bank``
     - register file read
     - register file ``wdata_in``
     - 24
     - -25 at depth 8

At depth 8 the worst path is the event counter of ``clc_regs`` (35 cells,
-89 ps). The conflict queue write is the only family that grows with the
depth: it meets at depth 8 and misses by 85 ps at depth 10, because the
four write ports select among ten entries.

Check after the first fixes
---------------------------

The RTL of commit c2ad734 narrows the load of the credit ready pins and
rewrites the table word and the collector picks. At depth 10 it gives
48,138 cells, so the choice of depth stands. WNS is -79 ps and TNS
-1,964 ps. The worst families are now the credit ready pins into
``buffer_count`` of ``clc_plane_queue`` (7 cells, -79 ps, with the pin still
driving 132 loads before buffering), ``clc_collector`` from ``start`` to
``count`` (25 cells, -62 ps) and the ``clc_regs`` event counters (35 cells,
-42 ps).

Equivalence
-----------

The netlist at depth 8 was proved equal to the RTL in 20 seconds. At depth
10 the same job ended with no answer, first after ten minutes and again
from a reset of all three reset pins. The reference holds an x where
``clc_conflict_queue`` reads ``entries`` with a four-bit pointer that can
pass the tenth entry (line 59). The job required the netlist to agree with
every value of that x, which no netlist can. With ``golden_x`` set to
``dont_care`` the netlist at depth 10 was proved equal in 20 seconds. The
equivalence rule now sets it whenever the reference names an x.

After this run
--------------

- The RTL default of CONFLICT_DEPTH became 10 (commit 8a07a3d), and the
  sustained run rose from 3.979 to 3.999 updates per cycle.
- The conflict queue now selects its head by comparison, and the register
  block its counters, so neither indexed read can pass the last entry. The
  reference still names one x constant, in ``clc_tap``, whose source was
  not found, so the equivalence check keeps ``golden_x: dont_care``.
- With those changes and the lane-by-lane table write, the RTL of the
  first full layout synthesizes to 49,495 cells at depth 10 (8 banks of
  3,929). Depth 9 would now come nearer 48,000, but the depth was set once
  at the first synthesis, as the plan requires, and the cell count is an
  estimate.
- The paths above did not need RTL changes: the placed design met the
  clock with +61.7 ps and the routed one with +68.7 ps at SS (see the
  placement timing and full sign-off records).
