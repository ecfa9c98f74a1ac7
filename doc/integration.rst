WESTPORT-CLC integration notes
==============================

WESTPORT-CLC is a flat hard block, a strip of about 318 x 64 um in ASAP7,
that you place between the egress schedulers to the north and the fabric
interface to the south. The chip carries two of them, one for each egress
pipeline. Each serves 16 egress ports, takes two grants and two flow status
messages per cycle at 800 MHz, and sends credit messages on four planes.
Fields, registers, the ring protocol and the test access port are specified
in *WESTPORT-CLC interface*, which governs where these notes are shorter.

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
     - 800 MHz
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
inside the block. Port budgets count from the mean arrival of the clock at
the block's port registers, so time the interfaces with the block's Liberty
view, whose arcs include that insertion delay.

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
       dropped without a response. ``ring_out_valid`` stays 0 until two
       ``ring_clk`` edges after release. Traffic and configuration are not
       affected.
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
line at a 50 um pitch, alternating VDD and VSS, centred so that the outer
columns lie the same distance from each end. On the 334.80 um die VDD
lands at x = 17.4, 117.4, 217.4 and 317.4 um and VSS at x = 67.4, 167.4
and 267.4 um, each on a 16 um square over the block's M9 straps. The
block's grid is fed only there.

M8 and M9 carry only power, and the block's signals use M1 to M7. No chip
signal can pass over the block, so route to its pins at the edges.

Static drop within the block is at most 3% per rail at 1.25 times the peak
workload's power (16.8 mV at the workload's power, 73.9 mW in the full
sign-off run, an estimate), measured from the bump landings. The block
uses 14.3 mV of it on VSS and 10.9 mV on VDD (*WESTPORT-CLC power grid*). The drop in the package and
bumps above the landings adds to it, so the chip's share must be budgeted
on top of the block's.

Hand-off views
--------------

``make views`` builds these views from the routed database into
``build/westport_clc/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block. The kit's fakeregfile macros have no layout, so
       they appear as empty cells, to be replaced by the layout of the
       memories.
   * - LEF
     - outline, signal pins, routing obstructions, and the VDD and VSS pins
       on M9
   * - Liberty
     - timing model at the slow and the fast corner, one file each
   * - netlist
     - the final Verilog netlist, with the scan chains stitched
   * - SPEF
     - the routed block's parasitics. ASAP7 has one RC set, so one file
       serves all corners.
   * - SDC
     - the block's constraints for the functional and the scan shift mode

Scan and test access
--------------------

For scan test, hold ``test_mode`` at 1. The reset synchronizers then pass
the reset pins straight through, and ``scan_en`` at 1 opens every clock gate
and shifts the chains. Shift and capture run at 100 MHz on ``clk`` and
``ring_clk``. There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``,
chains 0 to 14 on ``clk`` and chain 15 on ``ring_clk``. The flow writes each
chain's order, length and polarity with the netlist. The test access port
and the reset synchronizers are not on the chains.

The test access port follows IEEE 1149.1 with a 4-bit instruction register
and IDCODE 0x05743001. ``tdo`` is 0 outside Shift-IR and Shift-DR rather
than high impedance, so join several test access ports in a chain or
through a multiplexer, not on a shared wire.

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
