Runs
====

Every run that decided something is listed here, with a short record of
its own in this folder. A run that failed is listed too.

The RTL is frozen at commit 23df916. After freeze an RTL change needs a
reason from a report, a review or a failing test. The first change since,
at commit afe67b0, loads the test access port's registers and the MBIST
settle counter from two-way selects, because the equivalence report showed
an unknown value in their reference (*Equivalence with unknowns free*).
The second, at commit bbd99a5, registers only the varying fields of the
crossbar requests and the plane queue messages, because the capture test
found registers that held constants (*Constant registers removed*).
The third, at commit b2d6740, closes a plane whose registered congestion
level is 15, because the specification changed. It is made in the layout
on spare cells, in metal alone (*Closed planes in metal alone*).
Release 1.4, the 900 MHz grade, lays out the RTL of release 1.3 anew and
changes no RTL (*The 900 MHz grade*). Release 1.5 changes the RTL a fourth
and fifth time, at commits 6e972f7 and d34c2f3, because the power split of
release 1.4 showed register groups clocked on cycles where they hold: each
now has clock gates of its own (*Power and area recovery*). Commit 8b9e281
keeps the conflict queue entries in a packed array, because sign-off's
reading of the RTL made the gated entries a memory that it cannot map.
Release 1.6 keeps release 1.5's RTL and layout and adds tests and
checks (*Verification gaps closed*). Release 1.7 reviews that layout
before tapeout and changes no RTL, constraint or layout (*Tapeout review
of release 1.7*). Release 1.8 changes the RTL a sixth time, at commit
94e8e86, because new tests showed a bank sending four credit messages in
six cycles and a write that took effect answered ERROR across a ring
reset: each bank has six return places, and the register bridge keeps its
answer through a ring reset (*Return places, ring reset answer and the
peak workload*). Release 1.9 changes the RTL a seventh time, at commit
bb90c99, because new tests showed grants without bank conflicts taking up
to 32 edges after planes had closed: the collector takes a message for
each eligible plane, and the input ports close while a backlog drains
(*Messages left waiting after closed planes*).

At synthesis, WNS and TNS are timed at the slow corner (SS, 0.63 V, 100 C)
in functional mode with ideal clocks and wires estimated by fan-out,
before any buffering or repair. Hold, overflow and DRC have no figure until
the design is placed and routed. Cell area is the standard cell area alone.
The twelve register files add 3,119 um2 by their Liberty.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - CONFLICT_DEPTH 8
     - synthesis
     - -89
     - -24,986
     -
     -
     -
     - 6,489
     - First synthesis and the conflict queue depth
   * - CONFLICT_DEPTH 10
     - synthesis
     - -85
     - -14,084
     -
     -
     -
     - 7,054
     - First synthesis and the conflict queue depth
   * - CONFLICT_DEPTH 10, RTL of c2ad734
     - synthesis
     - -79
     - -1,964
     -
     -
     -
     - 7,027
     - First synthesis and the conflict queue depth
   * - first route
     - detailed routing, stopped at pin access
     - 12.6
     - 0
     - 10.0
     - 0
     - 650 pins without access
     - -
     - Pin access at the register files
   * - register files on the M4 track grid
     - detailed routing
     - 73.8
     - 0
     - 10.1
     - 0
     - 347
     - -
     - Pin access at the register files
   * - register file pins midway between M5 tracks
     - detailed routing
     - 59.2
     - 0
     - 10.1
     - 0
     - 27
     - -
     - Pin access at the register files
   * - fixed pin offsets, first sign-off
     - GDS and sign-off
     - 61.4
     - 0
     - -39.9
     - 0
     - 0
     - 7,950
     - Sign-off of the routed design
   * - port buffers, register file clock buffers, shift mode repair
     - hand-off views and sign-off
     - 84.4
     - 0
     - 6.3
     - 0
     - 0
     - 8,651
     - Sign-off of the routed design
   * - register files moved towards the centre line for their pin offsets
     - hand-off views and sign-off
     - 68.7
     - 0
     - 8.2
     - 0
     - 0
     - 8,635
     - Sign-off of the routed design
   * - project checks of the final netlist
     - project checks
     - -
     - -
     - -
     - -
     - -
     - 8,635
     - Project checks of the final netlist
   * - first full sign-off, from an empty build
     - GDS and full sign-off, ir failed
     - 68.7
     - 0
     - 8.2
     - 0
     - 0
     - 8,635
     - Full sign-off
   * - register files at the specification's power, chains ending on reset flops
     - GDS and full sign-off, SIGNOFF PASS
     - 103.8
     - 0
     - 8.6
     - 0
     - 0
     - 8,697
     - Full sign-off
   * - TAP and MBIST registers from two-way selects, exceptions narrowed to their registers
     - placement, stopped in the scan stitch
     - -
     - -
     - -
     - -
     - -
     - -
     - Full sign-off
   * - chain ends taken from the next band, test_mode nets repaired
     - GDS and sign-off without the bench checks, sdc failed
     - 75.1
     - 0
     - 8.9
     - 0
     - 0
     - 8,523
     - Full sign-off; Exceptions by mode and endpoint
   * - closure run: reset bounds end at the clock gate enables too, from an empty build
     - GDS and full sign-off, SIGNOFF PASS; project clock check failed
     - 75.1
     - 0
     - 8.9
     - 0
     - 0
     - 8,523
     - Full sign-off; Project checks of the final netlist
   * - release run of the same layout from a clean clone (commit a3af1a2), checks stopped
     - GDS and full sign-off at the release bars, SIGNOFF PASS
     - 75.1
     - 0
     - 8.9
     - 0
     - 0
     - 8,523
     - Releases
   * - closure run, register file clocks nearer the mean arrival, from an empty build
     - GDS and full sign-off, SIGNOFF PASS
     - 86.3
     - 0
     - 9.0
     - 0
     - 0
     - 8,493
     - Full sign-off; Timing reports against sign-off
   * - release 1.0, the rebalanced layout from a clean clone (commit 18b4b80)
     - GDS and full sign-off at the release bars, SIGNOFF PASS; checks pass
     - 86.3
     - 0
     - 9.0
     - 0
     - 0
     - 8,493
     - Releases
   * - MBIST runs on the synthesized netlist, two-state model (commit ccc24b3)
     - project check, failed: every register file failed its March test
     - -
     - -
     - -
     - -
     - -
     - -
     - MBIST on the synthesized netlist
   * - netlist benches in the four-state simulator, scan capture test (commit 611fc54)
     - project checks on the release 1.0 layout, 9 of 9 pass
     - -
     - -
     - -
     - -
     - -
     - 8,493
     - MBIST on the synthesized netlist; Scan capture test
   * - release 1.1, the same layout from a clean clone (commit 6ff719d)
     - GDS and full sign-off at the release bars, SIGNOFF PASS; checks pass, 9 of 9
     - 86.3
     - 0
     - 9.0
     - 0
     - 0
     - 8,493
     - Releases
   * - constant registers removed, CONFLICT_DEPTH 11 (commit bbd99a5)
     - synthesis; the check of constant registers passes
     - -171
     - -45,428
     - -
     - -
     - -
     - 6,963
     - Constant registers removed
   * - spares stage, outline sized from the smaller netlist (239 rows)
     - GDS; spare flop clocks found open, outline not the frozen one
     - 62.8 (router)
     - 0
     - 9.8 (router)
     - 0
     - 0
     - -
     - Spare cells and the closure of release 1.2
   * - frozen outline with the spares counted, spare flop clocks tied
     - detailed routing, sign-off slack, electrical and clocks
     - 81.8
     - 0
     - 8.2
     - 0
     - 0
     - -
     - Spare cells and the closure of release 1.2
   * - ECO stage, hold margin 13 ps and 10 ps with every end padded
     - ECO stage, 951 and 582 hold buffers, not kept
     - 90.1 (router)
     - 0
     - 13.6, 12.8 (router)
     - 0
     - 0
     - -
     - Spare cells and the closure of release 1.2
   * - closure run of release 1.2, ECO stage repairing only missed ends (commit f94ee1b)
     - GDS and full sign-off, SIGNOFF PASS; checks pass, 10 of 10
     - 98.4
     - 0
     - 9.5
     - 0
     - 0
     - 8,534
     - Spare cells and the closure of release 1.2
   * - release 1.2, the closure layout from a clean clone (commit d414a7c)
     - GDS and full sign-off at the release bars, SIGNOFF PASS; checks pass, 10 of 10
     - 98.4
     - 0
     - 9.5
     - 0
     - 0
     - 8,534
     - Releases

   * - base layout, release 1.2's commit d414a7c built by make base
     - final database; its DEF has release 1.2's checksum, so release 1.2's figures hold for it (not signed off again)
     - -
     - -
     - -
     - -
     - -
     - -
     - Closed planes in metal alone
   * - closed planes patched on spares in metal alone, closure run (commit e2f01fc)
     - GDS and full sign-off with the frozen check, SIGNOFF PASS; checks pass, 10 of 10
     - 98.4
     - 0
     - 10.3
     - 0
     - 0
     - 8,534
     - Closed planes in metal alone
   * - release 1.3, base, patch and sign-off from a clean clone (commit 41068cf)
     - GDS and full sign-off at the release bars with the frozen check, SIGNOFF PASS; checks pass, 10 of 10
     - 98.4
     - 0
     - 10.3
     - 0
     - 0
     - 8,534
     - Releases

   * - first placement at 1.111 ns, release 1.3 RTL synthesized for 1.111 ns
     - placement, ideal clocks
     - 67.8
     - 0
     - -
     - -
     - -
     - -
     - The 900 MHz grade
   * - control: release 1.3's netlist synthesized for 1.25 ns, placed at 1.111 ns
     - placement, ideal clocks
     - 53.3
     - 0
     - -
     - -
     - -
     - -
     - The 900 MHz grade
   * - first full layout at 1.111 ns with release 1.3's grid (files of commit 7fa6091)
     - GDS and full sign-off, PASS but for the record of release 1.3; checks pass, 10 of 10; VSS 2.85% at 1.25 times
     - 94.3
     - 0
     - 5.8
     - 0
     - 0
     - 8,612
     - The 900 MHz grade
   * - register file straps widened (grid work, own build folder)
     - layout to views, sign-off power and ir only; VSS 2.68% at 1.25 times
     - -
     - -
     - -
     - -
     - 0
     - -
     - The 900 MHz grade
   * - first closure run, straps widened and M9 filled at the ends (commit 960c8f1)
     - GDS and full sign-off with --record, SIGNOFF PASS; checks fail on the clk spread (43.5 ps of 40)
     - 87.9
     - 0
     - 10.2
     - 0
     - 0
     - 8,588
     - The 900 MHz grade
   * - tree skew bound 15 and 20 ps (own build folders)
     - final database and the clock check; the same tree, spread 30.1 ps
     - 91.9 (router)
     - 0
     - 10.3 (router)
     - 0
     - 0
     - -
     - The 900 MHz grade
   * - tree skew bound 20 ps (commit 87959e8), closure and release runs
     - stopped in sign-off when the deck showed M5.W.2 markers on the 0.504 um straps
     - -
     - -
     - -
     - -
     - -
     - -
     - The 900 MHz grade
   * - closure run of release 1.4, 0.408 um straps (commit 76060e0)
     - GDS and full sign-off with --record, SIGNOFF PASS; checks pass, 10 of 10
     - 97.6
     - 0
     - 9.2
     - 0
     - 0
     - 8,573
     - The 900 MHz grade
   * - release 1.4 from a clean clone (commit 76060e0)
     - GDS and full sign-off at the release bars, SIGNOFF PASS, record 19 of 19; checks pass, 10 of 10
     - 97.6
     - 0
     - 9.2
     - 0
     - 0
     - 8,573
     - Releases
   * - release 1.4 rebuilt from its commit, power item alone
     - sign-off power 83.533 mW, split by group and unit
     - -
     - -
     - -
     - -
     - 0
     - 8,573
     - Power and area recovery
   * - entry clock gates (commit 6e972f7), release 1.4 outline
     - layout to the final database, sign-off power 78.700 mW
     - -
     - -
     - -
     - -
     - 0
     - -
     - Power and area recovery
   * - all register group gates, new outline (commit f9d10a2)
     - sign-off power 73.128 mW, slack and clocks; project clock check fails (44.0 ps at SS)
     - 64.3
     - 0
     - 7.8
     - 0
     - 0
     - -
     - Power and area recovery
   * - register file clock buffers before the tree, skew bound 20 and 25 ps (own build folders)
     - final database and the clock check: 15.8 and 26.9 ps at SS
     - 85.1 and 78.3 (router)
     - 0
     - 10.1 (router)
     - 0
     - 0
     - -
     - Power and area recovery
   * - skew bound 25 ps, routed repair to 50 ps (commit 8c08190)
     - sign-off power 72.481 mW, slack, electrical and ir
     - 70.6
     - 0
     - 5.8
     - 0
     - 0
     - -
     - Power and area recovery
   * - closure run (commit d69e151)
     - stopped after sign-off's RTL check failed on the entry array read as a memory
     - -
     - -
     - -
     - -
     - -
     - -
     - Power and area recovery
   * - closure run, entries packed (commit 34dc5f4)
     - full sign-off with --record, SIGNOFF FAIL: electrical, trst_n without a port buffer; checks pass, 10 of 10; power 72.583 mW
     - 59.9
     - 0
     - 10.0
     - 0
     - 0
     - 7,980
     - Power and area recovery
   * - power recovery by downsizing in the routed repair (own build folder, commit 34dc5f4)
     - sign-off power 72.467 mW and slack; not taken
     - 58.1
     - 0
     - 9.8
     - 0
     - 0
     - -
     - Power and area recovery
   * - closure run of release 1.5, port buffers kept (commit 536d2fd)
     - GDS and full sign-off with --record, SIGNOFF PASS with both goals; checks pass, 10 of 10; power 72.675 mW
     - 55.9
     - 0
     - 9.9
     - 0
     - 0
     - 7,999
     - Power and area recovery
   * - release 1.5 from a clean clone (commit edf5408)
     - GDS and full sign-off at the release bars, SIGNOFF PASS with both goals, record 19 of 19; checks pass, 10 of 10
     - 55.9
     - 0
     - 9.9
     - 0
     - 0
     - 7,999
     - Releases
   * - testbench, coverage and mutants with the second bench (commit d2450b8)
     - sign-off design, bench, coverage and mutants; 30 of 30 and 19 of 20 caught
     - -
     - -
     - -
     - -
     - -
     - -
     - Verification gaps closed
   * - closure run of release 1.6 on release 1.5's layout (commit d2450b8)
     - GDS and full sign-off with --record, SIGNOFF PASS with both goals; checks pass, 10 of 10; figures equal release 1.5's
     - 55.9
     - 0
     - 9.9
     - 0
     - 0
     - 7,999
     - Verification gaps closed
   * - release 1.6 from a clean clone (commit c0c5972)
     - GDS and full sign-off at the release bars, SIGNOFF PASS with both goals, record 19 of 19, release 1.5's final DEF; checks pass, 10 of 10
     - 55.9
     - 0
     - 9.9
     - 0
     - 0
     - 7,999
     - Releases

   * - DRC at sign-off seeds 2 to 5, release 1.5's layout (commit c8a3031)
     - sign-off drc, 47 windows each, 136 of 231 with the default draw; no judged marker
     - -
     - -
     - -
     - -
     - 0
     - -
     - Tapeout review of release 1.7
   * - the flow's deck on the other 95 windows, release 1.5's layout (commit 075bf4b)
     - the KLayout deck outside sign-off; 5,312 M4.W.3 markers on the grid's vias onto the register file bars, a rule outside the stock classes
     - -
     - -
     - -
     - -
     - 5,312
     - -
     - Tapeout review of release 1.7
   * - mutants at seeds 2, 3 and 4 (commits c8a3031 and 075bf4b)
     - sign-off mutants, before and after the new checks: 27, 26, 28 of 30 and 20, 18, 17 of 20 become 28, 28, 29 and 20, 19, 19
     - -
     - -
     - -
     - -
     - -
     - -
     - Tapeout review of release 1.7
   * - bar via pads trimmed, laid out again from the grid stage (commit a9339d3)
     - the same placement and routing as release 1.5; the flow's deck on all 231 windows, no marker outside the stock classes but window-cut latch-up boxes
     - -
     - -
     - -
     - -
     - 0
     - -
     - Tapeout review of release 1.7
   * - closure run of release 1.7 (commit a9339d3)
     - GDS, scan shift views and full sign-off with --record, SIGNOFF PASS with both goals and faults 10 of 10; checks pass, 10 of 10; figures equal release 1.5's
     - 55.9
     - 0
     - 9.9
     - 0
     - 0
     - 7,999
     - Tapeout review of release 1.7
   * - release 1.7 from a clean clone (commit 8de38de)
     - GDS and full sign-off at the release bars, SIGNOFF PASS with both goals, faults 10 of 10, record 19 of 19, the closure run's final DEF; checks pass, 10 of 10
     - 55.9
     - 0
     - 9.9
     - 0
     - 0
     - 7,999
     - Releases
   * - new latency, ring reset and sustained run checks on the release 1.7 RTL (commits 880e118 and 85737b6)
     - testbench: one bank at full rate, full rate without bank conflicts and a ring reset across a write fail; the register file check fails on the old sustained stimulus
     - -
     - -
     - -
     - -
     - -
     - -
     - Return places, ring reset answer and the peak workload
   * - first layout with six return places (commit 94e8e86)
     - GDS and sign-off's layout and timing checks, all pass; make check_clocks fails, clk spread 40.8 ps at SS
     - 68.0
     - 0
     - 9.7
     - 0
     - 0
     - 8,382
     - Return places, ring reset answer and the peak workload
   * - tree wires of 60 um at most (commit ad3555f)
     - GDS and sign-off's layout and timing checks, all pass; checks pass, 10 of 10, clk spread 23.7 ps
     - 62.3
     - 0
     - 9.3
     - 0
     - 0
     - 8,348
     - Return places, ring reset answer and the peak workload
   * - closure run of release 1.8 (commit f64aee5)
     - full sign-off with --record, SIGNOFF FAIL on the planted utilization fault alone (9 of 10); checks pass, 10 of 10; the flow's deck on the other 184 windows, only stock rules and window-cut latch-up boxes
     - 62.3
     - 0
     - 9.3
     - 0
     - 0
     - 8,348
     - Return places, ring reset answer and the peak workload
   * - utilization fault on INVx4 (commit 9e72c19)
     - sign-off faults item alone, 10 of 10
     - -
     - -
     - -
     - -
     - -
     - -
     - Return places, ring reset answer and the peak workload
   * - release 1.8 from a clean clone (commit 17c9c66)
     - GDS and full sign-off at the release bars, SIGNOFF PASS with both goals, faults 10 of 10, record 19 of 19, the closure run's final DEF; checks pass, 10 of 10
     - 62.3
     - 0
     - 9.3
     - 0
     - 0
     - 8,348
     - Releases
   * - first mend at 237 rows (collector hold alone, RTL not committed)
     - detailed routing and ECO, the router's own timer after the ECO stage; superseded when the review's cases failed
     - 53.9
     - 0
     - 10.2
     - 0
     - 0
     -
     - Messages left waiting after closed planes
   * - trial layout at 236 rows (commits bb90c99, 1247b01)
     - sign-off slack and electrical alone, both pass
     - 54.1
     - 0
     - 9.4
     - 0
     - 0
     - 8,454
     - Messages left waiting after closed planes
   * - full sign-off without --record on the same layout
     - SIGNOFF FAIL on the record item alone (excepted endpoints 3,246 against 3,172), 29 passed, faults 10 of 10; checks pass, 10 of 10
     - 54.1
     - 0
     - 9.4
     - 0
     - 0
     - 8,454
     - Messages left waiting after closed planes
   * - closure run of release 1.9 (commit 037f0e8)
     - full sign-off with --record, SIGNOFF PASS; checks pass, 10 of 10
     - 54.1
     - 0
     - 9.4
     - 0
     - 0
     - 8,454
     - Messages left waiting after closed planes
   * - release 1.9 from a clean clone (commit 122e886)
     - GDS and full sign-off at the release bars, SIGNOFF PASS with both goals, faults 10 of 10, record 19 of 19, the closure run's final DEF; checks pass, 10 of 10
     - 54.1
     - 0
     - 9.4
     - 0
     - 0
     - 8,454
     - Releases

From global routing on, WNS and TNS are those of the functional mode at SS
with propagated clocks, and hold WNS is the worst of both modes at SS, TT
and FF. Runs that reached sign-off take its figures, the others the
flow's own report at global routing, where the wires are estimated from the
routes. DRC counts the router's markers after detailed routing, and from
release 1.7 on the markers of the KLayout deck that sign-off judges.
