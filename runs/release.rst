Releases
========

Release 1.0
-----------

The release run rebuilds the block from a clean clone of the repository
into an empty build folder with ``make signoff SIGNOFF_FLAGS=--release``,
four threads and eight for detailed routing. ``--release`` holds the run
to the release bars, at which nothing may be open and the record check
must find every main figure within 2% of ``runs/signoff.csv`` (a slack
within 2% of the period), which the closure run wrote.

First release run of 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

The first release run (commit a3af1a2) rebuilt the layout of the first
closure run (commit cd4092b) bit for bit: its final DEF and synthesized
netlist have the same checksums. Sign-off gave:

.. code-block:: text

   PASS  record       19 of 19 items passed
           setup_slack_ns pass 0.075094, recorded as 0.075094 (within 0.025)
           hold_slack_ns pass 0.008888, recorded as 0.008888 (within 0.025)
           excepted_endpoints pass 2802, recorded as 2802 (within 0.02)
   SIGNOFF PASS westport_clc: 30 passed; not applicable: frozen, antenna, levels, faults

Its project checks were stopped after the scan check, because the same
layout had already failed the project's clock check in the closure run
(run record *Project checks of the final netlist*). The register file
clocks were rebalanced (commit 54a25fc), the closure run was made again
and recorded (commit 18b4b80), and the release was run again on that.

Release run of 1.0
~~~~~~~~~~~~~~~~~~

The release run (commit 18b4b80, a clean clone into an empty build folder)
rebuilt the layout of the closure run on the rebalanced clocks (commit
54a25fc) bit for bit: the final DEFs have the same checksum. Every
recorded figure equals the closure run's.

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, placement, grid, equiv, crossings, lvs,
         macros, rtl, coverage, parasitics, electrical, slack, corners, bench, power,
         routing, exceptions, constrained, clocks, sdc, ir, gatesim, drc, mutants, goals
   PASS  record       19 of 19 items passed
           setup_slack_ns 0.086296, recorded as 0.086296 (within 0.025)
           hold_slack_ns 0.008964, recorded as 0.008964 (within 0.025)
           power_mw 73.804, recorded as 73.804 (within 1.48)
           excepted_endpoints 2802, recorded as 2802 (within 0.02)
   PASS  ir           2 of 2 items passed
           drop/VDD 1.5429 % (at most 2.4), 10.8 mV at g_bank[2].u_bank.u_sram.u_macro (73.012, 49.104)
           drop/VSS 2.0293 % (at most 2.4), 14.2 mV at g_bank[7].u_bank.u_sram.u_macro (329.458, 48.72)
   SIGNOFF PASS westport_clc: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Closure run (54a25fc)
     - Release run (18b4b80)
   * - setup, func and shift at SS (ps)
     - 86.3, 414.5
     - 86.3, 414.5
   * - hold, worst of both modes (ps)
     - 9.0 at FF
     - 9.0 at FF
   * - die, cell area (um2)
     - 22,418, 8,493
     - 22,418, 8,493
   * - synthesized and placed cells
     - 48,956, 55,619
     - 48,956, 55,619
   * - power (mW)
     - 73.8
     - 73.8
   * - VDD, VSS drop at the workload's power
     - 1.54%, 2.03%
     - 1.54%, 2.03%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - lines and branches covered
     - 99.5%, 95.3%
     - 99.5%, 95.3%
   * - project checks
     - 7 of 7 pass
     - 7 of 7 pass

``make checks`` then ran on the release build itself and passed:

.. code-block:: text

   scan_shift: PASS, 16 chains and 11182 flops shifted with their listed length and polarity
   mbist: PASS test=mbist,seed=10 in 460 s
   mbist: PASS test=mbist_fault,seed=11,sram_fault=bank5,plane2,fault_bits=420 in 59 s
   xprop: PASS, no control output unknown after reset
   flavours: LVT 4518 (8.1%), RVT 49574 (89.1%), SLVT 1527 (2.7%)
   clk        10957     198.7     213.9     236.5      37.8      40.0  ok
   check_views: PASS, pins and port budgets of build/westport_clc/views/westport_clc.lef and 2 timing models
   checks: PASS, 7 checks on build/westport_clc/pnr/11_final.odb

CI (``.ci/run`` in a clean clone with an empty HOME) passed 6 of 6 steps
at commit 434beb2, in 20 minutes beside the release run's checks.

What the release holds open is listed in the README: one equivalent
mutant, 9.0 ps of hold at FF, timing reports a few ps more pessimistic
than sign-off, functional-only timing models, and the estimates that rest
on the register files' typical-only views and the specification's power
figures. No ATPG was run, and the scan test shifts only.

Release 1.1
-----------

Release 1.1 adds the scan capture test and MBIST on the synthesized
netlist to ``make checks``, and moves the netlist simulations to the
four-state simulator (run records *Scan capture test* and *MBIST on the
synthesized netlist*). No design file changed since release 1.0, so no
closure run was needed, and the record check compares with the closure
run of release 1.0.

The release run (commit 6ff719d, a clean clone into an empty build folder,
``make signoff SIGNOFF_FLAGS=--release THREADS=4``, 57 minutes) rebuilt
the layout of release 1.0 bit for bit: the final DEF and the synthesized
netlist have the same checksums as the closure run's. Every recorded
figure equals the closure run's.

.. code-block:: text

   PASS  record       19 of 19 items passed
           setup_slack_ns 0.086296, recorded as 0.086296 (within 0.025)
           hold_slack_ns 0.008964, recorded as 0.008964 (within 0.025)
           power_mw 73.804, recorded as 73.804 (within 1.48)
   PASS  ir           2 of 2 items passed
           drop/VDD 1.5429 % (at most 2.4), 10.8 mV at g_bank[2].u_bank.u_sram.u_macro (73.012, 49.104)
           drop/VSS 2.0293 % (at most 2.4), 14.2 mV at g_bank[7].u_bank.u_sram.u_macro (329.458, 48.72)
   SIGNOFF PASS westport_clc: 30 passed; not applicable: frozen, antenna, levels, faults

``make checks`` then ran on the release build and passed, 9 of 9:

.. code-block:: text

   scan_shift: PASS, 16 chains and 11182 flops shifted with their listed length and polarity
   scan_capture: PASS, 64 patterns, 697018 chain bits and 22144 output bits compared with
     no mismatch, 18630 unknown, 11100 of 11182 scan flops captured both values
   mbist_netlist: PASS, 2 runs on build/westport_clc/checks/netlist/westport_clc_sim.v
   mbist_netlist: PASS, 2 runs on build/westport_clc/checks/netlist/westport_clc_synth_sim.v
   xprop: PASS, no control output unknown after reset
   flavours: LVT 4518 (8.1%), RVT 49574 (89.1%), SLVT 1527 (2.7%)
   clk        10957     198.7     213.9     236.5      37.8      40.0  ok
   check_views: PASS, pins and port budgets of build/westport_clc/views/westport_clc.lef and 2 timing models
   checks: PASS, 9 checks on build/westport_clc/pnr/11_final.odb

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (18b4b80)
     - Release 1.1 (6ff719d)
   * - setup, func and shift at SS (ps)
     - 86.3, 414.5
     - 86.3, 414.5
   * - hold, worst of both modes (ps)
     - 9.0 at FF
     - 9.0 at FF
   * - die, cell area (um2)
     - 22,418, 8,493
     - 22,418, 8,493
   * - power (mW), VDD and VSS drop
     - 73.8, 1.54%, 2.03%
     - 73.8, 1.54%, 2.03%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - project checks
     - 7 of 7 pass, about 25 minutes
     - 9 of 9 pass, under 2 minutes
   * - scan capture, 64 patterns
     - not run
     - 697,018 chain bits and 22,144 output bits, no mismatch
   * - MBIST on the synthesized netlist
     - failed in the two-state model
     - both runs pass

CI (``.ci/run`` in a clean clone with an empty HOME) passed 7 of 7 steps
at commit 6ff719d in 16 minutes, beside the release run.

Release 1.2
-----------

Release 1.2 removes the constant registers from the RTL, sets
CONFLICT_DEPTH to 11, adds the spare cells and the ECO stage, and adds the
check of constant registers to ``make checks`` (run records *Constant
registers removed* and *Spare cells and the closure of release 1.2*). The
closure run at commit f94ee1b recorded its figures in
``runs/signoff.csv``.

The release run (commit d414a7c, a clean clone into an empty build folder,
``make signoff SIGNOFF_FLAGS=--release THREADS=4``, 67 minutes beside a CI
run) rebuilt the closure run's layout bit for bit: the synthesized netlist
and the final DEF have the same checksums. Every recorded figure equals
the closure run's.

.. code-block:: text

   PASS  record       19 of 19 items passed
           setup_slack_ns 0.09838, recorded as 0.09838 (within 0.025)
           hold_slack_ns 0.009525, recorded as 0.009525 (within 0.025)
           power_mw 73.973, recorded as 73.973 (within 1.48)
   PASS  ir           2 of 2 items passed
           drop/VDD 1.549 % (at most 2.4), 10.8 mV at g_bank[5].u_bank.u_sram.u_macro (261.922, 49.104)
           drop/VSS 2.0413 % (at most 2.4), 14.3 mV at g_bank[7].u_bank.u_sram.u_macro (329.458, 48.72)
   SIGNOFF PASS westport_clc: 30 passed; not applicable: frozen, antenna, levels, faults

``make checks`` then ran on the release build and passed, 10 of 10:

.. code-block:: text

   constant registers: PASS, none of 11210 register bits is constant
   scan_shift: PASS, 16 chains and 11148 flops shifted with their listed length and polarity
   scan_capture: PASS, 64 patterns, 695332 chain bits and 22144 output bits compared with
     no mismatch, 18140 unknown, 11112 of 11148 scan flops captured both values
   mbist_netlist: PASS, 2 runs on build/westport_clc/checks/netlist/westport_clc_sim.v
   mbist_netlist: PASS, 2 runs on build/westport_clc/checks/netlist/westport_clc_synth_sim.v
   xprop: PASS, no control output unknown after reset
   flavours: LVT 3612 (6.4%), RVT 51202 (90.8%), SLVT 1558 (2.8%)
   clk        10923     193.4     209.0     225.0      31.6      40.0  ok
   check_views: PASS, pins and port budgets of build/westport_clc/views/westport_clc.lef and 2 timing models
   checks: PASS, 10 checks on build/westport_clc/pnr/11_final.odb

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (6ff719d)
     - Release 1.2 (d414a7c)
   * - setup, func and shift at SS (ps)
     - 86.3, 414.5
     - 98.4, 318.6
   * - hold, worst of both modes (ps)
     - 9.0 at FF
     - 9.5 at FF
   * - die, cell area (um2)
     - 22,418, 8,493
     - 22,418, 8,534
   * - power (mW), VDD and VSS drop
     - 73.8, 1.54%, 2.03%
     - 74.0, 1.55%, 2.04%
   * - synthesized and placed cells
     - 48,956, 55,619
     - 47,913, 56,372 (1,088 spares)
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - project checks
     - 9 of 9
     - 10 of 10

CI (``.ci/run`` in a clean clone with an empty HOME) passed, 7 of 7, at
commit d414a7c in 18 minutes, beside the release run.

Release 1.3
-----------

Release 1.3 makes the closed-plane change of the specification on the
layout of release 1.2 in the metal and via layers alone (run record
*Closed planes in metal alone*). The closure run at commit e2f01fc
recorded its figures in ``runs/signoff.csv``.

The release run (commit 41068cf, a clean clone into an empty build folder,
``make signoff SIGNOFF_FLAGS=--release``, 74 minutes beside a CI run)
rebuilt the base from commit d414a7c with its checksum, synthesized the
new RTL, patched the base and ran sign-off. Its synthesized netlist and
final DEF have the closure run's checksums, and every recorded figure
equals the closure run's.

.. code-block:: text

   base: PASS, build/westport_clc/base/src/build/westport_clc/pnr/11_final.def
     has release 1.2's checksum 71e173118328b70ce60978317d45ed0bc782d0ee322b733d317f0b9380068a8a
   PASS  frozen       7 of 7 items passed
           cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 42
   PASS  record       19 of 19 items passed
           setup_slack_ns 0.09838, recorded as 0.09838 (within 0.025)
           hold_slack_ns 0.010272, recorded as 0.010272 (within 0.025)
           power_mw 73.973, recorded as 73.973 (within 1.48)
           synth_cells 47796, recorded as 47796 (within 956)
   SIGNOFF PASS westport_clc: 31 passed; not applicable: antenna, levels, faults

``make checks`` then ran on the release build and passed, 10 of 10:

.. code-block:: text

   constant registers: PASS, none of 11210 register bits is constant
   scan_shift: PASS, 16 chains and 11148 flops shifted with their listed length and polarity
   scan_capture: PASS, 64 patterns, 695332 chain bits and 22144 output bits compared with
     no mismatch, 18140 unknown, 11112 of 11148 scan flops captured both values
   mbist_netlist: PASS, 2 runs on build/westport_clc/checks/netlist/westport_clc_sim.v
   mbist_netlist: PASS, 2 runs on build/westport_clc/checks/netlist/westport_clc_synth_sim.v
   xprop: PASS, no control output unknown after reset
   flavours: LVT 3612 (6.4%), RVT 51202 (90.8%), SLVT 1558 (2.8%)
   clk        10923     193.4     209.0     225.0      31.6      40.0  ok
   checks: PASS, 10 checks on build/westport_clc/pnr/11_final.odb

The Makefile of commit 41068cf read the layout mode before its default
was set, so its ``make signoff`` left out the listing of compare points.
``make netlist_change`` was run on the release build afterwards and gave
the closure run's 57 points. Commit cda47d3 sets the default first.

Two earlier attempts from clean clones stopped before sign-off, on the
make graph of the patched layout: the drop estimate found no bump list,
which came only with the old full flow (commit 8358bcd copies it with the
placement), and sign-off found no synthesized netlist, which the patch
does not need (commit 41068cf builds it first).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (d414a7c)
     - Release 1.3 (41068cf)
   * - setup, func and shift at SS (ps)
     - 98.4, 318.6
     - 98.4, 319.0
   * - hold, worst of both modes (ps)
     - 9.5 at FF
     - 10.3 at FF
   * - die, cell area (um2)
     - 22,418, 8,534
     - 22,418, 8,534
   * - power (mW), VDD and VSS drop
     - 74.0, 1.55%, 2.04%
     - 74.0, 1.55%, 2.04%
   * - synthesized and placed cells
     - 47,913, 56,372 (1,088 spares)
     - 47,796, 56,372 (12 spares taken, 1,076 left)
   * - frozen against release 1.2
     - not applicable
     - 0 cells added, removed, resized or moved, 42 nets rerouted
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - project checks
     - 10 of 10
     - 10 of 10

Release 1.4
-----------

Release 1.4 is the 900 MHz grade, a new layout of all layers built from
the RTL of release 1.3 (run record *The 900 MHz grade*). The closure run
at commit 76060e0 (``make signoff SIGNOFF_FLAGS=--record``) wrote its
figures into ``runs/signoff.csv`` after the release run had started, so
the release run's record check compared against the record of the first
closure run (commit 960c8f1, with 0.504 um straps and a tree bound of
25 ps), within its 2% (2% of the period for slacks).

The release run (commit 76060e0, a clean clone into an empty build folder,
``make signoff SIGNOFF_FLAGS=--release``, 76 minutes to the sign-off
verdict beside the closure run) synthesized the RTL, laid it out in full
and ran sign-off. Its synthesized netlist and final DEF have the closure
run's checksums (DEF SHA-256
8a868684788808153c278a911e3511968c58e60bf46d155b2ff078e2f03b2803), and its
figures equal the closure run's.

.. code-block:: text

   PASS  goals        4 of 4 items passed
   PASS  record       19 of 19 items passed
   figures: ... power_mw=83.533 period_ns=1.111 setup_slack_ns=0.097603
     hold_slack_ns=0.009229 ... max_delays_ns=1.111
   SIGNOFF PASS westport_clc: 30 passed; not applicable: frozen, antenna, levels, faults

``make checks`` then ran on the release build and passed, 10 of 10:

.. code-block:: text

   constant registers: PASS, none of 11210 register bits is constant
   scan_shift: PASS, 16 chains and 11148 flops shifted with their listed length and
     polarity
   scan_capture: PASS, 64 patterns, 694091 chain bits and 22144 output bits compared with
     no mismatch, 19381 unknown, 11112 of 11148 scan flops captured both values
   mbist_netlist: PASS, 2 runs on build/westport_clc/checks/netlist/westport_clc_sim.v
   mbist_netlist: PASS, 2 runs on
     build/westport_clc/checks/netlist/westport_clc_synth_sim.v
   xprop: PASS, no control output unknown after reset
   flavours: LVT 4913 (8.7%), RVT 49309 (87.6%), SLVT 2093 (3.7%)
   clk        10923     206.8     224.1     246.1      39.3      40.0  ok
   check_floorplan: starting utilization: ok (51.83% against 52.0%)
   checks: PASS, 10 checks on build/westport_clc/pnr/11_final.odb

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (41068cf)
     - Release 1.4 (76060e0)
   * - clk period
     - 1.25 ns
     - 1.111 ns
   * - setup, func and shift at SS (ps)
     - 98.4, 319.0
     - 97.6, 334.7
   * - hold, worst of both modes (ps)
     - 10.3 at FF
     - 9.2 at FF
   * - die, cell area (um2)
     - 22,418, 8,534
     - 22,418, 8,573
   * - power (mW), VDD and VSS drop
     - 74.0, 1.55%, 2.04%
     - 83.5, 1.63%, 1.92%
   * - synthesized and placed cells
     - 47,796, 56,372 (12 spares taken, 1,076 left)
     - 47,911, 56,315 (1,088 spares)
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20


Release 1.5
-----------

Release 1.5 is the power and area recovery at the 900 MHz grade, a new
layout of all layers (run record *Power and area recovery*). The closure
run at commit 536d2fd (``make signoff SIGNOFF_FLAGS=--record``) gave
SIGNOFF PASS with both goals met and wrote ``runs/signoff.csv``, which
commit edf5408 holds.

The release run (commit edf5408, a clean clone into an empty build folder,
``make signoff SIGNOFF_FLAGS=--release``, 62 minutes to the sign-off
verdict beside a CI run) synthesized the RTL, laid it out in full and ran
sign-off. Its synthesized netlist and final DEF have the closure run's
checksums (DEF SHA-256
142b1b4c51c29b07dafa943c775105f54b0da47abdb50ae2d946494b3b12cdc2), and its
figures equal the closure run's.

.. code-block:: text

   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   figures: ... synth_cells=39527 die_area_um2=20821 cell_area_um2=7999.3 power_mw=72.675
     period_ns=1.111 setup_slack_ns=0.055853 hold_slack_ns=0.009903 ...
   SIGNOFF PASS westport_clc: 30 passed; not applicable: frozen, antenna, levels, faults

``make checks`` then ran on the release build and passed, 10 of 10:

.. code-block:: text

   constant registers: PASS, none of 11210 register bits is constant
   scan_shift: PASS, 16 chains and 11148 flops shifted with their listed length and polarity
   scan_capture: PASS, 64 patterns, 695572 chain bits and 22144 output bits compared with no mismatch, 17900 unknown, 10370 of 11148 scan flops captured both values
   check_mbist_netlist: PASS on build/westport_clc/pnr/westport_clc.v
   check_mbist_synth: PASS on build/westport_clc/synth/westport_clc.v
   xprop: PASS, no control output unknown after reset
   clk        10923     242.2     257.7     270.0      27.8      40.0  ok
   clk        10923     145.0     155.1     163.9      18.9      40.0  ok
   check_floorplan: starting utilization: ok (52.18% against 52.0%)
   checks: PASS, 10 checks on build/westport_clc/pnr/11_final.odb

CI (``.ci/run`` in a clean clone of commit edf5408 with an empty HOME)
passed, 7 of 7, in 16 minutes beside the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (76060e0)
     - Release 1.5 (edf5408)
   * - clk period
     - 1.111 ns
     - 1.111 ns
   * - setup, func and shift at SS (ps)
     - 97.6, 334.7
     - 55.9, 185.7
   * - hold, worst of both modes (ps)
     - 9.2 at FF
     - 9.9 at FF
   * - die, cell area (um2)
     - 22,418, 8,573
     - 20,821, 7,999
   * - power (mW), VDD and VSS drop
     - 83.5, 1.63%, 1.92%
     - 72.7, 1.55%, 1.65%
   * - synthesized and placed cells
     - 47,911, 56,315 (1,088 spares)
     - 39,527, 48,877 (1,088 spares)
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 19 of 20

Release 1.6
-----------

Release 1.6 keeps release 1.5's RTL, constraints, flow and layout and
closes the verification gaps that release 1.5 left (run record
*Verification gaps closed*). The closure run at commit d2450b8 (``make
signoff SIGNOFF_FLAGS=--record`` on release 1.5's build) gave SIGNOFF PASS
with both goals met and found every recorded figure as before, so
``runs/signoff.csv`` did not change.

The release run (commit c0c5972, a clean clone into an empty build folder,
``make signoff SIGNOFF_FLAGS=--release``, 50 minutes to the sign-off
verdict beside a CI run) synthesized the RTL, laid it out in full and ran
sign-off. Its synthesized netlist and final DEF have release 1.5's
checksums (DEF SHA-256
142b1b4c51c29b07dafa943c775105f54b0da47abdb50ae2d946494b3b12cdc2).

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 7 (all): rtl/clc_clock_gate.sv:9: ... clk inverted at pin CLK of u_collector.g_bank[3].g_entry[1].u_entry_gate.u_icg
           note: survivor 100 (control): rtl/clc_conflict_queue.sv:122: ... clock_force stuck at 0 ...
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   figures: ... synth_cells=39527 die_area_um2=20821 cell_area_um2=7999.3 power_mw=72.675
     period_ns=1.111 setup_slack_ns=0.055853 hold_slack_ns=0.009903 ...
   SIGNOFF PASS westport_clc: 30 passed; not applicable: frozen, antenna, levels, faults

At a release the mutants item takes the main bench alone, 29 of 30 and 19
of 20. Mutant 7 is caught by the second bench, which a release does not
count, and mutant 100 is argued equivalent in the run record.

``make checks`` then ran on the release build and passed, 10 of 10:

.. code-block:: text

   constant registers: PASS, none of 11210 register bits is constant
   scan_capture: PASS, 64 patterns, 713472 chain bits and 22144 output bits compared with no mismatch, 0 unknown, 10887 of 11148 scan flops captured both values
   xprop: PASS, no control output unknown after reset
   clk        10923     242.2     257.7     270.0      27.8      40.0  ok
   clk        10923     145.0     155.1     163.9      18.9      40.0  ok
   checks: PASS, 10 checks on build/westport_clc/pnr/11_final.odb

CI (``.ci/run`` in a clean clone of commit c0c5972 with an empty HOME)
passed, 7 of 7, in 17 minutes beside the release run. Its function step,
with the second bench in coverage and mutants, took 446 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (edf5408)
     - Release 1.6 (c0c5972)
   * - layout, final DEF SHA-256
     - ``142b1b...cdc2``
     - the same
   * - listed runs passing, two-state and four-state simulator
     - 12 and 11 of 12
     - 14 and 14 of 14 (two lists)
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 30 of 30 and 19 of 20 with both benches, 29 and 19 at the release
   * - lines and branches covered
     - 99.2%, 95.0%
     - 99.5%, 95.3%
   * - capture: chain bits compared, unknown, flops with both values
     - 695,572, 17,900, 10,370
     - 713,472, 0, 10,887

Release 1.7
-----------

Release 1.7 is a tapeout review of the release 1.5 layout (run record
*Tapeout review of release 1.7*). The flow's deck on the windows that
sign-off's draws leave out found M4.W.3 markers on the grid's vias onto
the register file bars, so the grid script trims their M4 pads and the
block was laid out again with the same placement and routing. The closure
run at commit a9339d3 (``make signoff SIGNOFF_FLAGS=--record``) gave
SIGNOFF PASS with both goals met and the ``faults`` item passing 10 of 10,
found every recorded figure as before, so ``runs/signoff.csv`` did not
change, and ``make checks`` passed 10 of 10.

The release run (commit 8de38de, a clean clone into an empty build folder,
``make signoff SIGNOFF_FLAGS=--release``, 62 minutes to the sign-off
verdict and 66 minutes with ``make checks``, beside a CI run for the first
18) synthesized the RTL, laid it out in full and ran sign-off. Its
synthesized netlist and final DEF equal the closure run's (DEF SHA-256
bddb7fe3e6450412d4d049630505bdbd30da4166895346d0604199a7204bfa95).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2915 s
   PASS  mutants      2 of 2 items passed, 3088 s
           note: survivor 7 (all): rtl/clc_clock_gate.sv:9: ... clk inverted at pin CLK of u_collector.g_bank[3].g_entry[1].u_entry_gate.u_icg
           note: survivor 100 (control): rtl/clc_conflict_queue.sv:122: ... clock_force stuck at 0 ...
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 170 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=39527 die_area_um2=20821 cell_area_um2=7999.3 power_mw=72.675
     period_ns=1.111 setup_slack_ns=0.055853 hold_slack_ns=0.009903 ...
   SIGNOFF PASS westport_clc: 31 passed; not applicable: frozen, antenna, levels

The ``faults`` item, N/A at earlier releases, now passes at the release.
At a release the mutants item takes the main bench alone, 29 of 30 and 19
of 20, as in release 1.6.

``make checks`` then ran on the release build and passed, 10 of 10:

.. code-block:: text

   constant registers: PASS, none of 11210 register bits is constant
   scan_capture: PASS, 64 patterns, 713472 chain bits and 22144 output bits compared with no mismatch, 0 unknown, 10887 of 11148 scan flops captured both values
   clk        10923     242.2     257.7     270.0      27.8      40.0  ok
   check_views: PASS, pins and port budgets of build/westport_clc/views/westport_clc.lef and 4 timing models
   checks: PASS, 10 checks on build/westport_clc/pnr/11_final.odb

CI (``.ci/run`` in a clean clone of commit 8de38de with an empty HOME)
passed, 7 of 7, in 17 minutes 42 seconds beside the release run. Its
function step took 444 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (c0c5972)
     - Release 1.7 (8de38de)
   * - layout, final DEF SHA-256
     - ``142b1b...cdc2``
     - ``bddb7f...bfa95`` (bar via M4 pads trimmed, same placement and routing)
   * - sign-off checks passed at the release
     - 30, ``faults`` N/A
     - 31, ``faults`` 10 of 10
   * - whole die against the flow's deck
     - not run
     - every window, only stock rules and window-cut latch-up boxes
   * - mutants at seeds 2, 3, 4 (all, control)
     - not run
     - 28, 28, 29 of 30 and 20, 19, 19 of 20
   * - lines and branches covered by the main bench
     - 99.5%, 95.3%
     - 99.7%, 97.3%
   * - timing models
     - functional, SS and FF
     - functional and scan shift, SS and FF

Release 1.8
-----------

Release 1.8 mends two RTL faults, a bank's four return places and the
ring reset answer, lays the block out again from the derived outline, and
takes power and IR drop from a sustained run that is now the peak
workload (run record *Return places, ring reset answer and the peak
workload*). The closure run at commit f64aee5 (``make signoff
SIGNOFF_FLAGS=--record``) wrote ``runs/signoff.csv`` and failed only the
planted utilization fault, which the new outline had weakened; the fault
was made stronger (commit 9e72c19) and the faults item alone then passed
10 of 10. ``make checks`` passed 10 of 10 on the closure build.

The release run (commit 17c9c66, a clean clone into an empty build folder,
``make signoff SIGNOFF_FLAGS=--release``, 32 minutes to the sign-off
verdict and 33 with ``make checks``, beside a CI run for the first 10)
synthesized the RTL, laid it out in full and ran sign-off. Its synthesized
netlist and final DEF equal the closure run's (DEF SHA-256
660068f87b117b0f5c7f4ee8a16d55428b21d783b3a9ba4b371bab99f908bcdf).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1282 s
   PASS  mutants      2 of 2 items passed, 1542 s
           note: survivor 7 (all): rtl/clc_clock_gate.sv:9: ... clk inverted at pin CLK of u_collector.g_bank[3].g_entry[1].u_entry_gate.u_icg
           note: survivor 100 (control): rtl/clc_conflict_queue.sv:122: ... clock_force stuck at 0 ...
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 95 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=40555 die_area_um2=21523 cell_area_um2=8348.4 power_mw=73.389
     period_ns=1.111 setup_slack_ns=0.062345 hold_slack_ns=0.00929 ...
   SIGNOFF PASS westport_clc: 31 passed; not applicable: frozen, antenna, levels

``make checks`` then ran on the release build and passed, 10 of 10:

.. code-block:: text

   constant registers: PASS, none of 11994 register bits is constant
   scan_capture: PASS, 64 patterns, 763648 chain bits and 22144 output bits compared with no mismatch, 0 unknown, 11193 of 11932 scan flops captured both values
   clk        11707     272.0     282.4     295.7      23.7      40.0  ok
   checks: PASS, 10 checks on build/westport_clc/pnr/11_final.odb

CI (``.ci/run`` in a clean clone of commit 17c9c66 with an empty HOME)
passed, 7 of 7, in 9 minutes 28 seconds beside the release run. Its
function step took 267 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (8de38de)
     - Release 1.8 (17c9c66)
   * - layout, final DEF SHA-256
     - ``bddb7f...bfa95``
     - ``660068...bcdf`` (new in all layers)
   * - return places of a bank
     - 4
     - 6
   * - die
     - 322.65 x 64.53 um
     - 328.05 x 65.61 um
   * - setup ``func`` SS, hold FF
     - +55.9, +9.9 ps
     - +62.3, +9.3 ps
   * - power of the sustained run
     - 72.7 mW, 8% of grants refused, register files of the plane queues idle
     - 73.4 mW, the peak workload
   * - drop at 1.25 times, VDD and VSS
     - 1.94%, 2.06%
     - 1.80%, 2.23%
   * - sign-off checks passed at the release
     - 31
     - 31
   * - mutants of the main bench (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Release 1.9
-----------

Release 1.9 mends the grant latency after cycles in which fewer planes
were eligible than credit messages waited, and lays the block out again
from the derived outline (run record *Messages left waiting after closed
planes*). The closure run at commit 037f0e8 (``make signoff
SIGNOFF_FLAGS=--record``) wrote ``runs/signoff.csv`` and gave SIGNOFF
PASS, and ``make checks`` passed 10 of 10 on the closure build.

The release run (commit 122e886, a clean clone into an empty build folder,
``make signoff SIGNOFF_FLAGS=--release``, 35 minutes with ``make checks``,
beside a CI run for the first 10) synthesized the RTL, laid it out in full
and ran sign-off. Its synthesized netlist and final DEF equal the closure
run's (DEF SHA-256
3c33c70289f0ca110641aae917531ccd6a47bf5959455234fc720fe4587a5918). The
commits between the closure run and the release add tests alone (the
hotspot fills and the latency cases for each bank), which no layout stage
reads.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1450 s
   PASS  mutants      2 of 2 items passed, 1648 s
           note: survivor 6 (all): rtl/clc_clock_gate.sv:9: ... clk inverted at pin CLK of u_collector.g_bank[3].g_entry[1].u_entry_gate.u_icg
           note: survivor 101 (control): rtl/clc_conflict_queue.sv:122: ... clock_force stuck at 0 ...
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 81 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... bench_grant_latency_cycles=8 synth_cells=41330 die_area_um2=21701 cell_area_um2=8454.2
     power_mw=73.451 period_ns=1.111 setup_slack_ns=0.054126 hold_slack_ns=0.009358 ...
   SIGNOFF PASS westport_clc: 31 passed; not applicable: frozen, antenna, levels

``make checks`` then ran on the release build and passed, 10 of 10:

.. code-block:: text

   constant registers: PASS, none of 12127 register bits is constant
   scan_capture: PASS, 64 patterns, 772160 chain bits and 22144 output bits compared with no mismatch, 0 unknown, 11308 of 12065 scan flops captured both values
   clk        11840     251.0     266.4     275.7      24.8      40.0  ok
   checks: PASS, 10 checks on build/westport_clc/pnr/11_final.odb

CI (``.ci/run`` in a clean clone of commit 122e886 with an empty HOME)
passed, 7 of 7, in 9 minutes 31 seconds beside the release run. Its
function step took 308 s and read the mutants at 30 of 30 and 19 of 20
with both benches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8 (17c9c66)
     - Release 1.9 (122e886)
   * - layout, final DEF SHA-256
     - ``660068...bcdf``
     - ``3c33c7...5918`` (new in all layers)
   * - messages the collector takes in a cycle
     - 2
     - one for each eligible plane, up to 4
   * - die
     - 328.05 x 65.61 um
     - 329.40 x 65.88 um
   * - setup ``func`` SS, hold FF
     - +62.3, +9.3 ps
     - +54.1, +9.4 ps
   * - power of the sustained run
     - 73.4 mW
     - 73.5 mW
   * - drop at 1.25 times, VDD and VSS
     - 1.80%, 2.23%
     - 1.80%, 2.24%
   * - worst judged grant of the latency run
     - 8 edges (isolated grants only)
     - 8 edges (every case)
   * - sign-off checks passed at the release
     - 31
     - 31
   * - mutants of the main bench (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
