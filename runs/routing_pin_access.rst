Pin access at the register files
================================

The first detailed routes of the placed design (45,000 cells from
synthesis, 325.35 x 65.07 um) failed at the register file pins. Every
register file has about 200 signal pins of 24 x 24 nm on M4 along one edge,
one every 0.144 um, and the router must reach each of them from the
channel in front of that edge.

Pins between M4 tracks
----------------------

The first run stopped before routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for g_plane\[0\].u_plane_queue.u_sram.u_macro/rdata_out[0]
   (fakeregfile_64x64). 650 pins have none ... 650 pins of blocks lie on no track of their layer

Only the four plane queues were affected. Their pins sit 0.012 um above a
multiple of 0.048 um from the macro origin, and the M4 tracks lie 0.012 um
above multiples of 0.048 um from the die origin, so a macro is on the
track grid only where its origin is a multiple of 0.048 um. The banks at
y = 30.24 um were, and the plane queues at y = 1.08 um were not. The macro
stage now raises each macro to the next multiple of 0.048 um (1.104 um for
the plane queues), or lowers it where that would leave the core.

Pin edge against the M3 and M5 tracks
-------------------------------------

The next run routed, but left 347 violations, all at the pin edge of bank 5:

.. code-block:: text

   Violations left: 154 Metal Spacing on M4, 66 Short on M4, 42 Lef58EolKeepOut on M4,
   25 Short on M6, 18 Lef58EolKeepOut on M5, 10 Cut Spacing on V5, ...
     28 at ( 250.50 44.88 ) - ( 250.71 46.06 ): more nets than tracks
   [WARNING DRT-9910] 347 violations are left after 4 rounds; this layout does not close.

A different router seed, a wider global-routing margin in front of the pins
and the removal of the M7 straps there changed nothing, so the cause lay in
the pins themselves. An M5 track ran through every pin of bank 5, 6 nm
inside its open side, so the router put each pin's via on that one track
and the vias and wires of neighbouring pins collided. Moving bank 5 by
0.024 um routed it clean. The M3 tracks (0.036 um) and the M5 tracks
(0.048 um) repeat together every 0.144 um, the pin pitch, so the place of
the pin edge within that pattern decides the access of every pin of a
macro alike. Placing all pins midway between M5 tracks still left 27
violations at two banks, and two other offsets left 138 and 921.

The macro stage now puts the pin edge 0.126 um into the pattern for macros
that face west (R0) and 0.008 um for those that face east (MY), the offsets
at which every macro had routed clean. Each macro moves by less than
0.144 um, towards the centre line, so that the macros stay in the core and
the plane queues in their span.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Placement of the register files
     - Router violations
   * - first route
     - row grid only
     - stopped, 650 pins without access
   * - M4 grid
     - y on the M4 tracks
     - 347, bank 5
   * - pins midway between M5 tracks
     - x moved to offset 0.5 of an M5 pitch
     - 27, banks 2 and 5
   * - fixed offsets in the 0.144 um pattern
     - 0.126 um (R0) and 0.008 um (MY)
     - 0

The last run routed in 40 s of detailed routing on 8 threads, with 0.44 m
of signal wire. Timing on the extracted wires is recorded in *Sign-off of
the routed design*.

Not checked
-----------

The offsets were found on this floorplan. They hold for any die width,
since every macro is moved into the same place of the pattern, but a
register file with another pin pitch would need its own.
