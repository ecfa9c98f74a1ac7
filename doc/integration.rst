WESTPORT-CLC integration notes
==============================

WESTPORT-CLC is a flat hard block in ASAP7 with an outline of 329.40 x
65.88 um (21,701 um² die, 20,852 um² core, 52.18% starting utilization),
which you place between the egress schedulers to the north and the fabric
interface to the south. The chip carries two of them, one for each egress
pipeline. Each serves 16 egress ports, takes two grants and two flow status
messages per cycle at 900 MHz, and sends credit messages on four planes.
The four input ports share one ready. Besides resets and MBIST, it falls
while the block works off a backlog of credit messages, for example after
cycles in which planes were closed or full (*WESTPORT-CLC interface*,
section Acceptance).
Fields, registers, the ring protocol and the test access port are specified
in *WESTPORT-CLC interface*, which governs where these notes are shorter.
The layout figures below are those of the closure run of release 1.9 (run
record *Messages left waiting after closed planes*, commit 037f0e8) unless
another run is named.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Scan shift mode
     - Source on the chip
   * - ``clk``
     - north edge, centre
     - 900 MHz since release 1.4 (800 MHz is the specification's slowest)
     - 100 MHz
     - the core clock of the egress pipeline that the block serves
   * - ``ring_clk``
     - west edge
     - 100 MHz
     - 100 MHz
     - the register ring clock
   * - ``tck``
     - west edge
     - 50 MHz
     - 50 MHz
     - the chip's test access port

The three clocks are asynchronous to each other, and the block
synchronizes all that crosses between them. Each clock pin drives a tree
inside the block.

The ``clk`` tree feeds the gates of the banks, the plane queues, the
counter groups and the MBIST engine. Another 200 clock gates are fed
from ``clk`` beside the bank gates, not behind them. They gate the
conflict queue entries, the bank lane slots, the update, forwarding and
message registers, and the places of the return buffers and of the plane
queue buffers. Every gate has its SE input on ``scan_en``, so scan shift
is unchanged.

Port budgets count from the mean arrival of the clock at the block's port
registers, so time the interfaces with the block's Liberty view, whose
arcs include that insertion delay.

Resets
------

Each reset is active low and asynchronous at its pin. The block
synchronizes assertion and release, so you can assert and release each one
at any time, in any order, and alone.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Reset
     - Hold low for at least
     - Alone
   * - ``rst_n``
     - 3 ``clk`` cycles
     - Traffic logic, configuration and counters reset, and all queued
       credit message is dropped. Ready falls two or three ``clk`` edges
       after ``rst_n`` falls. After release the VOQ table is cleared, and
       ready rises at most 140 ``clk`` cycles after ``rst_n`` rises. The
       ring keeps running and answers core register accesses with ERROR.
   * - ``ring_rst_n``
     - 3 ``ring_clk`` and 3 ``clk`` cycles
     - The ring node and the register bridge reset, and an open request is
       dropped without a response. ``ring_out_valid`` is 0 from the third
       ``ring_clk`` edge after ``ring_rst_n`` falls until two ``ring_clk``
       edges after release; a response that is ready may still leave
       before then. Traffic and configuration are not affected.
   * - ``trst_n``
     - 3 ``clk`` cycles and one ``tck`` cycle
     - The test access port and the MBIST results reset, and a running
       MBIST stops. Traffic is not affected unless MBIST was running.

After a core reset, and after an MBIST run that reached the March, every
VOQ holds balance 0 and state ON. The schedulers and ingress devices must
treat either event as a loss of credit state.

Ports
-----

Each input is captured in a register at the pin, and each output comes
from a register, except the ready outputs (the ready register gated by the
core reset) and ``tdo`` (from a falling-edge register). Budgets are the
delay allowed outside the block, in functional mode, with a
BUFx4_ASAP7_75t_R driver and a 5 fF load at each port.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Budget outside
   * - north, centre
     - ``grant0_*``, ``grant1_*`` (inputs and ready)
     - 500 ps
   * - south, centre
     - ``status0_*``, ``status1_*`` (inputs and ready)
     - 560 ps
   * - south, centre
     - ``plane_congestion``
     - 680 ps
   * - south, centre
     - ``credit0_*`` to ``credit3_*`` (outputs and ready)
     - 625 ps
   * - west, east
     - ``ring_in_*``, ``ring_node_id`` (west), ``ring_out_*`` (east)
     - 4 ns
   * - west, east
     - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``test_mode``, ``scan_en``,
       ``scan_in`` (west), ``tdo``, ``scan_out`` (east)
     - 40% of their clock period

The west and east pins sit below the bank macros, in the southern half of
those edges. Tie ``ring_node_id`` to the block's node number on the ring,
and ``test_mode`` to 0 in functional operation, with ``scan_en`` low. The
ring enters on the west edge and leaves on the east edge, so the two blocks
of the chip can follow each other on the ring.

Power
-----

The package places one row of bumps along the block's horizontal centre
line at a 50 um pitch, alternating VDD and VSS, centred so
that the outer columns lie the same distance from each end. On the
329.40 um die VDD lands at x = 14.7, 114.7, 214.7 and 314.7 um and VSS at
x = 64.7, 164.7 and 264.7 um (y = 32.94 um), each on a 16 um
square over the block's M9 straps. The block's grid is fed only there.

M8 and M9 carry only power, and the block's signals use M1 to M7. No chip
signal can pass over the block, so route to its pins at the edges.

Static drop within the block is at most 3% per rail at 1.25 times the peak
workload's power (16.8 mV at the workload's power), measured from the bump
landings. The closure run of release 1.9 (commit 037f0e8) measured
12.6 mV on VSS and 10.1 mV on VDD at the peak workload's 73.5 mW at
900 MHz, of which the register files take 58.7 mW by the specification's
figures.
The drop is therefore an estimate (*WESTPORT-CLC power grid*).
The drop in the package and bumps above the landings adds to it, so the
chip's share must be budgeted on top of the block's.

Hand-off views
--------------

``make views`` writes these files from the routed database into
``build/westport_clc/views/``, with the timing reports below. ``make
check_views`` holds the abstract to the pin plan and each timing model to
the port budgets of its mode, and runs among the project checks of ``make
signoff``. Each timing model is written in a session that has loaded one
corner alone. The functional session of a corner also extracts that
corner's parasitics, and the scan shift session reads them from its file.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - File
     - Corner or mode
     - What you do with it
   * - ``westport_clc.gds``
     - all
     - Merge it into the chip's GDS. The kit's register files have no
       layout and appear as empty cells, which you replace by the layout of
       the memories.
   * - ``westport_clc.lef``
     - all
     - Place and route the chip around the block. It gives the outline,
       the signal pins on M4 and M5 at the edges, VDD and VSS on M9, and
       every layer that the block uses as blocked over the die.
   * - ``westport_clc_ss.lib``
     - SS, 0.63 V, 100 C, functional
     - Time setup and hold at the block's ports in the chip's functional
       mode.
   * - ``westport_clc_ff.lib``
     - FF, 0.77 V, 25 C, functional
     - Time hold at the block's ports in the chip's functional mode.
   * - ``westport_clc_shift_ss.lib``
     - SS, 0.63 V, 100 C, scan shift
     - Time setup and hold at the block's ports in scan shift and capture.
   * - ``westport_clc_shift_ff.lib``
     - FF, 0.77 V, 25 C, scan shift
     - Time hold at the block's ports in scan shift and capture.
   * - ``westport_clc.v``
     - all
     - Simulate the chip at gate level, run LVS and time the chip flat. The
       scan chains are stitched.
   * - ``westport_clc_ss.spef``
     - SS, maximum RC
     - Time the chip flat at the slow corner, with the netlist.
   * - ``westport_clc_ff.spef``
     - FF, minimum RC
     - Time the chip flat at the fast corner. ASAP7's extraction rules
       hold one model, so both files carry the same values.
   * - ``westport_clc_func.sdc``
     - functional
     - Read the block's own constraints in flat timing. Port budgets name a
       register clock pin at the mean clock arrival as reference.
   * - ``westport_clc_shift.sdc``
     - scan shift
     - The same for scan shift.
   * - ``westport_clc.odb``
     - all
     - Open the routed database in the router for an ECO.
   * - ``westport_clc.def``
     - all
     - The routed layout for tools that can't read the database, such as
       sign-off.

Timing models
~~~~~~~~~~~~~

Each model holds one cell, ``westport_clc``, in a library named after its
file (``westport_clc_shift_ss`` in ``westport_clc_shift_ss.lib``). The
functional models hold ``test_mode`` and ``scan_en`` at 0, so neither pin
has an arc there. The scan shift models hold ``test_mode`` at 1 and give
``scan_en`` setup and hold arcs to both ``clk`` and ``ring_clk``. In both
modes ``scan_in`` and ``scan_out`` have arcs to ``clk`` for chains 0 to 14
and to ``ring_clk`` for chain 15, and every other port has the same arcs,
apart from the reset paths that the next section describes.

The models were written without the driving cells of the constraints,
which would otherwise count the driver into every arc, and they carry no
clock uncertainty. Their setup and hold arcs already hold the 5% derates
of the block's constraints, but their clock-to-output arcs and clock tree
arcs do not. Apply the 5% early and late derates on cells and nets in the
chip's constraints, as sign-off requires. Derates set with ``-cell_delay``
and ``-net_delay`` then scale the clock-to-output arcs and leave the setup
and hold arcs as they are. Without them the model gives the outputs 17.7
to 34.5 ps more setup slack than the routed block at SS and 10.8 to
17.2 ps more at FF, and 16.3 to 32.5 and 9.9 to 16.2 ps more hold slack,
as ``make model_compare`` reports (next section).
Each clock pin gives its tree's least and greatest delay, without
derates, as ``min_clock_tree_path`` and ``max_clock_tree_path``. For
``clk`` at a 30 ps transition these are 217.3 and 257.6 ps at SS and
132.4 and 157.6 ps at FF in both modes.

Models against the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make model_compare`` times the routed block and each model on the same
ports and fails where they disagree. Every side, mode and corner has a
session of its own that loads one corner alone. The block's session reads
the routed database with that corner's SPEF from the views. The model's
session instantiates the model in a small top, which it writes from the
model's own pins. Both read the constraints from which the model was
written, and the top takes only the commands that name ports and clocks
alone: the clocks, their uncertainty, the 5% derates, the case analysis,
the output loads and, in scan shift, the false path from ``rst_n`` to the
outputs. Every port is then timed from the edge of its own clocks with a
delay of 0, at a 30 ps transition on the clock pins, 20 ps on the other
inputs and 5 fF on each output.

The step compares the worst setup and hold slack of every input and
output for each clock that captures it. The clocks, the pins under case
analysis and the four bounded inputs of the next section are left out.
It fails when a slack differs by more than 1.0 ps (``MODEL_TOLERANCE``),
when a port has no path on one side, or when a session's output is
missing, cut short or can't be read. It prints one line for each port
group, mode, corner and check at the bit with the largest difference, and
``build/westport_clc/views/model_compare.rpt`` lists every check.

On the views of the closure run of release 1.9 (commit 037f0e8), ``make
model_compare`` passed with 4,656 checks on 582 ports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Checks
     - Model less block (ps)
   * - functional
     - SS
     - 1,162
     - -0.7 to +0.3
   * - functional
     - FF
     - 1,162
     - -0.4 to +0.3
   * - scan shift
     - SS
     - 1,166
     - -0.7 to +0.3
   * - scan shift
     - FF
     - 1,166
     - -0.4 to +0.3

The largest difference is on the hold check of ``grant0_ready`` at SS. A
model at SS with 50 ps added to the setup arc of ``credit3_ready`` failed
the step on that port alone (block 963.1 ps, model 912.9 ps), and so did
the unchanged views with the tolerance set to 0.01 ps.

Exceptions left out of the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer applies case analysis, but it leaves out every path
exception that names an endpoint with ``-to`` or ``-through``, and every
exception of the block does. The crossing bounds between the ring
bridge's two sides, from the MBIST run level to its synchronizer and from
the MBIST status to the test access port, with their hold cuts, run from
register to register and do not reach a port, so the models lose nothing
by them. The exceptions that start at a port are lost, and the models time
those ports as ordinary inputs and outputs of their clocks. The figures
below come from the same run of ``make model_compare``, which times each
bounded input from each of its clocks alone.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Exception in the block
     - Mode
     - Block at SS
     - Model at SS
     - Effect at the port
   * - 1,111 ps bound from ``rst_n`` to every register and clock gate
       enable, clock latency ignored
     - functional, shift
     - slack 994.9 and 328.6 ps
     - setup arc to ``clk``, slack 1,177.8 and 9,337.9 ps
     - optimistic
   * - the same bound from ``ring_rst_n``
     - functional, shift
     - slack 1,039.3 and 701.7 ps
     - setup arcs to ``clk`` and ``ring_clk``, slack on ``clk`` 1,217.9 and
       9,770.0 ps
     - optimistic
   * - the same bound from ``trst_n``
     - functional, shift
     - slack 902.9 and 466.0 ps
     - setup arcs to ``clk`` and ``tck``, slack on ``clk`` 1,087.1 and
       9,540.2 ps
     - optimistic
   * - 1,111 ps bound from ``ring_node_id`` to the node number register
     - both
     - slack 1,049.7 ps
     - setup arc to ``ring_clk``, slack 9,977.8 ps
     - optimistic
   * - hold cut on each of these four inputs
     - both
     - no hold check
     - hold slack of -206.2 ps (``rst_n``), -242.8 ps (``ring_rst_n``),
       -128.1 ps (``trst_n``) on ``clk`` and -80.0 ps (``ring_node_id``)
       on ``ring_clk``, so the pin must be held that long after the edge
     - pessimistic
   * - false path from ``rst_n`` to ``grant*_ready``, ``status*_ready`` and
       ``credit*_valid``
     - shift
     - no path
     - combinational arcs of 318.3 to 468.2 ps (setup at SS) and 136.2
       to 200.1 ps (hold at FF)
     - pessimistic

The slacks are those of an input that switches at the clock edge, at a
20 ps transition without a driving cell, with the constraints'
uncertainty and derates. In scan shift ``test_mode`` takes ``rst_n`` past
its synchronizer to every flop, which is why the block's share of the
bound is so much larger there.

Keep these bounds in the chip's constraints, because the models can't
carry them. Bound each of the four inputs from its source with
``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, as
the block does, and leave the block its share of the 1,111 ps at SS,
which is the bound less the block's slack:

.. list-table::
   :header-rows: 1

   * - Input
     - Share inside the block, functional (ps)
     - Share inside the block, scan shift (ps)
   * - ``rst_n``
     - 116.1
     - 782.4
   * - ``ring_rst_n``
     - 71.7
     - 409.3
   * - ``trst_n``
     - 208.1
     - 645.0
   * - ``ring_node_id``
     - 61.3
     - 61.3

In scan shift, cut the paths from ``rst_n`` to the ready and valid outputs
too, because the tester holds the reset as a level there. Otherwise the
chip times the model's reset arcs to these outputs as real paths.

Timing reports
--------------

``make timing_reports`` times the routed database at the slow corner (SS,
0.63 V, 100 C, maximum RC) and the fast corner (FF, 0.77 V, 25 C, minimum
RC) in the functional and the scan shift mode, one session for each, and
``make views`` builds the reports too. Each session loads only its own
corner, reads that corner's SPEF from the views and the mode's constraints
with the clock trees propagated, so the derates, uncertainty and port
budgets are those of sign-off. The files are in
``build/westport_clc/views/timing/``, where MODE is ``func`` or ``shift``
and CORNER is ``SS`` or ``FF``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``summary.txt``
     - one row for each mode and corner: worst setup slack, setup TNS and
       failing endpoints, then the same for hold, in ps
   * - ``MODE_CORNER_summary.rpt``
     - the same figures for each capturing clock with its number of timed
       endpoints, and the worst slew, capacitance and fanout slack
   * - ``MODE_CORNER_setup.rpt``, ``MODE_CORNER_hold.rpt``
     - the five worst paths captured by each clock, crossings included,
       with the clock paths expanded
   * - ``MODE_CORNER_ports.rpt``
     - the three worst setup and hold paths from the inputs and to the
       outputs of each port group: grant, status, congestion, credit, ring,
       test access port, scan and reset
   * - ``MODE_CORNER_electrical.rpt``
     - the worst pin of the slew, capacitance and fanout checks, then every
       pin over its limit

The electrical checks release ``test_mode`` and ``scan_en``, because the
nets behind them switch when the mode changes. Paths through the register
files rest on their typical-only views and are estimates. The router's
extraction reads about 9% more wire capacitance than sign-off's, and its
timer differs from sign-off's on some cells, so these reports give setup
slack a few ps below sign-off's (see the run record *Timing reports
against sign-off*). On the layout of the closure run of release 1.9
(commit 037f0e8) they read +50.4 ps of setup at SS and +10.4 ps of hold
at FF, where sign-off reads +54.1 and +9.4 ps, so neither shows a
violation. The ``spec_SS`` and ``spec_FF`` sessions time the functional
mode at the specification's 1.25 ns, with +189.4 ps of setup at SS.

Port timing of the views
------------------------

The port budgets count from the mean arrival of the clock at the block's
registers, and the Liberty arcs count from the clock pin. ``make
check_views`` therefore adds the clock tree delay to each setup time and
takes it off each clock-to-output time. The mean arrival lies between the
least and the greatest tree delay of the model, and the check takes
whichever of the two leaves the block less time. The clock uncertainty is
taken off the period, because sign-off applies it on top of each budget,
and the budget's minimum delay outside is 0. The check scales the latest
clock-to-output times by 1.05 and the earliest by 0.95, because the models
leave those derates to the chip. A port then meets its budget when all of
these hold:

- The required input time, the period less the uncertainty, the setup
  time and the greatest tree delay, is at least the budget.
- The output time, the derated clock-to-output time less the least tree
  delay, is at most the period less the uncertainty and the budget.
- An input's hold time is at most the least tree delay less the hold
  uncertainty.
- An output's earliest derated clock-to-output time, less the greatest
  tree delay, is at least the hold uncertainty.

The tables are read at a 30 ps transition on the clock pins and 20 ps on
the data pins, about what the BUFx4_ASAP7_75t_R driver of sign-off gives
at SS, and at a 5 fF load on each output. The check prints, for each port
group, the time that the block takes inside and the time that it leaves
outside (the period less the uncertainty and the inside time), which must
be at least the budget. The table below comes from the functional views
of the closure run of release 1.9 (commit 037f0e8), with ``clk`` at
1.111 ns.

.. list-table::
   :header-rows: 1

   * - Port group
     - Budget (ps)
     - Time left outside at SS (ps)
     - Margin at SS (ps)
     - Hold margin at FF (ps)
   * - grant inputs
     - 500
     - 822.7
     - 322.7
     - 13.3
   * - grant ready
     - 500
     - 626.9
     - 126.9
     - 109.5
   * - status inputs
     - 560
     - 818.7
     - 258.7
     - 13.2
   * - status ready
     - 560
     - 674.2
     - 114.2
     - 101.0
   * - ``plane_congestion``
     - 680
     - 863.7
     - 183.7
     - 26.4
   * - credit outputs
     - 625
     - 701.5
     - 76.5
     - 31.5
   * - credit ready
     - 625
     - 681.4
     - 56.4
     - 25.6
   * - ring inputs
     - 4,000
     - 9,831.7
     - 5,831.7
     - 16.8
   * - ring outputs
     - 4,000
     - 9,309.4
     - 5,309.4
     - 182.1

The check holds the test access port and scan pins to 40% of their clock
period in the same way. Their smallest margin at SS is 184.4 ps
(``scan_out`` on ``clk``) and their smallest hold margin at FF 17.1 ps
(``scan_in`` on ``clk``). The credit ready inputs have the least
margin, because each must steer its plane queue's output buffer within the
cycle. The check takes the greatest tree delay of the model where
sign-off takes the mean clock arrival, and it can't credit the common part
of the clock paths, so it gives less than flat timing on the outputs. On
the views of release 1.9 its margins at SS for the grant, status,
congestion and credit ports lie 11.9 to 12.4 ps below the slacks of the
timing reports on the outputs and 5.8 to 6.9 ps above them on the inputs,
where the constraints' driver adds a delay that the check leaves out.

The scan shift models are held to the budgets of scan shift, which give
every port 40% of its clock's period (4,000 ps on ``clk`` and ``ring_clk``,
8,000 ps on ``tck``). ``scan_en`` is held there as an input of both scan
clocks, and ``test_mode`` has no arc. In the shift models at SS every port
group keeps at least 1,670.4 ps of margin (``tdo``, whose falling-edge
path is the same in both modes), ``scan_en`` takes 1,621.9 ps inside on
``clk`` and leaves a margin of 4,338.1 ps, and the smallest hold margin at
FF is 13.2 ps (the status inputs). The check lists the paths from
``rst_n`` to the eight ready and valid outputs that the shift models carry
as combinational arcs, and it fails on any other path from an input to an
output.

The same check holds the LEF to the pin plan (*WESTPORT-CLC design plan*,
section Pins). Every pin must touch only its own edge, north and south
pins lie on M5 within 50 um of the edge's centre, west and east pins lie
on M4 below the bank macros, and ``clk`` lies within 0.5 um of the centre
of the north edge. Each edge must carry the plan's number of pins, VDD and
VSS must lie on M9 alone, and the LEF and all four models must have the
same ports. Each model's library must carry its file's name. Every port
other than the clocks, the resets, ``ring_node_id`` and ``test_mode``,
which crossing bounds and case analysis time, must have a budget, and so
must ``scan_en`` in the shift models. A missing file, section or arc fails
the check.

On the views of the closure runs of releases 1.0, 1.2, 1.3, 1.4 and 1.5
``make check_views`` passed, and it passed on the four models of the views
written again from release 1.5's layout and on those of releases 1.8 and
1.9. A LEF with one grant pin moved to the south edge, and a Liberty with
200 ps added to the setup time of ``credit1_ready``, each failed it (run
record *Hand-off views and their check*). So did a shift model without the
pin ``scan_in[3]``, one with a combinational arc from ``scan_en`` to
``grant0_ready``, one with 6,000 ps added to the setup time of
``scan_en``, a functional model given as a shift model and a shift model
under another file name. No timing run of the chip has read the models
yet.

Scan and test access
--------------------

For scan test, hold ``test_mode`` at 1. A low ``rst_n`` or ``ring_rst_n``
then asserts its reset straight from the pin, and ``scan_en`` at 1 opens
every clock gate and shifts the chains. Shift and capture run at 100 MHz on
``clk`` and ``ring_clk``. There are 16 chains from ``scan_in[i]`` to
``scan_out[i]``, and the flow writes each chain's order, length and
polarity into the chain list beside the netlist.

Sixty-two functional flops are on no chain. The 54 of the test access
port run on ``tck`` and keep the asynchronous ``trst_n`` that IEEE 1149.1
requires, and the kit has no scan flop with an asynchronous reset. The 8
flops of the four reset synchronizers (``rst_n`` and ``trst_n`` on ``clk``,
``ring_rst_n`` on ``clk`` and on ``ring_clk``) stay plain so that the reset
that the logic sees in capture is the pin's, never a value shifted in. The
136 spare flops (`Spare cells`_) are on no chain either, because their
clock and data inputs are tied low.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Polarity
   * - 0, 2
     - ``clk``
     - 789
     - inverting
   * - 1, 3 to 14
     - ``clk``
     - 788
     - non-inverting
   * - 15
     - ``ring_clk``
     - 243
     - inverting

The figures are those of the closure run of release 1.9 (commit 037f0e8).
Take them from the chain list of the netlist that you test, because a new
layout can move a flop from one chain to another.

Capture patterns
~~~~~~~~~~~~~~~~

Apply each pattern in this order:

1. Hold ``test_mode`` at 1, ``trst_n`` at 0 and ``tck`` at 0 for the whole
   test. The test access port has no chain, so it stays in reset.
2. Set the functional inputs, ``rst_n`` and ``ring_rst_n`` to the pattern's
   values and keep them until the next pattern is shifted in.
3. With ``scan_en`` at 1, shift as many cycles as the longest chain holds,
   with ``clk`` and ``ring_clk`` rising together. A shorter chain takes its
   bits in the last cycles of the load.
4. With both clocks low, set ``scan_en`` to 0 and strobe the outputs.
5. Give one pulse on ``clk`` with ``ring_clk`` and ``tck`` low, then one
   pulse on ``ring_clk`` with ``clk`` and ``tck`` low.
6. With both clocks low, set ``scan_en`` to 1. The load of the next pattern
   shifts out this one's captured values.

Each scan flop has an inverting output. Count the flops of a chain from 0
next to ``scan_in`` and let L be the chain's length. A value v that the
flop at position k must hold (the inverse of its ``QN``) is shifted in as v
XOR (k mod 2). The value that it captures leaves ``scan_out`` as v XOR
((L - k) mod 2), in cycle L - 1 - k of the unload. The unload of the
last pattern needs one more load of 789 cycles, so n patterns take (n + 1)
x 789 shift cycles and a capture of three cycles each. At 100 MHz a pattern
takes 7.9 us, and 64 patterns take 0.51 ms.

Rising both clocks together in the shift is safe because no chain crosses
between ``clk`` and ``ring_clk``. Keep the two capture pulses apart, as in
step 5, because the ring bridge's synchronizers carry data between the two
clocks and are timed as asynchronous.

What the capture test covers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's capture test applies 64 such patterns, with random load
values and random functional inputs, to the final netlist in the simulator
and compares every unloaded bit and every output with a three-valued
evaluation of the same netlist from the cells' Liberty functions. Before
the capture edge it loads every register file with seeded words, in the
simulation and in the evaluation alike, so that their read data is known.
It shows that the chains load and unload every flop, that the capture
clocks reach each flop through its clock gate, and that the logic between
the flops computes what the cells' functions say. On the final netlist of
release 1.9 the test compared 772,160 chain bits and 22,144 output bits
with no mismatch and no unknown bit, and 11,308 of the 12,065 scan flops
captured both a 0 and a 1. No scan flop's data input is tied to a
constant (run records *Scan capture test* and *Constant registers
removed*).

Of the 757 flops that capture one value only, 723 return buffer, conflict
queue entry and update flops sit behind clock gates that stay closed in
the patterns that would give the other value (544 of them in the return
buffers, whose gates open only for a message at the entry next to be
written), 23 MBIST and run synchronizer flops are held by ``trst_n``, and
11 never got the other value from the random patterns.

No ATPG was run, so there is no fault coverage figure, and these patterns
are no production test set. The simulation has no delays, so it tests no
transition fault and does not exercise ``scan_en`` or the capture at
speed. The register files are loaded through the simulator, which a
tester cannot do. Because ``trst_n`` is held low, the test access port is not tested, and the MBIST engine's
control flops and results stay in reset and capture only their reset
values.

The test access port follows IEEE 1149.1 with a 4-bit instruction register
and IDCODE 0x05743001. ``tdo`` is 0 outside Shift-IR and Shift-DR rather
than high impedance, so join several test access ports in a chain or
through a multiplexer, not on a shared wire.

Spare cells
-----------

The layout holds 68 groups of 16 spare cells for a functional change after
masks. Each group has two INVx1, two INVx2, a BUFx4, two NAND2x1, two
NOR2x1, an AOI22x1, an OAI21x1, an XOR2x2, two DFFHQNx1 and two TIELOx1,
all RVT. Every input of an unused spare is tied low, the gates' inputs to
the tie cell ``tie_1`` and the flops' D and CLK to ``tie_2``, and every
output is open. Release 1.9 is a new layout of all layers, so all 1,088
spares are free. They are 2.45% of the 44,354 standard cells at the spares
stage and 2.1% of the 50,648 placed cells. The closed-plane change that
release 1.3 made on 12 of them (`Using spares in a change after masks`_)
is part of the RTL now. The spares are on no scan chain and off the clock
tree. Their leakage is part of the power and IR figures. The plan gives the mix and the spacing
(*WESTPORT-CLC design plan*, section Spare cells).

.. figure:: spares.png

   Spare groups on the routed layout of release 1.9, drawn larger than
   their cells. Those beside a unit are red.

The cells are named ``spare_<group>_<cell>``, for example
``spare_dispatch_aoi22_1`` or ``spare_grid31_flop_2``, and the tie nets
``spare_<group>_low_1`` (gates) and ``spare_<group>_low_2`` (flops). A
script finds them with the pattern ``spare_*``. The groups ``grid00`` to
``grid56`` stand on a grid of three rows and 19 columns, numbered from the
south-west corner along each row. At the spares stage every standard cell
lay within 19.2 um of a group's centre, measured along the routing
directions, against the plan's 20 um. Eleven more groups stand beside the
control logic of the units:

.. list-table::
   :header-rows: 1

   * - Group
     - Centre (um)
     - Beside
   * - ``bank0``
     - 45.5, 40.5
     - ``g_bank[0].u_bank``
   * - ``bank1``
     - 82.2, 41.9
     - ``g_bank[1].u_bank``
   * - ``bank2``
     - 78.2, 23.8
     - ``g_bank[2].u_bank``
   * - ``bank3``
     - 138.3, 47.5
     - ``g_bank[3].u_bank``
   * - ``bank4``
     - 244.4, 36.7
     - ``g_bank[4].u_bank``
   * - ``bank5``
     - 258.2, 21.6
     - ``g_bank[5].u_bank``
   * - ``bank6``
     - 247.5, 41.9
     - ``g_bank[6].u_bank``
   * - ``bank7``
     - 301.5, 30.0
     - ``g_bank[7].u_bank``
   * - ``dispatch``
     - 102.1, 25.2
     - ``u_dispatch``
   * - ``select``
     - 130.2, 25.4
     - ``u_plane_select``
   * - ``ring``
     - 22.7, 4.9
     - ``u_ring_node``

The centres are those that the spares stage placed in the closure run of
release 1.9 (commit 037f0e8). A new layout moves them, so take them from
its DEF.

Using spares in a change after masks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change after masks may alter only the metal and via layers. No cell is
added, moved, resized or removed, and the fill, the tap cells and the power
grid stay as they are. Release 1.3 made such a change (closed planes, see
*WESTPORT-CLC interface*, section Plane selection) on the layout of
release 1.2, and these are the steps that it ran (run record *Closed planes
in metal alone*). No change has been patched on the layouts of releases
1.4 to 1.9 yet. On the release layout you run the same steps with
``LAYOUT=patch`` and the release's commit and final DEF checksum on the
command line (the README gives both):

1. Build the base layout with ``make base LAYOUT=patch BASE_COMMIT=...
   BASE_DEF_SHA256=... ECO_CHANGE=...``. It takes the signed-off release's
   commit from the checkout's history, runs that release's own flow into
   the build folder and refuses a final DEF whose checksum is not the
   signed-off one.
2. Change the RTL and synthesize it with the unchanged settings. The new
   netlist and the base's differ in gates throughout, because synthesis
   maps the flat design anew, so compare them by function with
   ``make netlist_change``. It pairs the registers by name, sweeps every
   compare point and lists those that differ. Find the signal of the base
   netlist that the change alters (here each plane's enable into its
   eligibility gate) and write the logic that replaces it.
3. Map that logic onto spares. The flops have only a QN output, so the
   inverted register values are what the spares can take without an
   inverter. Take the groups nearest to the pins that the logic joins,
   which ``make spare_report`` lists with the cells that they have left.
   Check the group beside the unit against those distances. Since release
   1.4 the plane selector's group stands by its level, depth and choice
   registers, which the closed-plane change of release 1.3 could not use.
4. Write the connections into a change file and give it as
   ``ECO_CHANGE``. Release 1.3's file is ``flow/eco/plane_closed.eco`` at
   its own commit.
   Each line connects a pin to the net that a driver pin drives, and a
   ``net`` line names the new net of an open spare output. Unused inputs
   of a taken gate stay on their tie net, and a replaced driver stays in
   place without its load.
5. Run the patch stage (``flow/eco_function.tcl``, stage ``11_patch``). On
   the routed base database it clears dont_touch on each taken gate and on
   its tie net, moves the pins, sets dont_touch on the tie nets again,
   destroys the wiring of every net whose pins changed and routes those
   nets with an incremental global route and a detailed route. It stops on
   any router violation. The base's fill stays, so the final stage places
   none.
6. Add the frozen table to ``signoff/westport_clc.toml`` again, with the
   base's final DEF as its start (release 1.3's commit shows it), and run
   the sign-off command. The table keeps the base's ports, pins,
   pin order, outline, placement, base layers and clock tree, so any added,
   removed, resized or moved cell fails it, and its equivalence checks
   prove the patched netlist against the new synthesized netlist and the
   new RTL.

The timing repair stage of a new layout does not run on a patched one,
because sizing and buffers change base layers. A path that the patch
leaves short must be mended by routing or with a spare buffer or inverter.
A taken spare flop adds a sink to the clock tree without a new buffer, so
check hold and the clock spread of that branch. The gates are RVT at the
smallest drive, so a change on a path with little slack may need the
buffer in front of a long wire or a large load.

MBIST
-----

MBIST tests the twelve SRAM macros at once at the ``clk`` rate. A run stops
traffic, so run it while the block carries none. Through the test access
port:

1. Keep ``creditN_ready`` high on all four planes, so that the queued credit
   messages can leave. The March starts only after they have.
2. Load instruction 0x8 (MBIST_CONTROL), shift in 1 and pass Update-DR. The
   run bit rises and the input ports drop ready.
3. Load instruction 0x9 (MBIST_STATUS) and read the 16-bit status until
   ``busy`` is 0. The drain, the March and the table clear take a few
   microseconds at 800 MHz.
4. With ``done`` at 1, read the fail bits: bits 4 to 11 are banks 0 to 7,
   and bits 12 to 15 are plane queues 0 to 3. A 1 marks a failing macro.
5. Load instruction 0x8 again, shift in 0 and pass Update-DR. The next run
   starts only on a new rise of the run bit.

If ``not_started`` is 1 the run bit fell during the drain. The table then
keeps its contents. If ``aborted`` is 1 the run bit or ``trst_n`` fell
during the March, and the table has been cleared. The results survive a
core reset and are cleared by ``trst_n`` and at the start of the next run.
