Verification gaps closed
========================

Release 1.6 keeps the RTL, constraints, flow and layout of release 1.5
(final DEF SHA-256 ``142b1b...cdc2``) and closes the gaps that release
1.5 left in its testbench and netlist tests. The limits and both goals
stay. Nothing is taken out of the testbench: the twelve listed runs keep
their names and seeds, and runs and checks are added.

Two rules of the sign-off command shape the work. The main bench may have
twelve runs at most, and it already has twelve, so a 13th line fails the
design check (``bench/runs: 13 runs (at most 12)``). It may not reach
inside the design either, and a ``bind`` counts as reaching inside
(``bench/inside: ... bind clc_clock_gate``). New cases therefore go into
the existing runs where they are stimulus, and the monitors that look
inside the RTL go into a second bench: the main bench's files with
``tb/clc_tb_gate_monitor.sv``, and the run list
``tests/cases/monitor_runs.txt`` (``test=sustained,seed=1`` and
``test=plane_closed,seed=3``). Sign-off takes that bench as an extra bench,
which counts for coverage and mutants but not at a release, and whose
runs its bench and gate-level items do not repeat. ``tb/run.sh`` and
``tools/sim_bench.sh`` run both lists.

One bench for both simulators
-----------------------------

The bench drew several random numbers in one statement: in the arguments
of one call, and in the tags of two grants of one row. A small test showed
that the two-state simulator evaluates a call's arguments right to left
and the four-state simulator left to right (both take a concatenation left
to right, and the right-hand side before an index on the left). One seed
therefore gave two stimuli. Every draw now has its own statement, in the
two-state simulator's old order, so that simulator keeps its stimulus.

Per-cycle traces of every driven input then showed two scheduling races.
The mbist run set ready and cleared its lanes after a ``join``, where the
simulators resume in different orders, so both now happen inside the
forked branch. The core_reset run lowered ``rst_n`` exactly on a falling
``clk`` edge, where the two-state simulator dropped the wake-up of the
forked refill loop and the four-state one did not. The fall now comes 1 ps
later. The cause of the dropped wake-up was not found.

.. list-table::
   :header-rows: 1

   * - Run, two-state simulator
     - Stimulus against release 1.5's bench
   * - sustained, seed 1 (the power workload)
     - bit for bit the same: window 1,191.0 to 5,637.8 ns, 4.000 updates
       per cycle
   * - latency, hotspot, ordering, planes, saturation, ring, ring_reset,
       mbist_fault, random
     - bit for bit the same (latency 8 cycles)
   * - core_reset, seed 8
     - the same up to 3,320.4 ns, then one more queue refill. Credit
       messages by plane 575 333 524 474 become 574 334 525 473
   * - mbist, seed 10
     - the same up to the run's old end, then the new phases below

Both simulators now drive the same inputs in all twelve runs and in the
200 runs of the seed sweep below. The power item and both bench goals read
from ``test=sustained,seed=1``, whose stimulus did not change.

The closed-plane case
---------------------

``+test=plane_closed +seed=3`` failed in the two-state simulator:

.. code-block:: text

   6352.9 ns ERROR plane_closed: closed and disabled: 0 messages of VOQ 5ff seen, expected one

The case draws a VOQ, sends it a grant and expects its credit message. At
seed 3 it drew VOQ 0x5ff, which a flow status earlier in the run had
turned OFF. The reference model holds state OFF and balance -31 for it,
and the waves show the grant in bank 5, row 0x2f, lane 3 refused at
6,320.05 ns. The rule that decides is in *Grant* of the interface: a grant
passes only when the VOQ is not OFF, and a refused grant sends no message.
The design follows it, so the fault was the case's. It now draws until the
reference model says that the grant passes, and seeds that passed keep
their stimulus.

.. list-table:: Seeds 1 to 50 of both tests
   :header-rows: 1

   * - Test
     - Before, two-state
     - Before, four-state
     - After, two-state
     - After, four-state
   * - plane_closed
     - fail at 3 and 50
     - fail at 3 and 50
     - 50 of 50
     - 50 of 50
   * - planes
     - 50 of 50
     - fail at 1, 5, 16 and 47
     - 50 of 50
     - 50 of 50

All eight failures had the same cause and message. The sweep ran outside
CI, with the two-state bench built once and four runs side by side. The
seed-3 case is the second line of the monitored run list, since the main
bench is full. The planes run keeps running the closed-plane cases at its
own seed.

MBIST with requests waiting (review row S1)
-------------------------------------------

The mbist run gains a phase at its end. With ``creditN_ready`` low on every
plane and all four lanes sent to bank 6, it waits until ready has been low
for 50 cycles, so that 281 credit messages wait in the block and nine
requests in bank 6's conflict queue. It then raises the MBIST run bit and
checks what *MBIST* and *Acceptance* state: ``busy`` while the block
drains, ``done`` after the March with no fail bit, no credit message
outstanding when ready rises again, and a grant to a VOQ that was OFF
before the run passing, because the table was cleared. Then 200 cycles of
traffic run and every counter is read and compared.

MBIST run bit raised while busy
-------------------------------

``u_mbist.start_pending`` keeps a rise of the run bit that comes while the
table is being cleared at the end of a run. The interface did not state
that outcome. It now says, under *MBIST*, that such a rise is kept, that
the new run starts when the clear ends if the run bit is still high, and
that ready is high for one cycle between the two runs. A second phase of
the mbist run aborts a run by lowering the run bit during the March, and
raises it again 100 ns later through two Update-DR states of one TAP
sequence, about 45 ns before the clear of about 145 ns ends. It checks
that ``busy`` and then ``done`` follow. The phase also passes at 1.25 ns.
The mbist run takes 1.78 s in the two-state simulator instead of 1.10 s.

Gate monitors (review rows C3 and S3)
-------------------------------------

Every gated register group of release 1.5 has a monitor bound into its
RTL module, which judges each pulse of the group's gated clocks against
the enable rule of *Register file clocks* in the interface. The rule is
sampled half a cycle before the edge, since every term is a register on
``clk``, and judging starts once reset has acted. Every rule also allows
``scan_en``.

.. list-table::
   :header-rows: 1

   * - Group
     - A pulse is allowed when
   * - conflict queue entries
     - the entry lies fewer places from the write pointer (modulo 11) than
       the bank's lane slots hold valid requests, or under the forced
       opening
   * - lane slots
     - the slot's lane carries a request for the bank, or forced
   * - update fields
     - the conflict queue or a lane slot holds a request, or forced
   * - forwarding word
     - the bank's register file is written
   * - credit message
     - a grant is being updated, or forced
   * - return buffer places
     - the bank's credit message arrives and the place is the next one,
       by the monitor's own count of arrivals since reset
   * - plane queue buffer places
     - a message reaches the output stage and the place is next to be
       written

The plane queue's place loads whenever a message reaches its output
stage, also when the message goes on to the output register. The
interface said "when a message fills it", and now says this.

A second check, bound to the clock gate cell, finds every rise of a gated
clock that does not come in the time step of a rising ``clk`` edge. The
cell keeps its name in the flattened design of sign-off's mutants, so this
check binds there too. The enable rules do not, and neither binds in a
netlist. Every monitored run prints how many monitors it bound and how many
pulses they judged, and a run of the second list whose monitors did not
bind fails with ``the gate monitors were not bound, so the run is not
monitored`` (seen once in each script on the plain build).

On the RTL, no monitor failed in the 14 runs of both lists in either
simulator. The second list judges 130,556 pulses in the sustained run and
100,394 in the closed-plane case, and the mbist run, monitored outside the
list, 1,872,626. Each monitor was seen to fail on a fault planted in a
scratch copy of the RTL, on ``test=sustained,seed=1``, with the same first
line in both simulators:

.. code-block:: text

   entry enable held high       209.6 ns ERROR gate monitor: conflict queue entries gate ...g_bank[0].u_bank.u_queue.u_gate_monitor.g_entry[0].u_rule pulsed in a cycle outside its enable rule
   slot enable held high        209.6 ns ... lane slots gate ...g_bank[0].u_bank.u_gate_monitor.g_slot[0].u_rule ...
   update enable held high      209.6 ns ... update fields gate ...u_update_rule ...
   forwarding enable held high    3.9 ns ... forwarding words gate ...u_forward_rule ...
   message enable held high     209.6 ns ... credit messages gate ...u_message_rule ...
   return buffer held high        3.9 ns ... return buffer places gate westport_clc_tb.dut.u_collector.u_gate_monitor.g_bank[0].g_place[0].u_rule ...
   plane buffer held high         3.9 ns ... plane queue buffer places gate ...g_plane[0].u_plane_queue.u_gate_monitor.g_place[0].u_rule ...
   clk inverted at one gate     312.5 ns ERROR gate monitor: westport_clc_tb.dut.u_collector.g_bank[3].g_entry[1].u_entry_gate.u_icg.u_edge_monitor rose at 311.360 ns, away from the rising edges of clk (last at 311.916 ns)
   forced pulse every 97 cycles 432.6 ns ... g_bank[1]...u_gate_monitor is forced open outside core reset with requests stored

Faults for the MBIST phases
---------------------------

Each was planted in a scratch copy of the RTL and run with
``+test=mbist +seed=10``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Release 1.5's bench
     - First failing line now
   * - ``start_pending`` stuck at 0
     - pass
     - ``53337.3 ns ERROR mbist kept rise: MBIST_STATUS 0004, expected 0008``
   * - gates forced open for the whole port hold (the case of row S1)
     - pass
     - ``49217.3 ns ERROR mbist: 9 credit messages had not left when ready rose after the run``
   * - rows held at the ports dropped when MBIST closes them
     - pass
     - ``49217.3 ns ERROR mbist: 4 credit messages had not left when ready rose after the run``
   * - the March started without waiting for the drain
     - fail
     - many errors

The third fault was caught by release 1.5's bench already, so the S1 phase
rests on the other two.

``clock_force`` stuck at 0 in the entry enables
-----------------------------------------------

Mutant 100 of sign-off's draw holds ``clock_force`` at 0 in bank 7's
entry enables. It is equivalent at the ports. The forced opening only
loads conflict queue entries with zeros. In core reset the same edge
empties the queue, and the table clear and MBIST run only while every
conflict queue is empty (*Register file clocks*). An entry reaches an
output only as the queue's head while it is stored, and every stored
entry is loaded through the window from the write pointer over the valid
slots, which the mutant leaves as it is. So the design and the mutant
differ only in entries that hold no request and are never selected. While
nothing is stored, the head takes the bypass or zero, so no output carries
an entry's contents, with its valid high or low.

Two monitor checks of the conflict queues support this over all 14 runs
in both simulators: a forced opening outside core reset finds the queue
empty, and every stored head was loaded through the window since its last
forced load (6,247 head reads and 1,024 forced cycles judged in the
sustained run). Both failed on the planted forced pulse above. The mutant
was also applied to a scratch copy of the RTL, in bank 7 alone and in all
eight banks, and every output port (the four readys, the credit valids
and data, the ring output, ``tdo`` and ``scan_out``) was traced at every
clock edge over the 14 runs in the two-state simulator from zeros and
from a random start, and in the four-state simulator, where the entries
that are not forced stay unknown. Every trace matched the unchanged RTL.
The mutant was active: entry pulses in the mbist run fell from 1,203,098
to 1,052,783 (bank 7 alone) and to 578 (all banks). Sign-off's own proof
left it undecided.

Mutants and coverage
--------------------

Sign-off with ``--only design,bench,coverage,mutants`` at commit d2450b8:

.. list-table::
   :header-rows: 1

   * - Bench
     - All (30)
     - Control (20)
     - Lines
     - Branches
   * - Release 1.5
     - 28 (7 and 11 survive)
     - 19 (100 survives)
     - 99.2%
     - 95.0%
   * - Release 1.6, main bench alone (what binds at a release)
     - 29 (7 survives)
     - 19 (100 survives)
     - 99.5%
     - 95.3%
   * - Release 1.6, both benches
     - 30
     - 19, and 100 argued equivalent above
     - 99.5%
     - 95.3%

Mutant 11 (``start_pending``) is caught by the mbist run with the line
given above. Mutant 7 (the inverted clock at return buffer bank 3, place
1) is caught only by the edge check of the second bench:
``311.4 ns ERROR gate monitor: ...g_bank[3].g_entry[1]...u_edge_monitor
rose at 311.360 ns``. No port shows it in a zero-delay run, because the
place loads half a cycle early with the same message. At a release the
sign-off command ignores the second bench, so there mutant 7 counts as a
survivor again (29 of 30, the bar is 26). The second bench adds about one
minute to the mutants item.

The capture test
----------------

The capture test now loads every register file with seeded words before
the capture edge, in the simulation and in the three-valued evaluation
alike (*Scan capture test*, section *Release 1.6: register files
loaded*). On release 1.5's final netlist:

.. list-table::
   :header-rows: 1

   * - Patterns, netlist
     - Register files
     - Chain bits compared
     - Unknown
     - Flops with both values
   * - 64, final
     - unloaded
     - 695,572
     - 17,900
     - 10,370
   * - 64, final
     - loaded
     - 713,472
     - 0
     - 10,887
   * - 16, placed (as in CI)
     - unloaded
     - 173,357
     - 5,011
     - 7,738
   * - 16, placed (as in CI)
     - loaded
     - 178,368
     - 0
     - 8,457

Of the 261 scan flops that still capture one value only, 228 sit behind a
clock gate that the patterns kept closed, 23 are MBIST and run
synchronizer flops held by ``trst_n`` or a closed gate, and 10 never got
the other value from random patterns. At 256 patterns 11,122 capture
both.

Closure run
-----------

The closure run at commit d2450b8 (``make signoff SIGNOFF_FLAGS=--record``
on release 1.5's build folder, whose layout no input of this release
changes) gave SIGNOFF PASS with both goals met, and ``make checks`` passed
10 of 10. Every figure that ``runs/signoff.csv`` records came out as in
release 1.5, so the file did not change.

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
           note: lines: 99.5% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 100 (control): rtl/clc_conflict_queue.sv:122: ... clock_force stuck at 0 ...
   PASS  goals        5 of 5 items passed
   figures: ... synth_cells=39527 die_area_um2=20821 cell_area_um2=7999.3 power_mw=72.675
     period_ns=1.111 setup_slack_ns=0.055853 hold_slack_ns=0.009903 ...
   SIGNOFF PASS westport_clc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   scan_capture: PASS, 64 patterns, 713472 chain bits and 22144 output bits compared with no mismatch, 0 unknown, 10887 of 11148 scan flops captured both values
   checks: PASS, 10 checks on build/westport_clc/pnr/11_final.odb

The mutants item reads 30 of 30 and 19 of 20 with both benches. The
gate-level item ran the new mbist phases on the synthesized and the final
netlist from three random starts and from all ones.

What is still unchecked
-----------------------

- The closed-plane case at seed 3 is not in sign-off's bench and
  gate-level items, which run the main bench alone. It runs in both
  simulators through both scripts and in sign-off's coverage and mutants
  items outside a release.
- The enable-rule monitors do not bind in a netlist or in sign-off's
  flattened mutant design, so sign-off's mutants item cannot use them.
  The gate-level runs leave them out and say so.
- The one cycle of ready between a kept MBIST run and the next is stated
  in the interface but no row is accepted in it by any run.
- Why the two-state simulator dropped a wake-up at the falling edge in
  core_reset was not found. The run now avoids that edge.
- The capture test forces the register file contents through the
  simulator, which no tester can do, and copies their read and write rules
  from the project's models by hand.
