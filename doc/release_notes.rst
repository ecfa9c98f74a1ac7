WESTPORT-CLC release notes
==========================

A release of WESTPORT-CLC is one commit of the repository. Its release run
builds that commit from a clean clone into an empty build folder with
``make signoff SIGNOFF_FLAGS=--release`` and must give SIGNOFF PASS at
``westport_clc`` at the release bars, and the project's own checks
(``make checks``) must pass on the run's own build. The report lines of
every release run are kept in the run record
`Releases <../runs/release.rst>`__. The current release, its targets and
what is still open are given in the `README <../README.md>`__.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Closure run
     - Layout
     - ``clk`` in ``func``
   * - 1.9
     - 122e886
     - 037f0e8
     - new in all layers, a message for each eligible plane, final DEF
       ``3c33c7...5918``
     - 1.111 ns
   * - 1.8
     - 17c9c66
     - f64aee5
     - new in all layers, six return places, final DEF ``660068...bcdf``
     - 1.111 ns
   * - 1.7
     - 8de38de
     - a9339d3
     - that of release 1.5 with the register file bar vias' M4 pads
       trimmed, final DEF ``bddb7f...bfa95``
     - 1.111 ns
   * - 1.6
     - c0c5972
     - d2450b8
     - that of release 1.5
     - 1.111 ns
   * - 1.5
     - edf5408
     - 536d2fd
     - new in all layers, final DEF ``142b1b...cdc2``
     - 1.111 ns
   * - 1.4
     - 76060e0
     - 76060e0 (first at 960c8f1)
     - new in all layers, final DEF ``8a8686...2803``
     - 1.111 ns
   * - 1.3
     - 41068cf
     - e2f01fc
     - that of release 1.2, patched in the metal and via layers
     - 1.25 ns
   * - 1.2
     - d414a7c
     - f94ee1b
     - new, with spare cells
     - 1.25 ns
   * - 1.1
     - 6ff719d
     - that of release 1.0
     - that of release 1.0
     - 1.25 ns
   * - 1.0
     - 18b4b80
     - 18b4b80
     - the first
     - 1.25 ns

Release 1.9
-----------

Release 1.9 is commit 122e886, built from a clean clone into an empty
build folder by ``make signoff SIGNOFF_FLAGS=--release``. That run gives
**SIGNOFF PASS** at ``westport_clc`` with both goals met, 31 passed with
the ``faults`` item catching 10 of 10, and record 19 of 19, and ``make
checks`` passes, 10 of 10, on its own build. Its final DEF equals the
closure run's. The figures come from the closure run at commit 037f0e8
(``make signoff SIGNOFF_FLAGS=--record``, SIGNOFF PASS, ``make checks``
10 of 10). CI passed in a clean clone of commit 122e886, 7 of 7, in
10 minutes. Release 1.9 is declared in a later commit, and the commits
between add only records and documents.

Release 1.9 mends the grant latency after cycles in which fewer planes
were eligible than credit messages waited, and lays the block out again
(run record `Messages left waiting after closed planes
<../runs/backlog_drain.rst>`__):

- The collector took two messages per cycle, the full rate of the two
  grant lanes, so messages left waiting after planes closed never drained
  at full rate, and later grants took up to 32 edges. It now takes one
  message for each eligible plane, up to four a cycle, and the selector
  gives them the eligible planes in order of cost.
- Where the planes or one bank take no more than the grants bring, the
  input ports now close while a plane is eligible and a message starts its
  third cycle at the collector or a bank holds a grant for want of a
  return place, and they reopen once every bank queue has emptied. Every
  judged grant of the latency run now takes 8 edges, and the latency
  figure takes the worst judged grant of every case. The interface states
  the rule with the requirements' conditions and the one exception, grants
  accepted before ready falls.
- The latency run gained cases after closed, full and single closed planes,
  for one bank and for each bank, each seen to fail on the release 1.8 RTL
  but for the single closed cycles at one grant a row. The hotspot run
  compares the banks' fills. The review of the change added cases E1 to E4
  to *WESTPORT-CLC design review*.
- The outline is derived again from the new netlist at 52% and 5:1 (236
  rows, 329.40 x 65.88 um). Setup at SS reads +54.1 ps and hold at FF
  +9.4 ps, power is 73.5 mW, and the drop at 1.25 times that power 1.80%
  on VDD and 2.24% on VSS (estimates).

Building release 1.9
~~~~~~~~~~~~~~~~~~~~

The patch base of release 1.9 is the closure run's layout::

   make LAYOUT=patch BASE_COMMIT=037f0e8 \
     BASE_DEF_SHA256=3c33c70289f0ca110641aae917531ccd6a47bf5959455234fc720fe4587a5918 \
     ECO_CHANGE=<change file> signoff

Release 1.8
-----------

Release 1.8 is commit 17c9c66, built from a clean clone into an empty
build folder by ``make signoff SIGNOFF_FLAGS=--release``. That run gives
**SIGNOFF PASS** at ``westport_clc`` with both goals met, 31 passed with
the ``faults`` item catching 10 of 10, and record 19 of 19, and ``make
checks`` passes, 10 of 10, on its own build. Its final DEF equals the
closure run's. The figures come from the closure run at commit f64aee5
(``make signoff SIGNOFF_FLAGS=--record``, ``make checks`` 10 of 10),
which failed only a planted fault of the project's utilization check that
the new outline had weakened; the fault now upsizes further. CI passed in
a clean clone of commit 17c9c66, 7 of 7, in 10 minutes. Release 1.8 is
declared in a later commit, and the commits between add only records and
documents.

Release 1.8 mends two faults of the release 1.7 RTL and lays the block out
again (run record `Return places, ring reset answer and the peak workload
<../runs/return_places.rst>`__):

- A return place was held six cycles, so a bank's four places carried four
  messages in six cycles: one grant per cycle to one bank lowered ready
  one cycle in three, and some messages came up to 17 edges after their
  grant at full rate without bank conflicts. Each bank now has six places
  and six entries in its buffer at the collector. The interface and the
  plan state the return buffer and each credit loop's places against the
  cycles for which a place is held, and the latency rule at the ports.
- A ring reset reached the register bridge's core half before its ring
  half, and the core half's answer turned to ERROR while the ring half
  could still take it, so a write that took effect was answered ERROR.
  The core half now keeps its answer through the ring reset, and the
  crossing waiver says so.
- The sustained run, whose activity sets sign-off power and IR drop, is
  now the peak workload: every grant passes, and every plane queue writes
  and reads its register file throughout the window, which a new check
  holds. Power is 73.4 mW, and the drop at 1.25 times that power 1.80%
  on VDD and 2.23% on VSS (estimates).
- The outline is derived again from the new netlist at 52% and 5:1 (235
  rows, 328.05 x 65.61 um), and the tree builder may not run a clock wire
  over 60 um, which brought the ``clk`` spread from 40.8 to 23.7 ps.
- The latency, ring_reset and sustained runs gained cases, each seen to
  fail on the release 1.7 RTL or stimulus. The review of the change added
  cases D1 to D8 to *WESTPORT-CLC design review*.

Building release 1.8
~~~~~~~~~~~~~~~~~~~~

The patch base of release 1.8 is the closure run's layout::

   make LAYOUT=patch BASE_COMMIT=f64aee5 \
     BASE_DEF_SHA256=660068f87b117b0f5c7f4ee8a16d55428b21d783b3a9ba4b371bab99f908bcdf \
     ECO_CHANGE=<change file> signoff

Release 1.7
-----------

Release 1.7 is commit 8de38de, built from a clean clone into an empty
build folder by ``make signoff SIGNOFF_FLAGS=--release``. That run gives
**SIGNOFF PASS** at ``westport_clc`` with both goals met, 31 passed with
the ``faults`` item catching 10 of 10, and record 19 of 19, and ``make
checks`` passes, 10 of 10, on its own build. Its final DEF equals the
closure run's. The figures come from the closure run at commit a9339d3
(``make signoff SIGNOFF_FLAGS=--record``, SIGNOFF PASS, ``make checks`` 10
of 10), which found every recorded figure as in release 1.5. CI passed in
a clean clone of commit 8de38de, 7 of 7, in 18 minutes. Release 1.7 is
declared in a later commit, and the commits between add only records and
documents.

Release 1.7 is a tapeout review of the release 1.5 layout. It changes no
RTL or constraint, and one detail of the grid (run record `Tapeout review
of release 1.7 <../runs/tapeout_review.rst>`__):

- The whole die was checked against the flow's KLayout deck: 136 of the
  231 windows by sign-off's drc item at five draws, the other 95 by the
  deck outside sign-off (``scripts/drc_deck.py``). The deck found 5,312
  markers of M4.W.3, a rule outside the classes that stock layouts break,
  on the M4 pads of the grid's vias onto the register files' supply bars.
  ``flow/pdn.tcl`` now trims those pads to 0.072 um inside the bar, and
  the block was laid out again from the grid stage with the same
  placement and routing. On the new layout every window of the die was
  checked again, and the markers left are tabled by rule and by what
  they lie on (``scripts/drc_markers.py``).
- Sign-off's mutants item was run at seeds 2, 3 and 4. Checks at the end
  of the mbist, planes, hotspot and core_reset runs catch seven of the 14
  survivors, and the other seven are argued equivalent. The interface
  states what the checks rely on.
- Each of the ten project checks has a planted fault in
  ``signoff/westport_clc.toml`` (``tests/faults/``), so sign-off's
  ``faults`` item runs them at every release instead of reading N/A.
- ``make views`` writes timing models of scan shift at SS and FF.
  ``make check_views`` holds them to the scan shift budgets and now
  applies the derates that the models leave to the chip, and ``make
  model_compare`` times every port of the block against each model.

Building release 1.7
~~~~~~~~~~~~~~~~~~~~

The patch base of release 1.7 is the closure run's layout::

   make LAYOUT=patch BASE_COMMIT=a9339d3 \
     BASE_DEF_SHA256=bddb7fe3e6450412d4d049630505bdbd30da4166895346d0604199a7204bfa95 \
     ECO_CHANGE=<change file> signoff

Release 1.6
-----------

Release 1.6 is commit c0c5972, built from a clean clone into an empty
build folder by ``make signoff SIGNOFF_FLAGS=--release``. That run gives
**SIGNOFF PASS** at ``westport_clc`` with both goals met and record 19 of
19, and ``make checks`` passes, 10 of 10, on its own build. It rebuilt
release 1.5's synthesized netlist and final DEF (SHA-256
``142b1b4c51c29b07dafa943c775105f54b0da47abdb50ae2d946494b3b12cdc2``)
bit for bit. Release 1.6 builds from commit c0c5972 with ``make signoff``,
and the patch base of release 1.5 serves it unchanged. The figures come
from the closure run at commit d2450b8 (``make signoff
SIGNOFF_FLAGS=--record``, SIGNOFF PASS, ``make checks`` 10 of 10), which
found every recorded figure as in release 1.5. CI passed in a clean clone
of commit c0c5972, 7 of 7, in 17 minutes. Release 1.6 is declared at
commit c8a3031, and the commits between the two add only records and
documents.

Release 1.6 keeps the RTL, constraints, flow and layout of release 1.5 and
closes the verification gaps that release 1.5 left open (see `Gaps left
open by release 1.5`_, and the run record `Verification gaps closed
<../runs/bench_closure.rst>`__):

- Each random draw of the bench has its own statement, in the two-state
  simulator's old order, so one seed gives one stimulus in both
  simulators. Ten of the twelve listed runs keep their stimulus bit for
  bit, the sustained workload among them. The core_reset run lowers
  ``rst_n`` 1 ps off a falling clock edge, which moves one queue refill,
  and the mbist run gains phases.
- The closed-plane case draws a VOQ whose grant passes, by the rule of
  *Grant* in the interface. ``plane_closed`` and ``planes`` pass seeds 1
  to 50 in both simulators.
- The mbist run requests MBIST while 281 credit messages and nine
  requests of bank 6 wait (review row S1), and checks the drain, the
  March, the cleared table and traffic after the run. It raises the run
  bit again during the clear at the end of an aborted run, which the
  interface now states, so ``u_mbist.start_pending`` stuck at 0 fails.
- Gate monitors bound into the RTL judge every gated register group
  against its enable rule (review rows C3 and S3), and each fails with
  its group's gate held open. A check bound to the clock gate cell finds a
  gated clock that rises away from ``clk``, and it catches the inverted
  clock at a return buffer gate in sign-off's second bench.
  They run in a second run list, ``tests/cases/monitor_runs.txt``, with
  the closed-plane case at seed 3, because the sign-off bench may have
  twelve runs at most and may not look inside the design.
- Mutants caught: 30 of 30 and 19 of 20 with both benches, 29 and 19 by
  the main bench alone (28 and 19 in release 1.5). The control survivor
  (``clock_force`` stuck at 0 in bank 7's entry enables) is argued
  equivalent at the ports, supported by monitor checks and by traces of
  every output over all runs in both simulators.
- The capture test loads the register files before capture (commit
  a3fb982, run record `Scan capture test <../runs/scan_capture.rst>`__,
  section Release 1.6: register files loaded). On release 1.5's final
  netlist at 64 patterns it compares 713,472 chain bits with 0 unknown
  (17,900 before) and 22,144 output bits, and 10,887 of 11,148 scan flops
  capture both values (10,370 before).

Release 1.5
-----------

Release 1.5 is commit edf5408, built from a clean clone into an empty
build folder by ``make signoff SIGNOFF_FLAGS=--release`` (run record
`Releases <../runs/release.rst>`__). That run gives **SIGNOFF PASS** at
``westport_clc`` at the release bars with ``clk`` at 1.111 ns and both
goals met (period at most 1.111 ns, power at most 80.0 mW), and ``make
checks`` passes, 10 of 10, on its own build. It rebuilt the closure run's
layout bit for bit. Its synthesized netlist and final DEF (SHA-256
``142b1b...cdc2``) equal the closure run's, and its record check finds
every figure equal. The figures come from the closure run at commit
536d2fd (``make signoff SIGNOFF_FLAGS=--record``, SIGNOFF PASS, ``make
checks`` 10 of 10), which ``runs/signoff.csv`` records. The commits after
edf5408 up to c62a7db, which declares release 1.5, add only records and
documents.

Release 1.5 is a new revision of all layers that takes back power at the
900 MHz grade, with clock gates on the register groups that held on most
cycles. The function, the testbench and every other bar of release 1.4 are
unchanged. A goal in ``signoff/westport_clc.toml`` holds the sustained
workload's power to 80.0 mW, beside the period goal. The workload now
takes 72.7 mW where release 1.4 took 83.5 mW, and the logic 14.1 mW where
it took 24.9 mW (run record
`Power and area recovery <../runs/power_recovery.rst>`__):

- The power was split by group and unit first, on release 1.4's layout
  (``scripts/power_split.py``). The bank and plane queue clock gates were
  open on 90 to 99% of the workload's cycles, so most registers behind
  them were clocked while they held. The conflict queue entries led
  (3,872 flops, 3.7 mW and most of the banks' 3.3 mW of clock tree),
  then the collector's return buffers, the bank lane slots, the update,
  forwarding and message registers, and the plane queue buffers.
- Each of these groups has clock gates of its own, 184 in all, fed from
  ``clk`` beside the bank gates and never behind them, with enables from
  registers alone, and the flops behind them lost their hold selects
  (RTL changes after freeze at commits 6e972f7 and d34c2f3, with the
  entries kept in a packed array at commit 8b9e281). This took 10.4 mW.
  The bank pipeline model follows the entry gates (``make model``), and
  the review of the change against the requirements and the plan is in
  *WESTPORT-CLC design review* (rows C1 to C4 and S1 to S3).
- The register files' clock buffers are placed before the clock tree is
  built, so that the builder balances them. Hung on afterwards, they
  slowed the smaller bank trees and spread ``clk`` over 58 ps. The tree's
  skew bound is 25 ps, and the routed repair stops at 50 ps of setup
  slack instead of 90 ps. Downsizing in the routed repair was tried and
  gave 0.1 mW, so it was not taken.
- The synthesized netlist has 39,527 cells, so the outline was derived
  again at 52% and 5:1: 322.65 x 64.53 um, with the bump columns centred
  on the new width. Macro order, pin edges and the grid's structure stay.
  Every buffer at a port is kept from the timing repairs.

Release 1.5 closed two items:

- The workload's power is held by a goal of 80.0 mW and meets it with
  72.7 mW.
- The ``clk`` sink spread has room again: 27.8 ps at SS against the
  project's 40 ps (39.3 ps in release 1.4).

Building release 1.5
~~~~~~~~~~~~~~~~~~~~

Release 1.5 stays buildable from its own commit. In a checkout of commit
edf5408 (``git worktree add ../release15 edf5408``), ``make signoff``
builds its layout in full and signs it off. Note that the README of commit
edf5408 still describes release 1.4. Release 1.5 is declared at commit
c62a7db, and the commits between the two change only records and
documents.

Patch base of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

The patch stage takes this layout as its base for the next change after
masks, with the frozen table added back (*WESTPORT-CLC integration notes*,
section Using spares in a change after masks)::

   make LAYOUT=patch BASE_COMMIT=536d2fd \
       BASE_DEF_SHA256=142b1b4c51c29b07dafa943c775105f54b0da47abdb50ae2d946494b3b12cdc2 \
       ECO_CHANGE=<change file> signoff

Gaps left open by release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench was locked for release 1.5, so these gaps waited for the
next change of the bench:

- The register file clock check of the testbench sees a gate that stays
  open after the block goes quiet, not extra clocking during traffic. A
  lane slot, update, forwarding or message gate held open passes all 12
  runs, since that is release 1.4's clocking and costs only power (review
  row S3). A gate monitor waits for the next change of the bench.
- No bench run requests MBIST while requests wait in a conflict queue
  (review row S1). The RTL passes that case in the reviewer's own bench.
- Three drawn mutants survive in release 1.5's draw (28 of 30 caught, 19
  of 20 control). ``u_mbist.start_pending`` stuck at 0 keeps a rise of the
  MBIST run bit that comes while the controller is busy, and no bench run
  raises the run bit then. An inverted clock at one return buffer gate
  loads the place half a cycle early with the same stable message, which
  no zero-delay run can see. ``clock_force`` stuck at 0 in bank 7's entry
  enables survives, because a forced opening comes only while every queue
  is empty.
- The locked testbench's planes run fails in the four-state simulator
  (``tools/sim_bench.sh``, 11 of 12, on release 1.4 too). The bench draws
  random numbers in the arguments of one call, which the two simulators
  evaluate in opposite orders, and its closed-plane case then expects a
  message for a VOQ that earlier traffic turned off and that the design
  rightly refuses. The two-state simulator fails the same case at
  ``+test=plane_closed +seed=3``. Sign-off runs the two-state simulator at
  the listed seeds, which pass.
- The capture test's random patterns reach fewer flops: 10,370 of the
  11,148 scan flops capture both values (11,112 in release 1.4), because
  the plane queue buffers now load register file read data, which the test
  leaves unknown, and some entry and return buffer gates seldom open. It
  leaves the register files unloaded, so the 18,140 bits that depend on
  their read data are not compared. At 64 patterns on the final netlist it
  compares 695,572 chain bits and 22,144 output bits with no mismatch,
  and 17,900 bits are unknown.

Release 1.4
-----------

Release 1.4 is commit 76060e0, built from a clean clone into an empty
build folder by ``make signoff SIGNOFF_FLAGS=--release`` (run record
`Releases <../runs/release.rst>`__). That run gives **SIGNOFF PASS** at
``westport_clc`` at the release bars with ``clk`` at 1.111 ns and the
period goal met, and ``make checks`` passes, 10 of 10, on its own build.
Its synthesized netlist and final DEF (SHA-256 ``8a8686...2803``) equal
the closure run's at the same commit, whose figures ``runs/signoff.csv``
held until release 1.5. The release run's record check compared them with
the first closure run's (commit 960c8f1), within the check's 2%, since the
new record was written after the release run started. Later commits of
the release add only records and documents.

Release 1.4 is the 900 MHz grade, a new revision of all layers built from
the RTL of release 1.3 in full, which it does not change (run record
`The 900 MHz grade <../runs/speed_grade.rst>`__):

- The functional constraints, the design description, the bench runs and
  the power workload run ``clk`` at 1.111 ns, and a goal in
  ``signoff/westport_clc.toml`` holds ``period_ns`` at 1.111 at most. The
  locked limits count the register files at 5.625 and 3.375 mW. Every
  other figure of the specification is unchanged, and the locked
  testbench passes unchanged, 12 of 12, at 1.111 ns.
- No RTL change was needed. Synthesis builds for the period of the
  constraints, and the first placement at 1.111 ns failed no endpoint
  (``make path_families``). The four families that the plan expected to
  fail keep +67.8 ps (bank issue), +94.9 ps (bank update), more than
  +120 ps (``credit*_ready``) and +116.5 ps (event counters) at placement.
  The cures that the plan lists stay there for a faster grade.
- The power grid was changed at its cause. The register files' M5 straps
  were narrow with 2-cut arrays where the files' current enters, and are
  now 0.408 um wide with 7 cuts on each supply bar. The free M9 beyond
  the outer VSS landings now carries VSS straps that join every VSS row
  at the die ends. VSS at 1.25 times peak fell from 20.0 to 16.8 mV on
  the same netlist (*WESTPORT-CLC power grid*).
- The clock tree's skew bound is 20 ps (25 before), because the routed
  spread of ``clk`` reached 43.5 ps with the new grid, over the project's
  40 ps.
- The spare group of the plane selector stands by its level, depth and
  choice registers.
- The frozen table is out of the sign-off configuration. The patch stage
  stays for the next change after masks on this layout (see `Patch base
  of release 1.4`_).
- The hand-off timing reports come from the router's extraction and
  timer, and the closure keeps margin enough that they show no violation:
  +90.7 ps of setup at SS and +9.8 ps of hold at FF in the reports against
  sign-off's +97.6 and +9.2 ps.

Release 1.4 closed two items:

- The register files' own supply connection is fixed at its cause, and
  the grid keeps 4.2 mV of margin on VSS at 1.25 times the 900 MHz peak.
- The plane selector's spare group stands by the registers that its
  choice reads and writes.

Building release 1.4
~~~~~~~~~~~~~~~~~~~~

Release 1.4 stays buildable from its own commit. In a checkout of commit
76060e0 (``git worktree add ../release14 76060e0``), ``make signoff``
builds its layout in full and signs it off. Note that the README of commit
76060e0 still describes release 1.3, including its patched layout as the
default of ``make signoff``, which no longer holds at that commit. Release
1.4 is declared at commit 1f2696d, and the commits between the two change
only records and documents.

Patch base of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

A change after masks on this layout is made with the frozen table added
back (*WESTPORT-CLC integration notes*, section Using spares in a change
after masks)::

   make LAYOUT=patch BASE_COMMIT=76060e0 \
       BASE_DEF_SHA256=8a868684788808153c278a911e3511968c58e60bf46d155b2ff078e2f03b2803 \
       ECO_CHANGE=<change file> signoff

Release 1.3
-----------

Release 1.3 is commit 41068cf, built from a clean clone into an empty
build folder by ``make signoff SIGNOFF_FLAGS=--release`` (run record
`Releases <../runs/release.rst>`__), which rebuilds the base layout from
release 1.2's commit, patches it and signs it off. That run gives
**SIGNOFF PASS** at ``westport_clc`` at the release bars, 31 checks
passed with the frozen check and the record check against the closure run
among them, and ``make checks`` passes, 10 of 10, on its own build. Its
synthesized netlist and final DEF equal the closure run's (commit
e2f01fc). Later commits of the release change only the Makefile's default
of the layout mode, the records and the documents.

Release 1.3 makes a change of the specification after masks. A plane
whose registered congestion level is 15 is now closed: it takes no new
credit message while that level stands, as if its enable bit were 0
(*WESTPORT-CLC interface*, section Plane selection). The change is made on
the layout of release 1.2 in the metal and via layers alone (run record
`Closed planes in metal alone <../runs/closed_planes.rst>`__):

- The RTL, the reference model and the testbench carry the rule. Its
  cases run in the planes run, because the bench may have twelve runs at
  most, and every run checks each credit message against it. Coverage and
  all 30 and 20 drawn mutants pass on the new RTL.
- ``make base`` rebuilds the release 1.2 layout from its own commit
  (d414a7c) with its own flow and refuses a final DEF without release
  1.2's checksum. No database is committed.
- The new RTL is synthesized with the unchanged settings. ``make
  netlist_change`` finds 57 compare points that differ from the base
  netlist, all behind the eligibility logic (the selector's two choice
  registers and the collector registers that its take limit drives).
- The patch stage (``flow/eco_function.tcl``, with the connections in
  ``flow/eco/plane_closed.eco``) takes two NOR2 gates and the AOI22 gate
  of four grid groups near the selector's registers, moves each plane's
  enable pin onto enable and not closed, and routes only the changed nets.
- Sign-off freezes the base's ports, pins, pin order, outline, placement,
  base layers and clock tree: no cell was added, removed, resized or
  moved. The timing repair stage does not run on the patched layout.

The closure run at commit e2f01fc gives **SIGNOFF PASS** at
``westport_clc``, 30 checks passed, and ``make checks`` passes, 10 of 10,
on the patched layout. No margin of release 1.2 shrank. Setup is +98.4 ps
in ``func`` at SS, hold +10.3 ps at FF, the drop at 1.25 times peak power
VDD 1.94% and VSS 2.55%, and the workload's power 74.0 mW. The wire length
grew by 415 um (0.1%).

Release 1.3 closed two items:

- The spare cells have served a change: the closed-plane rule was made
  on 12 of them in the metal and via layers alone, and the procedure in
  *WESTPORT-CLC integration notes* now gives the steps as they were run.
- The flow has a patch stage for a functional change on the routed
  database, and sign-off freezes the base layers against the layout that
  it starts from.

Building release 1.3
~~~~~~~~~~~~~~~~~~~~

Release 1.3 stays buildable from its own commit. In a checkout of commit
41068cf (``git worktree add ../release13 41068cf``), ``make signoff``
builds release 1.2's layout from commit d414a7c, patches it in metal
(``LAYOUT=patch``, the default at that commit) and signs it off at
1.25 ns, as its own README says.

A later revision of all layers builds the new RTL in full, from the
floorplan to the timing repair stage, with ``make signoff LAYOUT=full`` in
a checkout of its own, since the sign-off configuration reads
``build/westport_clc``. The frozen table must then be taken out of
``signoff/westport_clc.toml``, because a new layout moves every cell. That
flow was run once, outside the release, from a clean clone of commit
bd9ff8e to the hand-off views in 8 minutes. The router left no violation
and timed +106.5 ps of setup at SS and +10.4 ps of hold at FF after the
timing repair stage. It was not signed off. CI runs that flow through
placement on every landing. CI does not build the base, so it runs
neither the patch nor the frozen check.

Release 1.2
-----------

Release 1.2 is commit d414a7c, built from a clean clone into an empty
build folder by ``make signoff SIGNOFF_FLAGS=--release`` (run record
`Releases <../runs/release.rst>`__). That run gives **SIGNOFF PASS** at
``westport_clc`` at the release bars, 30 checks passed with the record
check against the closure run among them, and ``make checks`` passes, 10
of 10, on its own build. Its synthesized netlist and final DEF equal the
closure run's (commit f94ee1b).

Release 1.2 changes the RTL for the first time since release 1.0 and
rebuilds the layout:

- The constant registers that the capture test of release 1.1 found are
  gone at their cause. The RTL registered constant fields of the crossbar
  requests (50 bits in dispatch and 336 in the bank slots) and each plane
  queue's plane number. Only the varying fields are registered now, which
  removed 2,748 cells, and CONFLICT_DEPTH went from 10 to 11 to keep the
  design nearest the planned 48,000 cells (run record
  `Constant registers removed <../runs/constant_registers.rst>`__).
  ``make check_constant_registers`` synthesizes the RTL with the register
  policy that drops constant registers and fails if any is dropped, and
  the capture test fails on a scan flop whose input the netlist ties.
- A spares stage after global placement adds 68 groups of 16 RVT cells
  (inverters, a buffer, NAND, NOR, AOI, OAI, XOR, two flops and two tie
  cells) on a grid over the strip and beside the control logic of each
  bank, the dispatch, the plane selector and the ring node. Their inputs
  are tied, their outputs open, and they are on no scan chain and off the
  clock tree. The plan derives the mix and spacing, and the integration
  notes map the groups and give the procedure for a change after masks.
- An ECO stage repairs timing on the routed database and routes the
  changed nets again. On this layout it sized 45 cells and added 3 hold
  buffers, which took setup at SS from 81.8 to 98.4 ps and hold at FF from
  8.2 to 9.5 ps at sign-off (run record
  `Spare cells and the closure of release 1.2 <../runs/spares_closure.rst>`__).

Against release 1.0 the setup and hold margins grew. The VSS drop at 1.25
times peak power rose from 2.54% to 2.55% (by 0.1 mV, 3.1 mV under the
limit). The workload's power rose by 0.2%, to 74.0 mW. The flops take
0.28 mW less, while the clock tree takes 0.26 mW and the other logic
0.20 mW more. The drop at bank 7's register file, the worst point, rose
by 0.6%. Where the extra current near it comes from was not analysed.
Setup in the shift mode fell from 414.5 to 318.6 ps. It is the 1,250 ps
bound from ``rst_n`` to the bank clock gates, which is not a margin of
release 1.0's list and depends on how placement spreads the reset tree.

Release 1.2 closed three items:

- No register holds a constant. The 50 that the capture test found, and
  the 336 bank slot bits behind them, are removed in the RTL.
- The one mutant that survived release 1.1, an equivalent one, lay in a
  removed constant register. All 30 and 20 drawn mutants are caught.
- The layout keeps spare cells for a change after masks, and the flow has
  an ECO stage on the routed database.

Release 1.1
-----------

Release 1.1 is commit 6ff719d, built from a clean clone into an empty
build folder by ``make signoff SIGNOFF_FLAGS=--release`` (run record
`Releases <../runs/release.rst>`__). That run gives **SIGNOFF PASS** at
``westport_clc`` at the release bars, 30 checks passed with the record
check among them, and ``make checks`` passes, 9 of 9, on its own build.
The layout is that of release 1.0.

Release 1.1 adds two project checks and changes how the netlists are
simulated:

- ``make check_scan_capture`` loads 64 random patterns into the 16
  chains, captures once on ``clk`` and once on ``ring_clk``, and compares
  every unloaded bit and every output with a three-valued evaluation of
  the same netlist (run record
  `Scan capture test <../runs/scan_capture.rst>`__). It was seen to fail
  on a netlist with one gate tied to a constant and on a chain list with
  two flops swapped.
- ``make check_mbist_synth`` runs the passing and the stuck-bit MBIST runs
  on the synthesized netlist, as ``make check_mbist_netlist`` does on the
  final one.
- The scan and MBIST benches run around the netlists in the four-state
  simulator. The two-state model used before took a flop's new value at a
  shared clock edge wherever its evaluation order fell that way, which
  made the MBIST runs fail on the synthesized netlist (run record
  `MBIST on the synthesized netlist <../runs/mbist_synthesized.rst>`__).
- CI shifts, captures 16 patterns and runs MBIST on the placed netlist.

Release 1.1 closed two items:

- Scan capture is shown on the final netlist, and on the placed netlist
  in CI.
- MBIST passes on the synthesized netlist as well as the final one, and
  the cause of the earlier failure is written down.

Release 1.0
-----------

Release 1.0 is the layout of commit 18b4b80, built from a clean clone into
an empty build folder by ``make signoff SIGNOFF_FLAGS=--release`` (run
record `Releases <../runs/release.rst>`__). That run gives **SIGNOFF
PASS** at the only level, ``westport_clc``, at the release bars: 30 checks
passed, among them the record check against the closure run in
``runs/signoff.csv``, and frozen, antenna, levels and faults do not apply.
The release run rebuilt the closure run's layout bit for bit, and the
project's own checks (``make checks``: scan shift, MBIST through the test
access port, four-state control outputs, SLVT share, clock spread,
utilization and the views) pass, 7 of 7, on the release run's own build.

Release 1.0 closed these items:

- The outline joins the limits as a goal, and the die meets it.
- The equivalence proofs run with the reference's unknowns left free,
  after the RTL change at commit afe67b0 that removed the only unknown.
- Every timing exception applies only in the mode and at the registers
  that its reason covers.
- The testbench catches a register file clock that stays on while idle.
- The hand-off views, the timing reports at both corners in both modes and
  the grid plan with drop maps at 1.25 times peak power are built from the
  routed database.

RTL changes after freeze
------------------------

The RTL is frozen at commit 23df916. Releases 1.1 and 1.4 did not change
it, and release 1.6 does not. Each change after freeze had its own
reason:

.. list-table::
   :header-rows: 1

   * - Commit
     - Release
     - Reason
     - Run record
   * - afe67b0
     - 1.0
     - the equivalence report showed an unknown value in the reference of
       the test access port and the MBIST settle counter
     - `Equivalence with unknowns free <../runs/equivalence_free.rst>`__
   * - bbd99a5
     - 1.2
     - the capture test found registers that held constants
     - `Constant registers removed <../runs/constant_registers.rst>`__
   * - b2d6740
     - 1.3
     - the specification closes a plane at congestion level 15
     - `Closed planes in metal alone <../runs/closed_planes.rst>`__
   * - 6e972f7, d34c2f3
     - 1.5
     - the power split showed register groups clocked while they held
     - `Power and area recovery <../runs/power_recovery.rst>`__
   * - 8b9e281
     - 1.5
     - sign-off's reading of the RTL took the gated entry array for a
       memory
     - `Power and area recovery <../runs/power_recovery.rst>`__
