Tapeout review of release 1.7
=============================

Release 1.7 reviews the release 1.5 layout (final DEF SHA-256
``142b1b...cdc2``) before tapeout: the whole die against the flow's DRC
deck, the mutant score of three more draws, a planted fault for each of
the project's own checks, and timing models of scan shift. The limits and
both goals stay as they were, and so do the RTL and the constraints.

The deck found one rule outside the classes that stock layouts break,
M4.W.3, on the grid's vias onto the register files' supply bars, in
windows that sign-off's draws had never drawn. The grid script now trims
those vias' M4 pads, and the block was laid out again. Placement, routing
and every other grid shape are the same as release 1.5's, and the final
DEF (SHA-256 ``bddb7f...bfa95``) differs only in that via.

The whole die against the deck
------------------------------

Sign-off's drc item runs the flow's KLayout deck on a weighted draw of 47
of the die's 231 windows (33 columns of 9.78 um by 7 rows of 9.22 um).
It was run at four more seeds on the release 1.5 layout (``signoff run
signoff/westport_clc.toml --only drc --seed N``, each with its own
``--out``), and ``scripts/drc_windows.py`` placed each drawn window on the
grid. Every draw passed, with no marker outside the rules that stock
layouts break.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - New windows
     - Windows checked so far
     - Stock markers
     - Item time (s)
   * - default (closure run of release 1.6)
     - 47
     - 47
     - 47
     - 78,628
     - 2,743 (whole sign-off)
   * - seed 2
     - 47
     - 35
     - 82
     - 76,378
     - 666
   * - seed 3
     - 47
     - 23
     - 105
     - 74,859
     - 788
   * - seed 4
     - 47
     - 19
     - 124
     - 77,111
     - 892
   * - seed 5
     - 47
     - 12
     - 136
     - 76,891
     - 969

Each draw added fewer new windows, and the 95 left lie mostly at the die
ends and along the register files, where there are fewer wires. The
flow's deck was therefore run on them outside sign-off, with
``scripts/drc_deck.py``. It cuts each window as sign-off's windows are
cut, every shape that touches the window grown by 0.6 um, kept whole and
flat, runs the deck on it flat in one thread (the deck's own setting is
hierarchical, which reports a marker in a cell once for all its
placements), and keeps the markers that reach into the window. A window of
the seed 2 draw cut again this way gave the same 2,605 markers as
sign-off's own cut of it.

On the release 1.5 layout the 95 windows gave 154,021 markers, and two
rules among them are not in the stock classes:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Where
     - Verdict
   * - M4.W.3 (an M4 height may not be an even multiple of 24 nm)
     - 5,312
     - the vertical edges of the M4 pads of the V4 arrays that land the
       0.408 um M5 straps on the register files' 0.096 um M4 bars
     - a miss, on shapes that the grid script draws
   * - ACTIVE.LUP.1 (a device at most 30 um from a substrate contact)
     - 54
     - boxes the size of a whole window, in windows with no tap cell
     - window-cut artifacts, see below

The grid generator made each bar via with an M4 pad as tall as the bar,
0.096 um, which is four minimum widths. ``flow/pdn.tcl`` now replaces that
via, after the grid is built, with a copy whose pad is 0.072 um high and
lies inside the bar, with the same seven cuts (commit a9339d3). The block
was then laid out again from the grid stage. Its placement and routing are
the same as release 1.5's, and the seven windows that held the most
M4.W.3 markers showed none.

The final layout was then checked window by window: all 231 windows of
the die with ``scripts/drc_deck.py`` (39 minutes on five threads), and the
default draw again in the closure run's sign-off, which passed. The
windows gave 368,623 markers in the 19 stock rules and in ACTIVE.LUP.1,
and none in M4.W.3 or any other rule.

The ACTIVE.LUP.1 markers (168 on the final layout) come from the cut. The
rule grows every device's active area by 30 um and flags what reaches no
substrate or well contact, and a window sees only 0.6 um beyond its edge,
so a window whose rows hold no tap cell flags its devices, often as a box
the size of the window. Tap cells stand every 25 um in each row, and
``scripts/tap_distance.py`` finds every placed cell of the final DEF
within 12.5 um of a tap cell's origin (it fails at a 10 um limit), less
than half the rule's 30 um even with a cell's width added. The deck's two
latch-up lines were also run on the whole die in 60 um tiles with 31 um
borders (``scripts/drc_deck.py --whole-die ACTIVE.LUP.1``), but that run
had not ended after 57 minutes on four threads and was stopped so as not
to slow the release run. A second run on the final layout, on twelve
threads after the release run, had not ended after 80 minutes either and
was stopped. No verdict of the deck on the whole die exists for this
rule, and the tap distance stands in for it.

Markers by what they lie on
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/drc_markers.py`` classes each marker by the shapes of the final
DEF that it touches, in the order grid, signal routing, pins, register
file abstracts, kit cells and fill, and counts it once under the first.
The layout has no metal fill. Its fill is filler and tap cells, and the
DRCFILL shapes of its special nets belong to the grid's via stacks.

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - Grid
     - Signal routing
     - Cell
   * - V7.M8.AUX.2
     - 197,136
     - 197,136
     - -
     - -
   * - V4.M5.AUX.2
     - 81,476
     - 81,476
     - -
     - -
   * - V5.M6.AUX.2
     - 29,596
     - 13,264
     - 16,332
     - -
   * - V2.M3.AUX.2
     - 27,312
     - 27,312
     - -
     - -
   * - M1.S.2
     - 11,387
     - -
     - -
     - 11,387
   * - LIG.S.4-5
     - 11,307
     - -
     - -
     - 11,307
   * - LIG.LISD.S.7
     - 3,720
     - -
     - -
     - 3,720
   * - M4.S.5
     - 3,148
     - 68
     - 3,080
     - -
   * - V0.S.1
     - 1,148
     - -
     - -
     - 1,148
   * - M5.S.5
     - 750
     - -
     - 750
     - -
   * - M8.S.8
     - 344
     - 344
     - -
     - -
   * - M8.S.6
     - 330
     - 330
     - -
     - -
   * - V1.S.4
     - 208
     - -
     - -
     - 208
   * - M9.S.8
     - 197
     - 197
     - -
     - -
   * - M9.S.6
     - 195
     - 195
     - -
     - -
   * - ACTIVE.LUP.1
     - 168
     - -
     - -
     - 168
   * - M4.S.3
     - 120
     - 76
     - 44
     - -
   * - M4.S.4
     - 60
     - 46
     - 14
     - -
   * - GATE.S.1
     - 11
     - -
     - -
     - 11
   * - LIG.SDT.S.8
     - 10
     - -
     - -
     - 10
   * - total
     - 368,623
     - 320,444
     - 20,220
     - 27,959

The table is ``scripts/drc_markers.py`` on the markers of the 231
windows of the final layout. The ACTIVE.LUP.1 markers touch cells and
filler cells, as a window-sized box must.

No marker lies on a register file abstract of its own or on a block pin,
apart from one M5 spacing marker that touches a pin and a signal wire.
The 11 GATE.S.1 markers lie where a scan flop abuts a filler cell.

What a fix of the project's own shapes would take
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid and the routing are the project's, so their markers were looked
at for a fix. Apart from the M4.W.3 pads above, whose fix keeps every cut
and costs nothing, none is made in this release, because none of these
costs nothing. The IR and track figures are estimates, and no fix of these
was drawn or run.

.. list-table::
   :header-rows: 1

   * - Rule
     - Shapes
     - What a fix would take
     - Cost
   * - V7.M8.AUX.2, V5.M6.AUX.2
     - grid via arrays, and every signal VIA56
     - The deck passes a cut only where its edge lies on a vertical edge of
       M8 or M6, which are horizontal layers, so the kit's own vias fail
       too. A fix would end the metal at every cut.
     - The lengthwise VSS path would fall from M8 to M6, about nine times
       the resistance and far past the 21 mV limit. No fix.
   * - V4.M5.AUX.2, V2.M3.AUX.2
     - grid via stacks (V4 also on the register files' M4 bars)
     - Cuts flush with the strap's edges, or bar cuts as wide as the
       strap. Every V2 marker is the middle cut of a three-cut array.
     - In the core none in drop, with larger M4 pads. Over the register
       files two cuts per bar (5.9 against 1.7 ohm) give back part of the
       1.2 mV per rail gained in release 1.4, or a new bar via for the
       0.408 um straps. Dropping the middle V2 cut raises each stack's V2
       resistance by half.
   * - M8.S.6, M8.S.8, M9.S.6, M9.S.8
     - grid straps 0.08 um apart
     - The deck wants 1 um between long straps, where the technology
       LEF's spacing table allows 0.08 um.
     - M8 at 2 um straps on a 3 um pitch: about 2.5 mV of the 6.6 mV VSS
       margin. No signal track.
   * - M4.S.3, M4.S.4, M4.S.5, M5.S.5
     - signal wires beside each other or beside a stack's M4 pad
     - The technology LEF carries no minimum run length, so the router
       can't see the rule. A blockage along the pads, or a rule in a
       variant technology LEF.
     - About 2% of M4's tracks for blockages. A rule's cost is unknown
       until routed.

Mutants at other draws
----------------------

Sign-off's mutants item was run at seeds 2, 3 and 4 (``--only mutants
--seed N``, its own ``--out`` each) with both benches, as sign-off takes
them. They left 14 survivors. Checks added at the end of four listed runs
of the main bench catch seven, each seen to fail on its mutant, and the
other seven change nothing at the ports and are argued below. The draw and
the design were not changed.

.. list-table:: Caught of drawn, both benches (the main bench alone in brackets)
   :header-rows: 1

   * - Draw
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - seed 2
     - 27 of 30 (90.0%)
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
     - 20 of 20 (100%)
   * - seed 3
     - 26 of 30 (86.7%)
     - 28 of 30 (93.3%)
     - 18 of 20 (90.0%)
     - 19 of 20 (95.0%)
   * - seed 4
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
     - 17 of 20 (85.0%)
     - 19 of 20 (95.0%)
   * - default
     - 30 of 30 (96.7%)
     - 30 of 30 (96.7%)
     - 19 of 20 (95.0%)
     - 19 of 20 (95.0%)

At seed 2 sign-off also proved two mutants equivalent, which count as
neither. The second bench caught no mutant of seeds 2 to 4 that the main
bench missed. At a release only the main bench counts, and the default
draw there is 29 of 30 and 19 of 20, as in release 1.6.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change and its effect
     - Test or argument
     - Failing line on the mutant
   * - seed 2, mutant 0
     - reset of ``u_mbist.tail_count`` stuck at 0, so each later MBIST
       run has four finishing cycles instead of three
     - mbist run: two runs on an idle block, each holding ready low for
       exactly 2,757 cycles
     - ``67677.3 ns ERROR mbist: ready low for 2758 cycles in run 1, expected 2757``
   * - seed 3, mutant 1
     - ``u_tap.state[3]`` stuck at 1 in the Exit2-DR compare, so Exit2-DR
       leaves for the wrong state
     - mbist run: an IDCODE read paused in Pause-DR, and the run bit set
       through Exit2-DR
     - ``58977.3 ns ERROR mbist: IDCODE read with a stop in Pause-DR reads 00003001``
   * - seed 3, mutant 22
     - ``state[1]`` stuck at 1 in the idle compare of
       ``u_mbist.settle_count``, so later runs skip the 64 settling cycles
     - mbist run, as for mutant 0 of seed 2
     - ``67137.3 ns ERROR mbist: ready low for 2696 cycles in run 1, expected 2757``
   * - seed 4, mutant 6
     - ``test_mode`` inverted in ``u_test_reset``, so ``trst_n`` reaches
       MBIST two edges early
     - mbist run: a draining run stopped by ``trst_n`` must raise ready
       at the fourth ``clk`` edge
     - ``75058.7 ns ERROR mbist: ready rose at clk edge 2 after trst_n fell in the drain, expected 4``
   * - seed 3, mutant 104
     - a status row at the head of bank 7's queue waits for a return
       buffer place as a grant does
     - hotspot run: each bank's four places filled, then 48 status
       messages that must pass within 400 cycles
     - ``28219.2 ns ERROR hotspot: bank 7 took 13 of 48 status messages in 400 cycles with its message buffer full``
   * - seed 4, mutant 94
     - the register block's ``pending`` resets to 1, so a read that
       reaches the core in the first cycle after release takes a stale
       answer
     - core_reset run: a held read of ``CONGESTION_WEIGHT`` with the
       release swept over 36 half-cycle offsets
     - ``45844.4 ns ERROR core reset: read of register 003 tag 48 at release offset 33 half cycles read 00000000, expected 00000004``
   * - seed 4, mutant 103
     - bit 15 of counter 10's sum stuck at 0, so ``CREDITS_SENT3`` wraps
       at 32,768 (no run had sent more than 2,387 on a plane)
     - planes run: over 32,800 messages on every plane, then every
       counter read
     - ``89173.1 ns ERROR planes counter carry: read of register 02b tag 81 read 45 (0000002d), expected 32813 (0000802d)``
   * - seed 2, mutant 9; seed 3, mutant 26
     - counter 2's and counter 1's gate held open
     - equivalent: an open gate with no event loads the count plus 0,
       which the closed gate holds
     - none
   * - seed 2, mutant 23
     - bit 3 of bank 5's write pointer inverted in entry 8's wrap distance
     - equivalent: the branch is taken only for a pointer above 8, where
       the distance is at least 4 with or without the change, against at
       most 4 valid slots. All 80 cases of pointer and slots agree.
     - none
   * - seed 3, mutant 11
     - ``u_dispatch.clear_row[6]`` inverted
     - equivalent: the clear visits the rows in another order (64, 1, 66,
       3, ...) but each once, and ends on row 127 after 128 cycles, while
       the ports are closed
     - none
   * - seed 3, mutant 99
     - the ready term dropped from the accept stage's idle flag
     - equivalent: ``drained`` is read only after 63 cycles of drain,
       when ready has been low for at least 62
     - none
   * - seed 4, mutant 17
     - the skid buffer and dispatch dropped from ``drained``
     - equivalent: a row can wait past the 64 settling cycles only while
       its bank lacks credits, and then the bank holds at least five
       requests and is not idle
     - none
   * - seed 4, mutant 100
     - ``port_read`` set in the finishing cycles, so the last March
       address is read twice more
     - equivalent: nothing is written between, and each read compares
       the word just returned with the same expected word
     - none

The new checks add phases at the end of the mbist, planes, hotspot and
core_reset runs, whose output before them is unchanged line for line. The
sustained run keeps its stimulus bit for bit (window 1,191.0 to
5,637.8 ns, 4.000 updates per cycle). The interface document now states
what the checks rely on: the bank of a VOQ, the four places of a bank's
buffer and that status passes a full buffer, the 2,757 cycles of an MBIST
run on an idle block, and the path of ``trst_n`` to MBIST. Both run lists
pass in both simulators (14 of 14 each), and coverage by the main bench
is 99.7% of lines and 97.3% of branches (99.5% and 95.3% before).

For each equivalent mutant every output port (the readys, the credit
valids and data, the ring output, ``tdo`` and ``scan_out``) was sampled at
every edge of ``clk``, ``ring_clk`` and ``tck`` over the runs of both
lists, on sign-off's mutated design of its seed and on the clean design,
from all-ones and random start states, and for mutants 11, 17 and 100 also
from zeros and on a copy of the RTL in the four-state simulator. No trace
differed. The same tracer found the difference of mutant 6 of seed 4. The
tracer is a scratch module bound to the bench's top and is not in the
repository, so these traces can't be repeated from the committed files.

Planted faults of the project checks
------------------------------------

Each of the ten checks of ``make checks`` has a ``[[fault]]`` in
``signoff/westport_clc.toml``, so sign-off's ``faults`` item repeats at
every run what the run records had shown once. The item copies the
project with its build, runs the check's make target on the clean copy,
where it must pass, and again with the fault, where it must fail and print
the line given as ``says``. A fault damages one built file through a
script under ``tests/faults/``, or patches one source. Each make command
gives ``-o`` for the database, view or register record that the check
reads, so no layout stage, view or synthesis is made again in the copy,
and ``THREADS=1``, because four faults run side by side.

.. list-table::
   :header-rows: 1

   * - Check
     - Planted fault
     - Failing line
   * - ``check_constant_registers``
     - ``u_dispatch/lane_grant[0]`` marked removed, constant 0, in the
       register record
     - ``constant registers:    1 bits of u_dispatch/lane_grant removed, constant 0``
   * - ``check_scan``
     - chain 7 listed as non-inverting
     - ``scan_shift: FAIL, chains 7 differ``
   * - ``check_scan_capture``
     - positions 100 and 101 of chain 3 swapped in the chain list
     - ``scan_capture: FAIL, 3 chain links differ from the netlist``
   * - ``check_mbist_netlist``
     - bit 17 of row 5 stuck at 1 in bank 3's register file model
     - ``mbist pass: MBIST_STATUS 0081, expected 0001``
   * - ``check_mbist_synth``
     - the same bit stuck in plane queue 1's model
     - ``mbist pass: MBIST_STATUS 2001, expected 0001``
   * - ``check_xprop``
     - the skid buffer's pointers and count without their reset
     - ``xprop: grant0_ready is x at 245.370 ns``, ``xprop: rtl FAIL``
   * - ``check_slvt``
     - every RVT cell of the final netlist on its SLVT twin
     - ``cells: FAIL, SLVT is 92.9% of cells, above 35%``
   * - ``check_clocks``
     - spread limit cut from 40 to 20 ps
     - ``clocks slow: FAIL (clk FAIL)`` at 27.8 ps
   * - ``check_utilization``
     - every INVx1 before placement on INVx2
     - ``check_floorplan: starting utilization: FAIL (52.71% against 52.0%)``
   * - ``check_views``
     - ``grant0_valid`` moved to the south edge in the LEF
     - ``check_views: FAIL pin grant0_valid touches the south edge``

In the closure run (commit a9339d3) the item caught all ten in 106 s
beside the other items on four threads, and it ran each command on a
clean copy first, where all passed. The copies lack the built files over
1 MB that the run does not read, since the build is over 3 GB, so each
fault's ``needs`` names the large files that its check reads. A fault
build that damaged the real build, or a command that started a layout
stage, would show in the item's logs, and none does.

Timing models of scan shift
---------------------------

``make views`` now writes ``westport_clc_shift_ss.lib`` and
``westport_clc_shift_ff.lib`` beside the functional models, each in a
session with one corner loaded, from the shift constraints without their
driving cells. They hold ``test_mode`` at 1, give ``scan_en`` setup and
hold arcs to ``clk`` and ``ring_clk``, and time ``scan_in`` and
``scan_out`` to ``clk`` (chains 0 to 14) and ``ring_clk`` (chain 15).
``make check_views`` holds them to the scan shift budgets (40% of each
clock's period), where every port group keeps at least 1,484.8 ps at SS
and 12.8 ps of hold at FF.

``make model_compare`` (new) times every port of the routed block and of
each model with the same constraints at both corners and in both modes.
On the views of this layout all 4,656 checks agree within 0.6 ps when the
chip applies the 5% derates. The models leave those derates out of their
clock-to-output and clock tree arcs, and without them the outputs read
16.9 to 33.9 ps too good at SS. ``make check_views`` had read the models
without the derates, so its output margins were about 5% too large. It
now applies them, and its credit output margin at SS is 86.1 ps where it
read 113.1 ps.

The model writer leaves out every exception that names an endpoint, and
every exception of the block does. The crossing bounds between registers
reach no port and lose nothing. The 1,111 ps bounds from ``rst_n``,
``ring_rst_n``, ``trst_n`` and ``ring_node_id`` become ordinary setup arcs
against the clock period, which is optimistic (``rst_n`` in scan shift:
169.2 ps of slack under the bound in the block, 9,223.2 ps in the model).
Their hold cuts become hold arcs of up to 232.4 ps, and the shift models
carry arcs from ``rst_n`` to the eight ready and valid outputs that the
shift constraints cut, both of which are pessimistic. The integration
notes give the chip the block's share of each bound to keep in its own
constraints.

What is still unchecked
-----------------------

- The whole die ran through the flow's deck outside sign-off, window by
  window. Sign-off itself judged 136 of the 231 windows of the release 1.5
  layout and the 47 of its default draw on the final one.
- No run of the deck gave a verdict on the latch-up rule for the whole
  die. The tap distance stands in, and it measures from cell origins.
- No fix of the stock classes was drawn, so their IR and track costs are
  estimates.
- Seven survivors of the three draws, and mutant 100 of the default draw,
  rest on written arguments and on traces of the listed runs. None is
  proved, and the tracer is not in the repository.
- The new MBIST checks hold the port to exactly 2,757 cycles, so a change
  of the MBIST timing must change the interface and the check together.
- The constant register fault is planted in the register record of the
  layout synthesis, because the free synthesis runs only in ``make
  checks``, after sign-off. The four-state fault is in the RTL half of
  ``check_xprop`` only, and the clock fault narrows the limit rather than
  delaying a sink.
- No chip-level timing run has read the models.
