Full sign-off
=============

``make signoff`` rebuilds the layout from a clean build folder to GDS and
the hand-off views, runs the sign-off command on every group in both modes
at the slow, typical and fast corners, and then the project's own checks.

First full run
--------------

The first full run (RTL and scripts of commit bb92f94, six threads) passed
28 checks and failed two.

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2186 s
           fail drop/VDD: 3.0779 % (at most 2.4), 21.5 mV at g_plane[1].u_plane_queue.u_sram.u_macro (156.676, 15.024)
           fail drop/VSS: 3.5296 % (at most 2.4), 24.7 mV at g_bank[7].u_bank.u_sram.u_macro (329.458, 48.72)
   ERROR record       0 of 1 items passed, 0 s
   figures: ... power_mw=124.45 period_ns=1.25 setup_slack_ns=0.068745 hold_slack_ns=0.00817 ...

The power check gave 124.4 mW, of which 102.5 mW were the register files,
where the specification gives 52 mW (5 mW for each of the eight 128x64
files and 3 mW for each of the four 64x64 files). The kit's Liberty of the
register files carries energy tables, and sign-off added the
specification's figures to them, so the register files counted about
twice. Their energy tables are no measured data, so the sign-off
configuration now reads a copy of the kit's Liberty made at build time
without them (``scripts/macro_power_view.py``), with the timing tables
unchanged. Every drop scales with current, and the worst points of both
rails lay at register files, so the drop was expected to fall below the
limit with the macro power corrected.

The record check had no ``runs/signoff.csv`` to compare with. The next
full run was made with ``make signoff SIGNOFF_FLAGS=--record``.

The project's own checks of that run were stopped when its build folder
was cleared for the second run. The four-state check had failed on an
earlier layout with unknown ``scan_out`` pins after reset, because 14
chains ended on registers that no reset sets. The scan stitch now ends
every chain on a flop that a reset sets.

Second full run: SIGNOFF PASS
-----------------------------

The second full run (``make signoff SIGNOFF_FLAGS=--record`` from an
empty build folder, RTL and scripts of commit f3edf55, four threads with
eight for detailed routing) passed every check that applies. Its figures
are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, rebuilt, size, placement, structure, design, grid, lvs, crossings, equiv,
         bench, macros, rtl, coverage, parasitics, electrical, slack, corners, routing,
         power, ir, constrained, clocks, exceptions, sdc, gatesim, drc, mutants, goals
   PASS  ir           2 of 2 items passed, 2346 s
   N/A   frozen, antenna, levels, faults, record (written, not compared)
   figures: ... synth_cells=49495 die_area_um2=22418 core_area_um2=21555 cell_area_um2=8696.6
            power_mw=73.906 period_ns=1.25 setup_slack_ns=0.10375 hold_slack_ns=0.008564
   SIGNOFF PASS westport_clc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Slack, in both modes at the three corners, with extracted parasitics,
5% derates and the register files' typical views derated by 10%:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Setup TT (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold TT (ps)
     - Hold FF (ps)
   * - func
     - 103.8
     - 262.6
     - 347.8
     - 33.3
     - 18.7
     - 8.6
   * - shift
     - 440.0
     - 679.8
     - 813.0
     - 32.2
     - 18.7
     - 8.6

Other figures of the run: clock latency 197 ps and skew 24.7 ps for
``clk``, clock pin slew 25.2 ps at TT (60 ps allowed), port registers
within 16.7 ps of the mean clock arrival (62.5 ps allowed), 0 router
violations, 0 DRC markers beyond those of stock blocks, LVS clean on
59,087 nets, 57,707 placed cells at 55.6% final utilization.

The drop analysis, with the register files at the specification's
figures, gave:

.. code-block:: text

   ir drop/VDD 1.5503 % (at most 2.4), 10.9 mV at g_bank[2].u_bank.u_sram.u_macro (73.012, 49.104)
   ir drop/VSS 2.0429 % (at most 2.4), 14.3 mV at g_bank[7].u_bank.u_sram.u_macro (329.458, 48.72)
   power total 73.91 mW on the run test=sustained,seed=1, mode func, corner TT

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - power (mW)
     - 124.4
     - 73.9
   * - register file power (mW)
     - 102.5
     - 52.1
   * - VDD drop
     - 21.5 mV, 3.08%
     - 10.9 mV, 1.55%
   * - VSS drop
     - 24.7 mV, 3.53%
     - 14.3 mV, 2.04%
   * - setup, func at SS (ps)
     - 68.7
     - 103.8
   * - hold, worst (ps)
     - 8.2
     - 8.6

The worst functional path at SS runs from the ``credit1_ready`` pin into
the plane queue's output buffer count, which the pin must steer within the
cycle so that a plane can send a message every cycle:

.. code-block:: text

   Startpoint: credit1_ready (input port clocked by clk)
   Endpoint: g_plane[1].u_plane_queue.buffer_count[1]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
      ...
                       0.0282    0.0008    0.2150 ^ g_bank[5].u_bank.u_queue.entries[8][21]$_DFFE_PP_/CLK (SDFHx1
                                 0.6250    0.8400 v input external delay
        1    0.6511    0.0150    0.0014    0.8414 v credit1_ready (in)
        2    2.0581    0.0183    0.0346    0.8760 v input6622/Y (BUFx2_ASAP7_75t_R)
        1    0.5356    0.0149    0.0423    0.9182 v hold12281/Y (BUFx4_ASAP7_75t_R)
        4    4.1725    0.0267    0.0296    0.9478 v g_plane[1].u_plane_queue._1368_/Y (OR2x2_ASAP7_75t_SL)
        1    1.7136    0.0175    0.0483    0.9961 v hold11871/Y (BUFx4_ASAP7_75t_R)
       33   20.4159    0.0873    0.0427    1.0387 ^ rebuffer2083/Y (INVx3_ASAP7_75t_L)
        3    2.9989    0.0308    0.0655    1.1042 ^ remap6026/Y (OR2x2_ASAP7_75t_R)
        1    1.4568    0.0644    0.0369    1.1411 v g_plane[1].u_plane_queue._1533_/CON (FAx1_ASAP7_75t_R)
        1    1.0346    0.0576    0.0867    1.2278 v g_plane[1].u_plane_queue._1535_/SN (FAx1_ASAP7_75t_R)
        1    0.5847    0.0273    0.0224    1.2502 ^ g_plane[1].u_plane_queue._1536_/Y (NOR2x1_ASAP7_75t_R)
                       0.0273    0.0001    1.2503 ^ g_plane[1].u_plane_queue.buffer_count[1]$_SDFF_PP0_/D (SDFHx2
                                           1.2503   data arrival time
      ...
   -------------------------------------------------------------------------------------
                                           1.3540   data required time
                                          -1.2503   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1038   slack (MET)

The hold margin at FF is 8.6 ps, thin but positive in every mode. The
register file timing rests on the kit's typical-only views with the 10%
derate, and the power and drop on the specification's figures for the
register files, so both are estimates.

Closure run: SIGNOFF PASS with the outline goal
-----------------------------------------------

After the second run the limits gained the frozen outline as a goal
(``die_area_um2`` at most 22,420), and four changes went in: the test
access port and MBIST registers that left an unknown value in the
equivalence reference (*Equivalence with unknowns free*), the exceptions
narrowed to the mode and the registers of their reasons (*Exceptions by
mode and endpoint*), a testbench check of register file clocks that run
while idle, and the hand-off views and timing reports.

The first layout of the new netlist stopped in the scan stitch at
placement:

.. code-block:: text

   Error: place.tcl, 12 scan stitch: no flop of a clk chain is reset and free of synchronizer inputs

The flops are cut into 15 bands by height, and each chain must end on a
flop that a reset sets and that is no synchronizer input. The top band
held no such flop. A band without one now swaps its edge flop for the
nearest eligible flop of the next band that has another, which keeps the
chains at 729 and 730 flops.

The next layout was judged by sign-off without the testbench checks. It
failed one item:

.. code-block:: text

   FAIL  sdc          21 of 22 items passed, 2017 s
           fail input_delay/shift: rst_n: [-0.2032, -0.2032] ns against the mean clock arrival at SS (min at most 0, max at least 4)

In scan shift ``rst_n`` reaches the enable of every clock gate through the
forced clock enable. The narrowed reset bounds ended at registers alone,
so those 24 paths were timed from the pin's zero input delay as if it were
a port budget. The reset bounds and hold cuts now end at the flops and the
clock gate enables. The same layout had moved the repair of the nets
behind ``test_mode`` into global routing, where the timer had seen no slew
on them (*Timing reports against sign-off*).

The closure run (``make signoff SIGNOFF_FLAGS=--record`` from an empty
build folder, commit cd4092b, four threads with eight for detailed
routing) passed every check that applies, and wrote its figures to
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, rebuilt, size, structure, placement, design, grid, lvs, crossings, equiv,
         macros, routing, rtl, electrical, parasitics, slack, corners, power, bench,
         coverage, ir, exceptions, constrained, clocks, sdc, gatesim, drc, mutants, goals
   PASS  mutants      2 of 2 items passed, 2682 s
           note: survivor 26 (all): rtl/clc_bank.sv:142: g_bank[7].u_bank.slot_request[52] inverted (Yosys's $dff, pin Q, bit 8 of 43)
   PASS  goals        3 of 3 items passed
           bench_updates_per_cycle 3.999 (at least 3.96)
           bench_grant_latency_cycles 8 (at most 10)
           die_area_um2 22418 (at most 22420)
   figures: ... synth_cells=48956 die_area_um2=22418 core_area_um2=21555 cell_area_um2=8523
            power_mw=73.798 period_ns=1.25 setup_slack_ns=0.075094 hold_slack_ns=0.008888
   SIGNOFF PASS westport_clc: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (f3edf55)
     - Closure run (cd4092b)
   * - setup, func at SS, TT, FF (ps)
     - 103.8, 262.6, 347.8
     - 75.1, 248.9, 333.6
   * - setup, shift at SS, TT, FF (ps)
     - 440.0, 679.8, 813.0
     - 370.3, 619.4, 765.8
   * - hold, both modes at SS, TT, FF (ps)
     - 33.3, 18.7, 8.6
     - 23.8, 14.4, 8.9
   * - synthesized cells
     - 49,495
     - 48,956
   * - placed cells, final utilization
     - 57,707, 55.6%
     - 56,120, 54.8%
   * - cell area (um2)
     - 8,697
     - 8,523
   * - power (mW)
     - 73.9
     - 73.8
   * - VDD drop at the workload's power
     - 10.9 mV, 1.55%
     - 10.8 mV, 1.54%
   * - VSS drop at the workload's power
     - 14.3 mV, 2.04%
     - 14.2 mV, 2.03%
   * - clock latency and skew of ``clk`` at SS (ps)
     - 197, 24.7
     - 203, 24.4
   * - port registers from the mean clock arrival (ps)
     - 16.7
     - 9.6
   * - exceptions, excepted endpoints
     - 20, 2,826
     - 20, 2,802
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - lines and branches covered
     - 99.5%, 95.3%
     - 99.5%, 95.3%

The worst functional path at SS is now the bank update of bank 1, from its
register file's read data through the forward multiplexers, the 14-bit
add and saturation and the merge to its write data (75.1 ps, an estimate,
since it starts and ends at a typical-only view). The ``credit1_ready``
path, the worst of the second run, has 83.6 ps in the hand-off timing
reports of this layout. In shift mode the
worst path is the 1,250 ps bound from ``rst_n`` to bank 0's clock gate
enable. Setup fell by 29 ps at SS, within what a new synthesis and
placement move. Every bar still holds.

The project's clock check failed on the closure run's layout, with the
``clk`` sinks spread over 51.3 ps at SS against its 40 ps, because plane
queue 3's register file was clocked a whole buffer late (run record
*Project checks of the final netlist*). The clock tree stage now places
each register file's clock buffer at the level of its gated tree that
brings the pin nearest the mean flop arrival (commit 54a25fc).

Closure run on the rebalanced register file clocks
--------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran again from an empty build
folder at commit 54a25fc, and its figures replace those of the run above
in ``runs/signoff.csv`` (commit 18b4b80).

.. code-block:: text

   cts: mean flop clock arrival 224.3 ps
   cts: macro_clock_buffer_2 moved above clkbuf_2_1__f_g_bank_2__u_bank__0899_, 244.1 ps to 216.3 ps
   cts: macro_clock_buffer_6 moved above clkbuf_2_1__f_g_bank_6__u_bank__0899_, 250.9 ps to 225.1 ps
   cts: macro_clock_buffer_8 moved above clkbuf_0_g_plane_0__u_plane_queue__0288_, 252.4 ps to 226.7 ps
   cts: macro_clock_buffer_9 moved above clkbuf_0_g_plane_1__u_plane_queue__0288_, 248.7 ps to 220.4 ps
   cts: macro_clock_buffer_11 moved above clkbuf_2_0__f_g_plane_3__u_plane_queue__0288_, 269.8 ps to 224.9 ps
   ...
   PASS  mutants      2 of 2 items passed
           note: survivor 26 (all): rtl/clc_bank.sv:142: g_bank[7].u_bank.slot_request[52] inverted (Yosys's $dff, pin Q, bit 8 of 43)
   PASS  goals        3 of 3 items passed
   figures: ... synth_cells=48956 die_area_um2=22418 core_area_um2=21555 cell_area_um2=8493
            power_mw=73.804 period_ns=1.25 setup_slack_ns=0.086296 hold_slack_ns=0.008964
   SIGNOFF PASS westport_clc: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (f3edf55)
     - Closure run (cd4092b)
     - Closure run, clocks rebalanced (54a25fc)
   * - setup, func at SS, TT, FF (ps)
     - 103.8, 262.6, 347.8
     - 75.1, 248.9, 333.6
     - 86.3, 247.2, 328.9
   * - setup, shift at SS, TT, FF (ps)
     - 440.0, 679.8, 813.0
     - 370.3, 619.4, 765.8
     - 414.5, 628.4, 755.5
   * - hold, both modes at SS, TT, FF (ps)
     - 33.3, 18.7, 8.6
     - 23.8, 14.4, 8.9
     - 27.0, 17.4, 9.0
   * - placed cells, final utilization
     - 57,707, 55.6%
     - 56,120, 54.8%
     - 55,619, 54.7%
   * - cell area (um2)
     - 8,697
     - 8,523
     - 8,493
   * - power (mW)
     - 73.9
     - 73.8
     - 73.8
   * - VDD, VSS drop at the workload's power
     - 1.55%, 2.04%
     - 1.54%, 2.03%
     - 1.54%, 2.03%
   * - clock latency and skew of ``clk`` at SS (ps)
     - 197, 24.7
     - 203, 24.4
     - 206, 36.2
   * - port registers from the mean clock arrival (ps)
     - 16.7
     - 9.6
     - 21.6
   * - project clock check, spread of ``clk`` sinks at SS (ps)
     - 34.7
     - 51.3 (fail)
     - see *Project checks of the final netlist*
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The worst functional path at SS now runs in bank 7 from the count of free
message places through the issue decision to the write enable of a
conflict queue entry (*Timing reports against sign-off*). Sign-off's skew
figure for ``clk`` rose from 24.4 to 36.2 ps and the port registers now
lie within 21.6 ps of the mean arrival, against 62.5 ps allowed. Which
registers set the larger figure was not looked into; every setup and hold
check that the skew enters passes.
