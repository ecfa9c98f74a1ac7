Spare cells and the closure of release 1.2
==========================================

Release 1.2 rebuilds the layout from the RTL without its constant
registers (*Constant registers removed*), at CONFLICT_DEPTH 11, with 68
groups of spare cells and an ECO stage on the routed database. The plan
gives the spare mix and spacing (*WESTPORT-CLC design plan*, section Spare
cells). The runs below were made at commits bbd99a5 to f94ee1b.

Spare flops with open clock pins
--------------------------------

The first layout with spares had every spare flop's clock pin open::

    - spare_grid00_low_2 ( spare_grid00_tie_2 L ) ( spare_grid00_flop_1 D ) ( spare_grid00_flop_2 D ) + USE SIGNAL ;

The stage tied only pins of signal use, and a flop's CLK pin has clock
use. Placement repair then gave the flops' tie net a second tie cell
(``spare_grid00_flop_2_5169``), because neither the net nor its tie cell
was dont_touch. The stage now ties every pin but the supply pins, and
the flops' tie cell and tie net are dont_touch like the gates'. The flops
themselves stay free. Repair now leaves all 136 tie cells as they are,
and says so in one warning each time it runs, the clock tree stage runs
without an error, and all 136 clock pins are tied.

Outline
-------

The floorplan stage sized the core for 52% starting utilization from the
netlist. With 1,043 fewer synthesized cells than release 1.1 it chose 239
rows, a die of 333.45 x 66.69 um, which the frozen outline does not
allow. The stage now keeps the frozen 240 rows and counts the spare cells
into the cell area, since they are placed from the start like the scan
flops and taps::

    floorplan: 52% starting utilization gives 240 rows, the frozen outline has 240
    floorplan: cells 7894.6 um2 (scan and 68 spare groups of 119.0 um2 included), macros 3183.5 um2, taps 112.0 um2
    floorplan: die 334.800 x 66.960 um, core 332.640 x 64.800 um, 240 rows
    floorplan: starting utilization 51.91%

Without the spares the start would be 51.36%, outside the project's
check of 52 +- 0.5%, which failed on the first layout at the frozen
outline.

Spares stage
------------

.. code-block:: text

   spares: bank4    beside   352 registers of g_bank\[4\].u_bank. at 234.9 41.3
   spares: dispatch beside   201 registers of u_dispatch. at 121.5 32.4
   spares: grid of 19 x 3 points, pitch 17.51 um by 21.60 um
   spares: 68 groups, 1088 cells, 2.12% of 51209 standard cells
   spares: every standard cell within 19.5 um of a group (limit 20.0 um), farthest u_dispatch._1482_

The share is counted against the cells at global placement. Against the
56,372 cells of the final layout it is 1.93%.

Timing before the ECO stage
---------------------------

Sign-off's slack and electrical checks on the first routed layout (``signoff
run --only slack,electrical,clocks``) passed, with less margin than
release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 and 1.1
     - Routed layout, before the ECO stage
   * - setup, func at SS
     - 86.3 ps
     - 81.8 ps, bank 4's update from register file read data to its write
       data (an estimate, typical-only views)
   * - hold, at FF
     - 9.0 ps
     - 8.2 ps, ``ring_in_data[32]`` to ``u_ring_node.in_data[32]``

The router's own timing of the same layout read 73.6 ps and 7.4 ps. The
global route stage had repaired hold to 10 ps on estimated wires, and the
detailed routes took the last ends below it.

ECO stage
---------

The flow had no stage after detailed routing. ``flow/eco.tcl`` now reads
the routed database and the detailed routing stage's extraction, repairs
setup and hold, legalizes only the changed cells with every other cell
locked, destroys the wires of each net on a changed cell, and routes those
nets in incremental global routing and detailed routing. It stops on any
router violation. Three attempts were run on the same database:

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Hold ends below the margin
     - Hold buffers added
     - Cells sized
     - Nets routed again
     - Router's setup, hold after
   * - 13 ps, every end padded
     - 93
     - 951
     - 274
     - 2,429
     - 90.1 ps, 13.6 ps
   * - 10 ps, every end padded
     - 9
     - 582
     - 189
     - 1,588
     - 90.1 ps, 12.8 ps
   * - 10 ps, only the ends that miss it
     - 9
     - 3
     - 45
     - 171
     - 90.0 ps, 10.1 ps

Most ends near the hold margin are scan chain links from a flop's QN to
the next flop's SI, which are timed in both modes. The repair padded ends
that already met the margin, which cost hundreds of buffers for a few
picoseconds. The stage keeps the third form. The setup repair sized 39
cells in every attempt, 34 of them to a lower threshold voltage.

Closure run
-----------

``make signoff SIGNOFF_FLAGS=--record`` ran at commit f94ee1b in the
working build, where the stages up to the ECO stage were current, and
rebuilt the final stage, the views, the IR run and the sign-off run.

.. code-block:: text

   eco: 48 cells added or sized, 171 nets to route again
   timing: 10_eco slow setup 90.0 ps, tns 0.0 ps, hold 26.7 ps, tns 0.0 ps
   timing: 10_eco fast setup 349.5 ps, tns 0.0 ps, hold 10.1 ps, tns 0.0 ps
   eco: 0 violations left
   final: logic 56372 macro 12 tap 3728 filler 310937
   PASS  equiv        6 of 6 items passed, 434 s
   PASS  slack        42 of 42 items passed, 1322 s
   PASS  mutants      2 of 2 items passed, 3363 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS westport_clc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   checks: PASS, 10 checks on build/westport_clc/pnr/11_final.odb

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (layout of 1.0)
     - Release 1.2 closure run
   * - synthesized cells, CONFLICT_DEPTH
     - 48,956, 10
     - 47,913, 11
   * - registers at synthesis
     - 11,244
     - 11,210
   * - placed cells, spares included
     - 55,619
     - 56,372 (1,088 spares)
   * - cell area, final utilization
     - 8,493 um2, 54.7%
     - 8,534 um2, 54.9%
   * - starting utilization
     - 51.94%
     - 51.91% (51.36% without the spares)
   * - setup, func at SS, TT, FF (ps)
     - 86.3, 247.2, 328.9
     - 98.4, 278.1, 353.8
   * - setup, shift at SS (ps)
     - 414.5
     - 318.6
   * - hold, worst of both modes at SS, TT, FF (ps)
     - 27.0, 17.4, 9.0
     - 26.6, 15.8, 9.5
   * - power of the sustained workload
     - 73.8 mW
     - 74.0 mW
   * - VDD, VSS drop at the workload's power
     - 1.54%, 2.03%
     - 1.55%, 2.04%
   * - VDD, VSS drop at 1.25 times
     - 1.93%, 2.54%
     - 1.94%, 2.55%
   * - wire length, vias
     - 467,985 um, 645,623
     - 421,898 um, 610,503
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - SLVT share
     - 2.7%
     - 2.8%
   * - clock skew of ``clk`` at SS (sign-off)
     - 36.2 ps
     - 28.2 ps
   * - spread of ``clk`` sinks at SS, FF (project check)
     - 37.8 ps, 22.1 ps
     - 31.6 ps, 22.7 ps
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20

The worst functional path at SS is now bank 3's update, from its register
file's read data to its write data (98.4 ps, an estimate), and the worst
hold path at FF runs from ``grant0_data[0]`` to its pin register. In the
shift mode the worst path is the 1,250 ps bound from ``rst_n`` to bank 4's
clock gate enable. It lost 96 ps against release 1.0, because that bound
depends on where placement puts the reset tree; it is no margin that
release 1.0 listed. The VSS drop at 1.25 times peak power rose by 0.1 mV at
the same worst point, bank 7's register file, while the workload's power
rose by 0.2%: the flops take 0.28 mW less, the clock tree 0.26 mW and the
other logic 0.20 mW more. Where the extra current near bank 7 comes from
was not analysed. Wire length fell by 10%. The
crossbar, which runs the length of the strip to all eight banks, now
carries 42 fewer bits (20 for each status lane and 1 for each grant
lane).

The spares are in every figure above: the equivalence proofs and the RTL
comparison pass with them in the final netlist, the power and IR runs
include their leakage (the whole design leaks 0.028 mW at the typical
corner), the SLVT share counts them, and the capture test lists the 136
spare flops among the flops on no chain, with clock and data tied. No
functional change has been made with them yet.
