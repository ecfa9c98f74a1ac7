The 900 MHz grade
=================

Release 1.4 is a new revision of all layers with ``clk`` at 1.111 ns in
the functional mode at SS (0.63 V, 100 C), with the same 40 ps setup and
8 ps hold uncertainty, 5% derates and port budgets as the specification's
800 MHz. The RTL is release 1.3's. The layout is built from it in full
(``LAYOUT=full``), from synthesis on.

Failing path families at placement
----------------------------------

The first full layout of the release 1.3 RTL at 1.111 ns was timed at
placement before anything else changed (``make path_families
FAMILY_STAGE=7_place``: ideal clocks, placement parasitics, 5% derates, 40
ps uncertainty). Synthesis reads the functional constraints and so builds
for 1.111 ns. No setup endpoint fails. The timing repair of the placement
stage found no setup violation, and the worst slack after it is +67.8 ps.
With ``FAMILY_SLACK=120`` the families within 120 ps of failing are these:

.. code-block:: text

   endpoints: 321, families: 12
   worst slack: 67.8 ps, sum of slacks: 33817.0 ps
      worst  ends  start unit / register -> end unit / register
       67.8   158  g_bank[*].u_bank/slot_valid -> g_bank[*].u_bank.u_queue/entries
       69.9     4  u_accept/count -> u_dispatch/lane_grant
       90.5    16  u_accept/read_pointer -> u_dispatch/credits
       91.2     2  g_plane[*].u_plane_queue/in_flight -> g_plane[*].u_plane_queue/output_message
       94.9   133  g_bank[*].u_bank.u_sram/u_macro -> g_bank[*].u_bank.u_sram/u_macro
       98.9     2  g_bank[*].u_bank.u_queue/stored -> g_bank[*].u_bank.u_queue/write_pointer
      104.7     1  u_core_reset/held -> port/credit3_valid
      106.6     1  u_accept/read_pointer -> u_accept/count
      111.7     1  u_accept/read_pointer -> u_accept/ready_register
      112.7     1  u_collector/pick_valid -> u_plane_select/second_plane
      116.5     1  u_regs/arrived_grants_passed -> u_regs.g_counter[*]/count
      120.0     1  u_core_reset/held -> port/credit2_valid

The four families that the plan expected to fail all meet the clock:

.. list-table::
   :header-rows: 1

   * - Family
     - Endpoints
     - Slack at placement
   * - bank issue: crossbar slots and the issue choice to the conflict
       queue entries
     - 158
     - +67.8 ps
   * - bank update: register file read data through forwarding, add,
       saturation, ceiling compare and merge to the write data
     - 133
     - +94.9 ps
   * - ``credit*_ready`` to the plane queue's buffer count
     - 4
     - above +120 ps
   * - 32-bit event counters in ``clc_regs``
     - 1
     - +116.5 ps

On the release layout sign-off's worst setup slack at SS is +97.6 ps, so
every family keeps at least that. The credit ready inputs use 351.7 ps
inside the block at SS by the views' timing model, against the 446 ps
that the plan's revision B leaves them.

The plan's projection took the slacks of layouts synthesized for 1.25 ns
and subtracted the 139 ps that the period loses. Synthesis maps for the
period that the constraints give, so the netlist for 1.111 ns is another
one: 47,923 cells and 10,067.2 um2 against 47,808 cells and 10,049.6 um2
for the same RTL at 1.25 ns (both by the synthesis log's own count). As a
control, release 1.3's synthesized netlist for 1.25 ns was laid out with
the 1.111 ns constraints to placement in a build folder of its own. It
fails no endpoint either (+53.3 ps after placement repair), with the
collector's pick, the accept count into dispatch and the bank families
within 60 to 75 ps.

No RTL change was made. Every cure that the plan lists changes a unit's
structure, and an RTL change after freeze needs a failing report as its
reason, which the placed timing does not give. The locked testbench
therefore runs on the RTL that it was written against, and the Murphi
models, coverage and mutant runs are those of release 1.3's RTL, run again
by the closure run's sign-off.

First full layout and sign-off at 1.111 ns
------------------------------------------

The first layout carried on from that placement with the grid of release
1.3, through the clock tree, global and detailed routing and the ECO stage
(files of commit 7fa6091, build folder of the checkout). The flow's own
timing at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - ``7_place`` (ideal clocks)
     - +67.8 ps
     - -
   * - ``8_cts``
     - +56.7 ps
     - +10.0 ps
   * - ``9_grt``
     - +43.4 ps
     - +10.1 ps
   * - ``10_drt``, 0 router violations
     - +48.0 ps
     - +9.9 ps
   * - ``10_eco``
     - +88.1 ps
     - +10.0 ps

``make signoff`` on it passed every check but the record, which still held
release 1.3's figures: setup +94.3 ps in ``func`` at SS and +268.2 ps in
``shift``, hold +5.8 ps at FF, 83.33 mW, of which the register files take
58.59 mW. ``make checks`` passed, 10 of 10. Its drop was 15.97 mV (2.28%)
on VSS at the workload, which is 19.96 mV at 1.25 times, 1.04 mV under the
21 mV limit and short of the 3.1 mV margin that release 1.3 kept. That is
the plan's estimate of 20.1 mV, so the grid was changed next.

The power grid at 900 MHz
-------------------------

The cause was sought in the drop of every node of sign-off's network on
the first layout, solved again outside the flow, and each fix was judged
by sign-off's power and ir items on a full layout of its own (build
folders of the grid work, from the power grid stage on). Each register
file's M4 supply bars are tied to its supply pin at their midpoints, so
its current enters the grid on the file's centre line. With the grid of
release 1.3 the 0.12 um M5 straps at 1.92 um nearest that line carried
most of it through 2-cut V4 arrays of 5.9 ohm. The straps over the files
were first made 0.504 um at 1.728 um for each rail, with 8 cuts on each
bar, 9 bar cuts under each M6 strap and a VSS strap on each file's centre
line. That
fix alone left VSS 2.2 mV of margin at 1.25 times, so the free M9 beyond
the outer VSS landings was filled with VSS straps, which join all VSS rows
of M8 at the die ends where banks 0 and 7 had loaded only the rows above
the bump row. Figures at 1.25 times the workload's power (about 83.4 mW):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - VSS margin
     - VSS file connection
   * - release 1.3's, first 1.111 ns layout
     - 15.3 mV (2.18%)
     - 20.0 mV (2.85%)
     - 1.0 mV
     - 2.6 mV
   * - wide M5 over the register files
     - 14.1 mV (2.01%)
     - 18.8 mV (2.68%)
     - 2.2 mV
     - 1.8 mV
   * - and VSS M9 beyond the outer landings
     - 14.1 mV (2.01%)
     - 16.6 mV (2.37%)
     - 4.4 mV
     - 1.6 mV
   * - with 0.408 um M5 over the register files
     - 14.2 mV (2.03%)
     - 16.8 mV (2.39%)
     - 4.2 mV
     - 1.7 mV

The 0.504 um straps broke the kit deck's largest M5 width of 0.48 um
(M5.W.2, 43 markers over the register files), which the sign-off DRC item
does not judge. The deck was run outside sign-off on that layout. The
straps are now 0.408 um, the widest M5 of the LEF's width table under the
limit, with 7 cuts on each bar and 7 bar cuts under each M6 strap, which
costs 0.2 mV (commit 76060e0).

The floorplan, the macros and the pins did not change. Only the grid did,
and of it only the M9 beyond the outer VSS landings shows in the layout
picture. The picture below is the first 1.111 ns layout with release
1.3's grid, drawn by ``scripts/layout_picture.py`` from its final DEF as
``make doc/layout.png`` draws the README's picture of the release layout,
which has the VSS straps at both ends.

.. figure:: speed_grade_grid_before.png

   The first 1.111 ns layout, with the M9 of release 1.3's grid.

.. figure:: ../doc/layout.png

   The release 1.4 layout, with VSS M9 straps beyond the outer landings.

The work item put the files' own connection at about 11 mV. Read as a
file pin's drop less that of the cells within 5 um of it, it does appear
so, but those cells stand on the lower M8 rows, which carried little
current, so that figure holds most of the lengthwise drop of the upper
rows. The connection itself took 2.6 mV, within the 3.5 mV share of the
plan. *WESTPORT-CLC power grid* gives the split of the worst points and
the via counts. The wider straps take 8% of the global router's M5
resource, and every layout since routed with no violation.

Closure
-------

The first closure run (commit 960c8f1, ``make signoff
SIGNOFF_FLAGS=--record``) gave SIGNOFF PASS with +87.9 ps of setup at SS
and +10.2 ps of hold at FF, but ``make checks`` failed on the clock
spread: 43.5 ps at SS against the 40 ps of setup uncertainty. The gated
trees of bank 1 and plane queue 1 came 30 ps after the mean arrival once
routed, and bank 2's register file 13 ps before it. The tree builder had
held its own skew to 14.7 ps under its bound of 25 ps and expected routing
to add 17.9 ps.

.. code-block:: text

   clk        10923     208.7     222.0     252.1      43.5      40.0  FAIL
   clk earliest 208.7 ps at g_bank[2].u_bank.u_sram.u_macro/rclk
   clk latest 252.1 ps at g_plane[1].u_plane_queue.u_sram.u_test.fail$_DFFE_PP_/CLK

Bounds of 15 and 20 ps, each from the clock tree stage on in a build
folder of its own, gave the same tree, with 8.6 ps of skew, and a routed
spread of 30.1 ps. The flow takes 20 ps (commit 87959e8). Its closure run
and a release run were stopped halfway, when the deck showed the M5 width
markers of the 0.504 um straps. The closure run of commit 76060e0, with
0.408 um straps (``make signoff SIGNOFF_FLAGS=--record`` in the checkout's
build folder, from the power grid stage on), gives SIGNOFF PASS, and ``make
checks`` passes, 10 of 10, with a clk spread of 39.3 ps at SS:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS westport_clc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   ir_map: doc/ir_VSS.png: worst 13.4 mV, 16.8 mV at 1.25 times, at g_bank[7].u_bank.u_sram.u_macro (329.5, 48.7) um, 4.2 mV under the limit
   clk        10923     206.8     224.1     246.1      39.3      40.0  ok

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (e2f01fc), 1.25 ns
     - Release 1.4 (76060e0), 1.111 ns
   * - Setup, ``func`` at SS / TT / FF
     - +98.4 / +279.2 / +354.5 ps
     - +97.6 / +213.2 / +266.9 ps
   * - Setup, ``shift`` at SS
     - +319.0 ps
     - +334.7 ps
   * - Hold, both modes at FF / SS
     - +10.3 / +26.6 ps
     - +9.2 / +27.1 ps
   * - Power of the sustained workload (register files)
     - 73.973 mW (52.1 mW)
     - 83.533 mW (58.6 mW)
   * - IR drop VDD / VSS at the workload
     - 1.55% / 2.04%
     - 1.63% / 1.92%
   * - IR drop VDD / VSS at 1.25 times (worse rail's margin)
     - 1.94% / 2.55% (3.1 mV)
     - 2.03% / 2.40% (4.2 mV)
   * - Synthesized cells, synthesized cell area
     - 47,796, 10,049.6 um2
     - 47,911, 10,067.2 um2
   * - Placed cells, cell area at sign-off
     - 56,372, 8,534 um2
     - 56,315, 8,573 um2
   * - Starting utilization (project check)
     - 51.91%
     - 51.83%
   * - SLVT share
     - 2.8%
     - 3.7% (2,093 cells)
   * - Wire length
     - 422,313 um
     - 424,243 um
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - Clock spread of ``clk`` at SS / FF (project check)
     - 31.6 / 22.7 ps
     - 39.3 / 28.7 ps
   * - Mutants caught, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20

The synthesized cell counts are the sign-off's (the synthesis log counts
12 more for release 1.4's netlist). Release 1.3's layout was release
1.2's, placed from the 1.2 netlist. One drawn mutant survives in this
run's draw: ``u_mbist.start_pending`` stuck at 0 (``rtl/clc_mbist.sv``
line 84). The flag keeps a rise of the MBIST run bit that comes while the
controller is still busy, and no bench run raises the run bit then. The
testbench is locked for this release, so the better test (a run bit
raised during the table clear after a core reset) is not added, and the
mutant is listed in the README.

The hand-off timing reports of the same layout (``make timing_reports``,
the router's extraction and timer) read +90.7 ps of setup at SS and +9.8 ps of hold at FF, where sign-off
reads +97.6 and +9.2 ps, so they show no violation that sign-off doesn't.
They are closed by margin, not made with sign-off's extraction and timer.
The same layout at the specification's 1.25 ns reads +229.7 ps of setup
at SS and +9.8 ps of hold at FF (``spec_SS``, ``spec_FF``).

.. code-block:: text

   mode   corner   setup ps     tns ps  failing    hold ps     tns ps  failing
   func   SS           90.7        0.0        0       27.3        0.0        0
   func   FF          246.8        0.0        0        9.8        0.0        0
   shift  SS          325.8        0.0        0       27.3        0.0        0
   shift  FF          716.0        0.0        0        9.8        0.0        0
   spec   SS          229.7        0.0        0       27.3        0.0        0
   spec   FF          385.8        0.0        0        9.8        0.0        0

What was not done or checked
----------------------------

- No RTL cure of the plan was built, so none was reviewed, simulated or
  model-checked, and the Murphi models were not run again for this release
  (the RTL they follow did not change).
- The hand-off reports and SPEF are not made with sign-off's extraction
  and timer. Their margin is the closure's, and a closure with less than
  about 25 ps of setup margin would show violations there that sign-off
  does not.
- The 11 mV share of the register files' connection that the work item
  gave was not reproduced: measured node by node it is 2.6 mV on the old
  grid.
- A third VSS fill, between each outer VSS landing and the outer VDD
  landing, was drawn over the first layout and solved outside the flow
  (about 1.1 mV more margin, an estimate). It is not in the grid.
- CI ran at commit 87959e8 in 26 min 30 s, beside two sign-off runs; the
  target is 20 minutes.
