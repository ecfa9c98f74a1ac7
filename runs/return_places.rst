Return places, ring reset answer and the peak workload
======================================================

Release 1.8 mends two faults of the release 1.7 RTL, lays the block out
again once with both mends, and measures power and IR drop on a sustained
run that is now the specification's peak workload. The limits, the clock
of 1.111 ns and both goals stay.

A bank sent four messages in six cycles
---------------------------------------

A bank issues a grant only against a place in its return buffer at the
collector. A place is taken at the issue edge (edge 3), the message is
registered at edge 4, written into the buffer at edge 5 and taken in
cycle 6, and the credit is registered at the collector at edge 6 and at
the bank at edge 7. The bank counts the place free at edge 8, and a grant
can be issued against it in cycle 9. Each place therefore serves one
message in six cycles, and the four places of release 1.7 carried two
thirds of a message per cycle. One grant per cycle to one bank filled the
conflict queue and lowered ready one cycle in three, and at full rate
with no two requests of a row in one bank, messages of a bank that took
grants in consecutive rows came late.

Two cases were added to the latency run. On the release 1.7 RTL both
fail:

.. code-block:: text

   ERROR latency full rate: ready fell at edge 28 after the first row and was low at 136 edges before the last of 300 rows was accepted
   ERROR latency full rate: 296 of 300 credit messages not at edge 8 (8 to 22 edges), first tag 04 accepted at edge 3 rose at edge 10
   latency no conflicts: 8000 messages, 8 edges: 2165, 9 edges: 2472, 10 edges: 1634, 11 edges: 915, 12 edges: 454, 13 edges: 225, 14 edges: 94, 15 edges: 25, 16 edges: 15, 17 edges: 1, 4466 into empty plane queues
   ERROR latency no conflicts: 1729 of 8000 credit messages rose after edge 10 (up to edge 17), first voq b90 tag 1e on plane 0 accepted at edge 125 rose at edge 12

Each bank now has six places and six entries in its buffer, whose
pointers wrap at six (commit 94e8e86). Shortening the loop instead would
have taken out the register that the credit passes at the bank, which is
there because the wire runs the length of the strip. With the mend:

.. code-block:: text

   latency full rate: 300 grants accepted at 300 edges in a row, every credit message at edge 8
   latency no conflicts: 4000 rows accepted at 4000 edges in a row, every credit message by edge 10, the 8000 into empty plane queues at edge 8

The other two credit loops were checked the same way. A conflict queue
credit is held five cycles against 11 entries, and a plane queue place
four cycles (selection in cycle 6, free again in cycle 10) against 67, so
neither limits a queue fed once per cycle. The plan now lists each loop's
places against the cycles for which a place is held.

The latency rule said "a grant that meets no other request in its bank".
The collector takes two messages per cycle, the full rate of the two
grant lanes, so a backlog that a bank conflict or a cycle with fewer than
two eligible planes leaves behind drains only while fewer grants pass, and
it delays grants of every bank. The interface now states the rule at the
ports: from a block that holds no credit message, in traffic in which no
row carries two requests for one bank, while at least two planes are
eligible and every credit ready is high, each passing grant's message is
on its port at edge 8, and the limit is 10 edges. The review of the
change worked a case in which three planes close for 10 cycles at full
rate without bank conflicts: ten messages then wait at the collector and
every later grant takes 13 edges for as long as two grants pass per row.
A third message per cycle at the collector would need a third selection
per cycle, which is a new feature and not part of this release, so the
case stands as an open item (*WESTPORT-CLC design review*, D3).

A write that took effect was answered ERROR
-------------------------------------------

The block resets the core half of the register bridge from a ``clk``
copy of ``ring_rst_n``, about two ``clk`` edges after the pin, and the
ring half from a ``ring_clk`` copy, up to two ``ring_clk`` edges later.
In reset the core half leaves its acknowledge state, and the register that
holds the answer then took ERROR and zero data. The ring half still saw
the old acknowledge through its synchronizer and took the changed answer.
A new case of the ring_reset run writes CONGESTION_WEIGHT 61 times and
lowers ``ring_rst_n`` for 39 ns at each nanosecond from 0 to 60 ns after
the node takes the write. On the release 1.7 RTL:

.. code-block:: text

   ERROR ring reset across a write: write of 6 taken off the ring at 8898.1 ns, ring_rst_n low from 8928.1 to 8967.1 ns, answered ERROR, the response leaving at 8948.1 ns, then CONGESTION_WEIGHT reads 6 (was 13)
   ring reset: 61 writes across a ring reset, 24 answered OK, 7 answered ERROR, 30 without a response

The core half now keeps status and read data through its ring reset. At
the interface's minimum pulse (3 ``ring_clk`` cycles) the ring half has
entered reset before the core half leaves it, so every answer that the
ring half can take is the one of its own request:

.. code-block:: text

   ring reset: 61 writes across a ring reset, 31 answered OK, 0 answered ERROR, 30 without a response
   ring reset across a write: every response agrees with the value read back

The crossing waiver of read data and status now gives that reason. The
other handshakes that cross a reset were read, not simulated beyond the
existing runs. The bridge's request crosses the other way, and its
synchronizer in ``clk`` is held clear by the same reset, so the core half
leaves reset with no request in flight; at exactly the minimum pulse a
dropped write can be served a second time, which the interface allows
(design review D8). The MBIST run bit and status between the test access
port (reset by ``trst_n`` at once) and MBIST (through a synchronizer in
``clk``) cannot be taken early: the run bit is low from the fall of
``trst_n``, and the port reaches Capture-DR at least three ``tck`` cycles
after the rise, long after the two ``clk`` edges of the synchronizer.

The interface also said that flits are dropped while a ring reset lasts.
The ring logic sees the reset only from the third ``ring_clk`` edge after
the fall, and the new case shows responses leaving up to then (OK at
30 to 36 ns after the write), so the interface now gives those edges.

The sustained run is the peak workload
--------------------------------------

The sustained run, whose window gives sign-off's power and through it the
IR drop, wrote ``CLASS_CEILING7`` = 0 and held every credit ready high.
About 8% of grants were refused (1.85 credit messages per cycle), and each
plane sent each message in the cycle after it came, so no plane queue
register file was written or read in the window. The run now offers all
four lanes every cycle with uniformly random VOQs and statuses that never
turn a VOQ off, fails if a grant of the window is refused, and holds every
credit ready low for 80 cycles and then high on every other edge of each
plane. The ports then take exactly the two messages per cycle that the
grants bring, and about 35 messages stay in each plane queue. Ready on
two cycles in three was tried first: four planes then take 2.67 messages
per cycle, the queues drain and the register files stay idle.

A new check counts each plane's window cycles with six or more messages
given the plane and not yet sent, which puts at least one in its register
file, and requires 90% of the window. On the old stimulus:

.. code-block:: text

   ERROR sustained: 610 grants refused in the window, expected none
   ERROR sustained: plane 0 held 6 or more messages in 0 of 3999 window cycles, fewer than 90%

.. list-table::
   :header-rows: 1

   * - Sustained run, window of 3,999 cycles
     - Release 1.7
     - Release 1.8
   * - window
     - 1,191.0 to 5,637.8 ns
     - 1,102.0 to 5,548.9 ns
   * - updates per cycle
     - 4.000
     - 4.000
   * - grants passed and refused
     - 7,388 and 610
     - 7,998 and 0
   * - credit messages sent per cycle
     - 1.85
     - 2.00
   * - cycles with 6 or more messages, each plane
     - 0
     - 3,999
   * - messages held on average, planes 0 to 3
     - 1.9, 1.8, 1.7, 1.5
     - 35.8, 35.5, 35.4, 35.0

The release 1.7 column is the new check on the old stimulus and RTL. The
new stimulus on the release 1.7 RTL measured 3.997 updates per cycle,
because a bank's four places now and then held a grant back.

The new layout
--------------

Six entries add 768 flops and 16 clock gates. Synthesis gives 40,555
cells (39,527 before), and the outline derived at 52% starting
utilization and 5:1 is 235 rows, 328.05 x 65.61 um (21,524 um2, within
the specification's 22,420 um2), against 231 rows and 20,821 um2 before.
The bump columns follow the die (7 columns from x = 14.025 um), and the
committed power sources were written again from the new landings.

The first layout met timing (setup +62.6 ps at SS, hold +10.3 ps at FF
after the timing repair stage, no router violation) but spread the
``clk`` sinks over 40.8 ps at SS, over the 40 ps that ``make
check_clocks`` allows. Every sink but one group arrived within 26 ps.
The placer had spread bank 0's update registers over 175 um of the strip,
toward the collector, and the tree builder drove them from their clock
gate through one net to seven leaf buffers, which routed 19 ps later than
the builder had estimated. The builder's gate copies were allowed first
and made no difference. No tree wire may now run more than 60 um
(commit ad3555f):

.. list-table::
   :header-rows: 1

   * - Layout
     - Clock buffers
     - ``clk`` spread SS / FF (ps)
     - Setup SS (ps)
     - Hold FF (ps)
   * - first
     - 861
     - 40.8 / 27.6
     - +62.6
     - +10.3
   * - tree wires of 60 um at most
     - 868
     - 23.7 / 17.3
     - +54.5
     - +10.1

Sign-off
--------

The closure run (``make signoff SIGNOFF_FLAGS=--record`` at commit
f64aee5, 28 minutes) passed every check but one:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1599 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 100 (control): rtl/clc_conflict_queue.sv:122: g_bank[0].u_bank.u_queue.clock_force stuck at 0 ...
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  faults       9 of 10 items passed, 65 s
           fail utilization: the command exited with 0 and did not print 'starting utilization: FAIL'
   SIGNOFF FAIL westport_clc (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

The planted fault of the utilization check put every INVx1 of the tap
stage's placement on INVx2, about 0.5% of the core. The new outline starts
at 51.98%, so the fault stayed within the check's 0.5% tolerance, where on
the release 1.5 outline (52.18%) it had not. The fault now uses INVx4,
about 1.5%, and the faults item alone (``--only faults``, its own
``--out``) caught 10 of 10:

.. code-block:: text

   PASS  faults       10 of 10 items passed, 58 s

``make checks`` passed 10 of 10 in the same run. The flow's deck ran on
the 184 windows that sign-off's draw left out (``scripts/drc_deck.py``, 20
minutes on four threads): 301,401 markers, all in the 20 rules that stock
layouts break, and 116 ACTIVE.LUP.1 boxes of about a window's size, which
the window cut makes. ``scripts/tap_distance.py`` finds every placed cell
within 12.47 um of a tap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.8
   * - synthesized cells
     - 39,527
     - 40,555
   * - placed cells
     - 48,877
     - 50,305
   * - die
     - 322.65 x 64.53 um, 20,821 um2
     - 328.05 x 65.61 um, 21,524 um2
   * - cell area
     - 7,999 um2
     - 8,348 um2
   * - setup, ``func`` at SS
     - +55.9 ps
     - +62.3 ps
   * - setup, ``shift`` at SS
     - +185.7 ps
     - +323.2 ps
   * - hold, worst at FF
     - +9.9 ps
     - +9.3 ps
   * - ``clk`` spread SS / FF
     - 27.8 / 18.9 ps
     - 23.7 / 17.3 ps
   * - wire length
     - 410,778 um
     - 417,028 um
   * - power of the sustained run
     - 72.7 mW
     - 73.4 mW (peak workload)
   * - drop at 1.25 times, VDD / VSS
     - 1.94 / 2.06%
     - 1.80 / 2.23%
   * - mutants, main bench alone
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - coverage, lines / branches
     - 99.7 / 97.3%
     - 99.7 / 97.4%
   * - scan flops capturing both values
     - 10,887 of 11,148
     - 11,193 of 11,932

The power rose by 0.7 mW although every grant now passes and the plane
queue register files run, because the register files count at their fixed
figures and the logic took 14.7 mW instead of 14.1 mW. The worst VSS point
moved from bank 7's register file to the west end, beside bank 0's, and
the open ends beyond the outer VSS landings are 2.7 um longer on the new
die.

What was not run
----------------

- The mutants at seeds 2 to 4 were not drawn again on the new RTL.
- The whole-die run of the latch-up rule was not tried again; the tap
  distance stands in, as for release 1.7.
- The ring reset case sweeps the fall of ``ring_rst_n`` in 1 ns steps at
  one pulse width (39 ns); the other handshakes across a reset were read,
  not simulated (design review D8).
- No case holds planes closed at full rate to show the collector backlog
  of design review D3; the case was worked in a cycle model outside the
  repository.
