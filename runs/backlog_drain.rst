Messages left waiting after closed planes
=========================================

Release 1.9 mends the grant latency after cycles in which fewer planes
were eligible than credit messages waited, lays the block out once with
the mend, and signs it off again. The limits, the clock of 1.111 ns, the
power goal and the die bound stay.

The fault
---------

The requirements fix the limit: a grant reaches the head of an empty plane
queue in at most 10 cycles without bank conflicts. The collector of
release 1.8 took at most two messages per cycle, the full rate of the two
grant lanes. Messages left waiting by a cycle with one eligible plane
therefore never drained while two grants passed in every row, and the
wait grew whenever the waiting messages sat in fewer than two banks'
buffers. The README and the design review (D3) gave 13 edges for ten
waiting messages, which left that growth out.

Five cases were added to the latency run, each from a core reset at the
full rate, with every grant accepted from 40 edges after the planes open
again held to 10 edges (cases A to C, D, D with 40 closed cycles). On the
release 1.8 RTL all five fail:

.. code-block:: text

   ERROR latency three planes closed: 1398 of 2104 judged grants rose after edge 10 (up to edge 27), first voq 4b5 tag 19 on plane 0 accepted at edge 348 rose at edge 14
   ERROR latency two planes kept closed: 1347 of 2104 judged grants rose after edge 10 (up to edge 32), first voq 1a7 tag 0a on plane 1 accepted at edge 348 rose at edge 14
   ERROR latency one bank, every plane closed: 1052 of 1052 judged grants rose after edge 10 (up to edge 14), first voq 29e tag 5c on plane 3 accepted at edge 348 rose at edge 14
   ERROR latency one bank, credit ready stopped: 600 of 600 judged grants rose after edge 10 (up to edge 14), first voq 29e tag 20 on plane 3 accepted at edge 800 rose at edge 14
   ERROR latency one bank, every plane closed for 40 cycles: 1022 of 1022 judged grants rose after edge 10 (up to edge 14), first voq 29e tag 7a on plane 3 accepted at edge 378 rose at edge 14

Case A closes planes 1 to 3 for ten cycles (edges 298 to 307) in rows of
four requests for four different banks. Case B keeps planes 2 and 3
closed after that. Cases C and D send one grant at every edge to one
bank, with every plane closed for ten cycles (C), every credit ready low
for 300 cycles (D), or every plane closed for 40 cycles. Case E, single
cycles with one eligible plane, passes on both RTLs.

Where a backlog can't drain
---------------------------

A stage whose rate equals the arrival rate never works off a backlog. In
release 1.8 there were three such places: the collector's two messages
per cycle against the two grant lanes, two eligible planes against the
same two lanes, and a bank fed at every edge, which issues one request
per cycle, has six return places for a six-cycle loop and is served once
per cycle by the collector. A message that waits at the collector holds
its return place longer, the bank misses an issue cycle, and that bank's
later requests wait in its conflict queue for as long as it is fed at
every edge.

The mend
--------

The collector now takes one message for each eligible plane, up to four
a cycle and still one per bank, and the selector gives them the eligible
planes in order of cost. That drains a backlog at up to two messages per
cycle while the grants arrive at full rate, which mends case A. The other
two places can only be mended by taking fewer rows. Dispatch closes the
input ports, as it does for a table clear, while a plane is eligible and
either a message starts its third cycle at the collector or a bank holds
a grant for want of a return place, and keeps them closed until every
bank queue has emptied. With no eligible plane the ports are not closed
for this, so that status messages still pass while no plane is enabled.

Two trials came first, on the bench of release 1.8:

.. list-table::
   :header-rows: 1

   * - Trial
     - Sustained rate
     - Result
   * - ports closed while a message waits past its first cycle, collector
       at two messages
     - 2.908 updates per cycle
     - sustained and hotspot fail: the hold takes a quarter of the rows,
       and status messages to a full bank stop while no plane is enabled
   * - collector at four messages, ports closed while a message waits past
       its first cycle and a plane is eligible
     - 3.996
     - every run passes
   * - collector at four messages, ports closed while a message starts its
       third cycle and a plane is eligible
     - 4.000
     - every run passes; case C of the new bench fails at 12 edges

The review of the change (design review E1 to E4) showed, with a cycle
model, why case C still failed: the hold looked only at the collector, so
after every plane had been closed or full for 12 cycles or more the
backlog sat in the bank's conflict queue, where the ports reopened on it.
It also showed that counting only messages in their third cycle lets a
single cycle with one eligible plane cost a bank fed at every edge one
issue cycle for good. The grant held for want of a return place, and the
release only once every bank queue has emptied, mend both (commit
bb90c99).

With the mend every case passes, and every run of both lists passes with
the sustained rate at 4.000 updates per cycle:

.. code-block:: text

   latency: worst per case, single grants 8, full rate 8, no conflicts 8, A 8, B 8, C 8, D 8, D with 40 closed cycles 8, E 8
   FIGURE grant_latency_cycles 8

The latency figure that the goal reads now takes the worst judged grant
of every case of the latency run. Grants accepted during the closures
and before ready fell took up to 16 (A), 17 (B) and 18 (C) edges. That
is the exception that the interface states: their messages wait for a
plane while fewer planes are eligible than messages wait.

Two more tests came from the mutants of the new RTL. The default draw
left three survivors on the bench of the closure run: an inverted credit
bit of bank 6 in dispatch's check of whether a row fits (mutant 12), the
drain hold taking bank 7's queue for empty (mutant 91), and the forced
opening of bank 7's conflict queue entry gates stuck at 0 (mutant 101).
The hotspot run now holds the banks' fills to equal counts, and the
latency run repeats the 40-cycle closure for each bank and a variant of
case E at two grants a row. Each new check was seen to fail on its mutant
applied by hand:

.. code-block:: text

   ERROR hotspot: single grants, banks 0 to 7 took 19 19 19 19 19 19 18 19 requests, not the same number
   ERROR latency bank 7, every plane closed for 40 cycles: 222 of 222 judged grants rose after edge 10 (up to edge 12), first voq 25e tag 7a on plane 1 accepted at edge 378 rose at edge 12

On the release 1.8 RTL the per-bank case fails in all eight banks (every
judged grant at 14 edges) and the two-grant variant of E fails with 860 of
1,720 judged grants at 11 edges. Mutant 101 is argued equivalent at the
ports and was not traced: the forced opening loads the entries with
nothing that is read, because an entry is read only after a write that
its pointers count, and the pointers reset on their own.

Layout
------

The new netlist has 41,330 cells, 775 more than release 1.8's 40,555,
most of them the collector's two more picked messages and their
multiplexers. At 52% starting utilization it gives 236 rows, so the
outline is 329.40 x 65.88 um (21,701 um² of the 22,420 um² allowed). A
first trial of the mend gave 237 rows, and the final RTL 236; the outline
follows the netlist of the closure run. The bumps and the grid follow the
die, and the power sources were written again from the bump landings.
Placement read +47.7 ps of setup on the first trial, whose worst paths
were the event counters, and +52.0 ps on the final netlist, whose worst
path runs from the collector's picked valid bits through the plane depths
and the take limit to its rotating start. That is the selection cycle
whose budget the review asked to be timed (E4), and it closes. After
routing the worst setup path at SS runs from ``credit2_ready`` into its
plane queue.

The trial layout at 236 rows routed with no violation, and the router's
timer read +50.7 ps of setup at SS and +10.4 ps of hold at FF after the
ECO stage. Sign-off slack on it read +54.1 and +9.4 ps, so no further
layout change was made.

Closure run
-----------

``make signoff SIGNOFF_FLAGS=--record`` at commit 037f0e8 on that layout
gave SIGNOFF PASS, and ``make checks`` passed 10 of 10 in the same run.
A run without ``--record`` on the same layout had failed only the record
item, as it should once the figures moved:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 3246, recorded as 3172 (within 0.02)
   PASS  faults       10 of 10 items passed, 65 s
   figures: ... synth_cells=41330 die_area_um2=21701 cell_area_um2=8454.2 power_mw=73.451
     period_ns=1.111 setup_slack_ns=0.054126 hold_slack_ns=0.009358 ...
   SIGNOFF PASS westport_clc: 29 passed; not applicable: lock, frozen, antenna, levels, record

The excepted endpoints rose from 3,172 to 3,246 and the timed endpoints
from 63,072 to 63,737 with the new netlist. The flow's deck ran on the 184 windows that sign-off's
drc draw left out (``scripts/drc_deck.py``, 19 minutes on four threads):
304,854 markers, all in 19 rules that stock layouts break, and 108
ACTIVE.LUP.1 boxes of about a window's size, which the window cut makes.
``scripts/tap_distance.py`` finds every placed cell within 12.47 um of a
tap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8
     - Release 1.9
   * - synthesized cells
     - 40,555
     - 41,330
   * - die
     - 328.05 x 65.61 um, 21,524 um²
     - 329.40 x 65.88 um, 21,701 um²
   * - setup ``func`` at SS, ``shift`` at SS
     - +62.3, +323.2 ps
     - +54.1, +336.6 ps
   * - hold, worst of both modes at FF
     - +9.3 ps
     - +9.4 ps
   * - setup at the specification's 1.25 ns (hand-off reports)
     - +193.5 ps
     - +189.4 ps
   * - power of the sustained run
     - 73.4 mW
     - 73.5 mW
   * - drop at 1.25 times, VDD and VSS
     - 1.80%, 2.23%
     - 1.80%, 2.24%
   * - sustained rate
     - 4.000
     - 4.000
   * - worst judged grant of the latency run
     - 32 edges (the new cases)
     - 8 edges
   * - ``clk`` spread at SS, FF
     - 23.7, 17.3 ps
     - 24.8, 16.3 ps
   * - SLVT share
     - 3.4%
     - 2.0%

What was not checked
--------------------

The review's cycle model and the bench cases are the only evidence that
the drain hold bounds the latency in every conflict-free pattern. No
formal proof covers it, and the Murphi models were not extended to the
collector. The latency limit is not held for grants accepted before the
ports close, as the interface states. The mutant draws at seeds 2 to 4
were not made again on this RTL.
