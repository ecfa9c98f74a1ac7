WESTPORT-CLC design plan
========================

WESTPORT-CLC is the credit controller of one egress pipeline. It keeps a
signed credit balance and a flow state for each of 4,096 VOQs and turns the
grants of the egress port schedulers into credit messages for the ingress
devices. Each grant and each flow status message is one read-modify-write
of one VOQ entry. Two grants arrive each cycle on the north edge and two
status messages on the south edge, so the block applies four updates per
cycle at 900 MHz (800 MHz at the specification's longest period). Credit messages leave on the south edge through four
plane queues, one for each fabric plane.

The block is one flat level, ``westport_clc``, built in ASAP7 as a 5:1 strip of
at most 334.80 x 66.96 um with twelve SRAM macros. What you see at its ports and in
its registers is specified in *WESTPORT-CLC interface*, which governs
wherever it is more precise than this plan.

Data flow
---------

Edge 0 is the accepting edge, the rising edge of ``clk`` at which valid and
ready are both high. Cycle n is the clock period that ends at edge n. Each
stage below ends in a register at its edge, and the crossbar and return
buses have a cycle of their own with registers at both ends.

.. list-table::
   :header-rows: 1
   :widths: 6 10 22 62

   * - Cycle
     - Stage
     - Unit
     - Work
   * - 0
     - Accept
     - ``clc_accept``
     - The four input ports share one ready register. Each port with valid
       high transfers at edge 0, and the transferred requests are written
       together as one four-lane row into the shared skid buffer.
   * - 1
     - Dispatch
     - ``clc_dispatch``
     - Bank hash, class ceiling lookup, credit check against the eight
       banks and lane order. The whole row moves, or the whole row holds.
   * - 2
     - Cross
     - crossbar
     - Wire only, from the lane registers at dispatch to the input register
       of each bank.
   * - 3
     - Issue
     - ``clc_bank`` (8)
     - The oldest request leaves the conflict queue, or bypasses an empty
       one, and drives the SRAM read address.
   * - 4
     - Update
     - ``clc_bank`` (8)
     - Read data or forwarded word, balance check, write back, credit
       message onto the return bus.
   * - 5
     - Return
     - return buses
     - Wire only, into the bank's return buffer at the collector.
   * - 6
     - Select
     - ``clc_collector``, ``clc_plane_select``
     - Up to one message for each eligible plane from the eight return
       buffers, taken in rotating order, is given a plane. Plane depths are
       updated.
   * - 7
     - Enqueue
     - ``clc_plane_queue`` (4)
     - The selected message is registered at the input of its plane queue.
   * - 8
     - Queue
     - ``clc_plane_queue`` (4)
     - An empty queue passes the message straight to the output register.
       Otherwise it is written behind the messages already waiting.

In traffic in which no row carries two requests for one bank, a passing
grant whose message finds its plane queue empty raises credit valid just
after edge 8, and the limit is 10 edges. Two mechanisms keep it there after
cycles in which fewer planes were eligible than messages waited (planes
closed, disabled or full). The collector takes one message for each
eligible plane in a cycle, up to four, so messages left waiting drain at
up to two per cycle while the two grant lanes run at full rate. Where the
planes or one bank can take no more than the grants bring, as with two
eligible planes, or with a grant to one bank at every edge, a backlog
would never drain: a message that waits at the collector holds its
return place longer, the bank then misses an issue cycle, and its later
requests wait in its conflict queue. Dispatch therefore closes the input
ports, as it does for a table clear, while a plane is eligible and either
a message is in its third cycle at the collector or a bank holds a grant
for want of a return place. The ports stay closed until every bank queue
has emptied (dispatch holds all of its credits again), so grants accepted
after they reopen find the path empty. With no eligible plane the ports
are not closed for this, so that status messages still pass. Grants that
were accepted before the ports closed can take more than 10 edges while
fewer planes are eligible than messages wait. The
enqueue register takes the wire to the queue macros and the queue's bypass
multiplexer out of the selection cycle, which already holds the 600 ps of
plane selection. Without the empty-queue bypass the SRAM write and read
would add two edges and use up the whole limit, so the bypass is required.

Order of updates
~~~~~~~~~~~~~~~~

Requests of one row are applied in lane order ``status0``, ``status1``,
``grant0``, ``grant1``, so a grant sees the flow state reported at the same
edge. Requests to one VOQ from different rows are applied in the order of
their rows. Both rules follow from the structure: the four ports share one
ready and one skid buffer, dispatch takes a whole row at a time and writes
its lanes into a bank queue in lane order, and each bank queue is first in,
first out. A skid buffer for each port would let the lanes drift apart
during a dispatch hold and break both rules. The rules as seen at the ports
are given in *WESTPORT-CLC interface*, section Order of updates. Credit
messages keep their order within one plane only.

VOQ table and banks
-------------------

A VOQ number is {source device[4:0], egress port[3:0], class[2:0]}. Each
entry holds a 14-bit two's complement balance and a 2-bit flow state, and
four entries share one 64-bit SRAM word.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Taken from
   * - word
     - 10
     - ``voq[11:2]``
   * - lane in the word
     - 2
     - ``voq[1:0]``
   * - row
     - 7
     - ``word[9:3]``
   * - bank
     - 3
     - ``word[2:0] ^ word[5:3] ^ word[8:6]``

Given the row, the bank fixes ``word[2:0]``, so the hash is a bijection. For
one egress port and class, the bank is a constant XORed with
{source[0] ^ source[3], source[2], source[1]}, so the grants of one scheduler
to all 32 sources of one class fall on all eight banks, four on each.

Each bank holds one fakeregfile_128x64 behind ``clc_sram_128x64``. The kit's
models of the fakeregfiles are single-port and OR each write into the old
word, so the project models them as two-port memories with the pins of
their Liberty view (``rclk``, ``wclk``, ``ren_in``, ``wen_in``,
``wmask_in``). A read of the row that is written at the same edge returns a
corrupted word in the model, so a missing bypass fails the testbench.

Forwarding
~~~~~~~~~~

The update stage reads the word addressed in the issue cycle. If the update
one cycle ahead wrote the same row, that write and the read address meet at
one edge and the read is stale. The bank then takes the whole 64-bit word
from its forwarding register instead. Writes are always whole words, so one
forwarding register covers all cases, and back-to-back updates to one VOQ
need no stall.

Balance check
~~~~~~~~~~~~~

A grant passes when the flow state is not OFF and the balance plus the
amount does not exceed the ceiling of its class. Dispatch looks the ceiling
up and carries it with the request. A passing grant raises the balance and
becomes a credit message. A status subtracts the consumed amount, saturating
at both ends, and may set the flow state. Ceilings are 13 bits (at most
8,191), so a passing grant cannot saturate. Malformed status messages are
dropped at dispatch. The fields and counters are given in *WESTPORT-CLC
interface*, sections Grant and Flow status.

After a core reset and after an MBIST March the banks clear the table. The
eight banks write one row each per cycle, so the clear takes 128 cycles, and
the input ports stay closed until it ends.

Credit flow control
-------------------

Three credit loops keep the queues from overflowing, and nothing that has
been accepted is dropped. Each loop holds at least as many places as the
cycles for which a place is held, so none of them slows a queue that is
fed at its full rate of one entry per cycle.

.. list-table::
   :header-rows: 1

   * - Loop
     - Credits held by
     - Place counted
     - Returned
     - Place held
     - Places
   * - conflict queue
     - ``clc_dispatch``, one counter per bank
     - entry of the bank's conflict queue
     - one per issued request, over a two-cycle pipelined wire
     - 5 cycles
     - 11
   * - return buffer
     - ``clc_bank``
     - entry of its six-entry return buffer at the collector
     - when the collector takes the message, over two registers
     - 6 cycles
     - 6
   * - plane queue
     - ``clc_plane_select``
     - one of the 67 places of a plane
     - when the message transfers on its credit port
     - 4 cycles
     - 67

When every eligible plane is full, the collector stops, the return buffers
fill, the banks stop issuing grants, dispatch runs out of credits, the skid
buffer fills and the input ports drop ready.

Conflict queue depth
~~~~~~~~~~~~~~~~~~~~

The conflict queue (``clc_conflict_queue``) takes up to four writes and one
read per cycle and holds CONFLICT_DEPTH entries. A request dispatched in
cycle 1 takes a credit, reaches the bank's input register at edge 2 and is
issued in cycle 3 at the earliest. Its credit leaves the bank at edge 3 and
reaches dispatch at edge 5, so the entry can be given out again in cycle 6.
A credit is therefore held for at least five cycles, and a bank that is fed
one request every cycle, its full issue rate, keeps five credits in the loop
with an empty queue.

At the sustained rate each bank receives 0.5 requests per cycle on average,
but in bursts of up to four in one row. Dispatch moves all four lanes or
none, so one bank that runs short holds the whole block. The entries beyond
the five of the loop absorb these bursts. A cycle model of this dispatch
with uniformly random VOQs gives the following rates (*WESTPORT-CLC design
review*, R2).

.. list-table::
   :header-rows: 1

   * - CONFLICT_DEPTH
     - 4
     - 5
     - 6
     - 8
     - 10 to 12
   * - updates per cycle
     - 2.69
     - 3.37
     - 3.77
     - 3.98
     - 4.00

The sustained run must reach 3.96 updates per cycle, so only depths of 8 to
16 are allowed. Within that range the depth is set from the first synthesis,
as given in `Cell estimate`_.

Return path
~~~~~~~~~~~

Each bank's return buffer of six entries stands at the collector end of
its bus, and the bank issues a grant only against a credit for a place in
it. A grant issued in cycle 3 takes its place at edge 3. The message is
registered at edge 4, written into the buffer at edge 5 and taken in cycle
6. The collector registers the credit at edge 6 and the bank again at edge
7, because the wire runs the length of the strip, and the bank counts the
place free at edge 8. A grant can be issued against it in cycle 9, so each
place serves one message every six cycles, and six places let a bank send
a message every cycle. With the buffer at the bank end, a bank would wait for the collector-end
register to empty and for its free signal to come back, and could send only
one message every four cycles. The collector serves the eight buffers in a
rotating order and takes up to one message for each eligible plane per
cycle, four at most. That is twice the rate of the two grant lanes, so
messages that had to wait drain while grants keep arriving at full rate.

Plane selection and queues
--------------------------

Each cycle ``clc_plane_select`` computes a cost for each plane, its depth
plus its registered 4-bit congestion level times ``CONGESTION_WEIGHT``. A
plane that is disabled, closed (its registered congestion level is 15, the
highest) or holds 67 messages is not eligible. The messages of a cycle
go to the eligible planes in order of cost, the first to the plane of
lowest cost, the second to the next, and so on, and ties go to the lower
plane number. Each plane queue takes at most one message per cycle, so the
collector takes no more messages than there are eligible planes. In
steady traffic a cycle has at most two messages, one for each grant lane,
and they go to the two least-occupied planes. A message counts in its plane's
depth from the cycle in which it is selected, so the selector always sees
current depths and does not give a plane a message that it has no place for.
Each message gets the next 5-bit sequence number of its plane at selection.
The rules are given in *WESTPORT-CLC interface*, section Plane selection.

Each plane queue holds one fakeregfile_64x64 behind ``clc_sram_64x64``. Its
67 places are the 64 SRAM rows, a two-entry output buffer and the output
register. The output buffer covers the SRAM's read cycle, so a plane sends
one message per cycle while its ready stays high.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in ``func``
     - Period in ``shift``
     - Logic
   * - ``clk``
     - north edge, centre
     - 1.25 ns
     - 10 ns
     - traffic, SRAMs, registers, core side of the bridge, MBIST
   * - ``ring_clk``
     - west edge
     - 10 ns, asynchronous
     - 10 ns
     - ring node, ring side of the bridge
   * - ``tck``
     - west edge
     - 20 ns, asynchronous
     - 20 ns
     - test access port

Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0. Mode ``shift`` holds
``test_mode`` at 1 and times ``scan_en`` as an input, so shift and capture
are both checked at 100 MHz. Setup is checked at SS (0.63 V, 100 C) and hold
at SS and FF, with 40 ps of setup and 8 ps of hold uncertainty on every clock
in both modes, 5% derates on cells and nets, and 10% on the SRAM macros,
whose Liberty is typical only.

Resets
~~~~~~

ASAP7 has no scan flop with an asynchronous reset, so all logic outside the
test access port uses synchronous resets. Each reset pin is synchronized by
``clc_reset_sync``, two flops in the clock that it reaches, in assertion as
well as release, so logic enters and leaves reset just after a clock edge.
In test mode the synchronizers pass the pin straight through.

.. list-table::
   :header-rows: 1

   * - Pin
     - Synchronized into
     - Resets
   * - ``rst_n``
     - ``clk``
     - traffic logic, configuration, counters. Also gates the ready pins.
   * - ``ring_rst_n``
     - ``ring_clk`` and ``clk``
     - ring node and both sides of the register bridge
   * - ``trst_n``
     - ``clk``, and asynchronous at the test access port
     - test access port, MBIST results

Each ready pin is the shared ready register ANDed with the inverse of the
synchronized core reset, so ready falls at the edge at which the logic
behind it enters reset. A synchronous reset needs clock edges, so the
functional clock gates are forced open (``clock_force``) while the core is in
reset, while the table is cleared and while MBIST runs. What each reset does
alone, and the minimum pulse widths, are given in *WESTPORT-CLC interface*,
section Resets.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Structure
   * - ``ring_clk``
     - ``clk``
     - bridge request
     - four-phase handshake through ``clc_sync``. Address, write flag and
       write data are held while the request is high.
   * - ``clk``
     - ``ring_clk``
     - bridge acknowledge
     - through ``clc_sync``. Read data and status are held while the
       acknowledge is high.
   * - ``tck``
     - ``clk``
     - MBIST run bit
     - ``clc_sync``
   * - ``clk``
     - ``tck``
     - MBIST ``done``, ``not_started``, ``aborted``, ``busy``
     - two-flop synchronizers in the test access port. The twelve fail bits
       are data qualified by ``done``.
   * - pins
     - each domain
     - ``rst_n``, ``ring_rst_n``, ``trst_n``
     - ``clc_reset_sync``
   * - pins
     - ``clk``, ``ring_clk``
     - ``ring_node_id``, ``test_mode``
     - static straps

The core side of the bridge is reset only by ``ring_rst_n``, so a core reset
cannot drop an acknowledge or its data while the ring side still sees them.
While the core is in reset that side answers with status ERROR and writes
nothing. Each crossing and each asynchronous input is bounded by
``set_max_delay`` of 1.25 ns with ``-ignore_clock_latency``, and its hold
check is cut. The three clocks are asynchronous to each other.

Register ring
-------------

The ring moves one 64-bit flit per ``ring_clk`` cycle from the west edge to
the east edge. The node (``clc_ring_node``) takes a request for its node
number off the ring, holds at most one open request, and sends the response
in the first slot that is idle or holds a new request for this node. A
request that arrives while the open one is still being served is turned into
a RETRY response in place. The access crosses to ``clk`` through
``clc_ring_bridge`` and is served in ``clc_regs``, which holds the
configuration registers and the 32-bit counters. The flit, the node's rules
and the register map are given in *WESTPORT-CLC interface*, sections
Register ring and Registers.

Test access and MBIST
---------------------

``clc_tap`` implements IEEE 1149.1 with BYPASS, IDCODE and two MBIST data
registers, one for control and one for status. ``clc_mbist`` runs March C-
on a solid and then a checkerboard background, on all twelve macros at once
at the ``clk`` rate. Each SRAM wrapper contains the test multiplexers and
comparator (``clc_sram_test``) and keeps one sticky fail bit. The engine
walks the 128 rows of the larger macro, and the plane queue wrappers skip
rows 64 to 127.

A run first closes the input ports and waits until everything accepted has
left through the plane queues. After the March the table is cleared and the
ports reopen. If the run bit falls during the drain, no March runs, the
status shows ``not_started`` and the ports reopen without a clear. The
instructions, status fields and the run sequence are given in *WESTPORT-CLC
interface*, sections Test access port and MBIST.

Scan and clock gating
---------------------

Every flop outside the test access port and the reset synchronizers is a
scan flop. Fifteen chains of balanced length cover the ``clk`` domain and
one covers ``ring_clk``. Chains run from ``scan_in`` on the west edge to
``scan_out`` on the east edge and are stitched by location after the first
global placement. No chain ends on the first stage of a synchronizer.
ASAP7's SDFHx1 has only a QN output, so a chain inverts when it holds an odd
number of flops. The flow writes each chain's order, length and polarity to
the chain list, and the scan shift simulation takes the polarity from
there.

Clock gates are ``clc_clock_gate`` around ICGx1_ASAP7_75t_R with SE on
``scan_en``. They stop each idle bank with its SRAM clock, each idle plane
queue, the counter groups and the MBIST engine. Each of these enables is
ORed with ``clock_force``.

Register groups that hold on most cycles have gates of
their own (see `Revision C: power and area recovery`_): each conflict
queue entry, each lane slot, the update fields, the forwarding word and the
credit message of every bank, each place of the collector's return buffers
and each buffer place of the plane queues, 200 gates. Each is fed from the
ungated ``clk`` at the level of the bank gate, never behind another gate,
so that no register has two gates in series on its clock. Each enable comes
from registers alone, never from the issue choice, the register file's read
data or a port. The gate is the only hold of its registers. The entry,
slot, update and message enables are ORed with ``clock_force``, which comes
only while every conflict queue is empty. The return buffer, plane buffer
and forwarding gates have no forced term, because their registers are read
only under a valid bit that is reset.

Floorplan
---------

The die is 5:1 at 52% starting utilization, counted as the netlist's cell
area after scan insertion, with taps, spare cells and macros, over the core
area. The spare cells count from release 1.2, whose RTL has fewer cells
than the outline was frozen for; without them its start is 51.36%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Figure
   * - cell area after scan insertion, with taps (planned estimate)
     - 7,300 um²
   * - 8 bank macros, 8.36 x 33.6 um
     - 2,247 um²
   * - 4 plane queue macros, 8.36 x 28 um
     - 936 um²
   * - core area, (7,300 + 3,183) / 0.52
     - 20,160 um²
   * - height, √(20,160 / 5)
     - 63.5 um
   * - width, 5 x 63.5
     - 317.5 um

The planned die is therefore about 318 x 64 um. The first synthesis gives
the real cell area, and the floorplan stage computes the outline from it.
The first full layout came out at 334.80 x 66.96 um (22,418 um² of die,
21,555 um² of core, 52.09% starting utilization; see `Measured at first
synthesis`_ and the run record *First synthesis and the conflict queue
depth*). That outline was frozen
with the RTL, and the figures below that depend on the width are given for
it, except where they are marked as planned. Release 1.5 derives the
outline again from its gated netlist, 322.65 x 64.53 um (see `Revision C:
power and area recovery`_).

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - four banks, west group
     - against the north edge, west of the central 60 um
     - MY, pins facing east
   * - four banks, east group
     - against the north edge, east of the central 60 um
     - R0, pins facing west
   * - two plane queues
     - against the south edge, in the central 60 um, west of the centre line
     - MY, pins facing east
   * - two plane queues
     - against the south edge, in the central 60 um, east of the centre line
     - R0, pins facing west

All macro pins are on M4 on one edge, and each macro faces the centre. Each
bank's logic sits in the channel in front of its pin edge and below the
macro. With four banks in about 137 um of each half, the bank macros stand at
a pitch of about 34 um, which leaves a channel of about 25 um in front of
each. The plane queue macros also need a channel in front of their pins.
Dispatch, collector, plane selector, registers, bridge, ring node, test
access port and MBIST fill the centre. No bank macro stands above a plane
queue macro, because 33.6 um and 28 um of macro in a 66.96 um die would
leave a gap of about 3 um, and the macro obstructions reach M4.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Place
   * - north
     - ``clk``, ``rst_n``, ``grant0_*``, ``grant1_*``
     - 70
     - centre of the edge
   * - south
     - ``status0_*``, ``status1_*``, ``plane_congestion``, ``credit0_*`` to
       ``credit3_*``
     - 348
     - centre of the edge
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_node_id``,
       ``tck``, ``tms``, ``tdi``, ``trst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``
     - 97
     - below the bank macro
   * - east
     - ``ring_out_*``, ``tdo``, ``scan_out``
     - 82
     - below the bank macro

Grant pins at the centre of the north edge and status, congestion and credit
pins at the centre of the south edge put all traffic port registers near
dispatch and the plane queues, in one region of the clock tree. At a pin
pitch of 0.096 um (every second M5 track) the 348 south pins take about
33 um of edge. The plane queue macros stand against the same edge, so the south pins
are placed in the channels between those macros and just beyond them, not
under a macro.

Bus corridor
~~~~~~~~~~~~

The crossbar and the return buses run the length of each half below the
bank macros, and each crosses in a cycle of its own.

.. list-table::
   :header-rows: 1

   * - Bus, per half, at its densest section
     - Wires
   * - crossbar, 4 lanes of about 50 bits with the class ceiling
     - 200
   * - return buses, 4 banks of about 48 bits
     - 192
   * - credit returns, counter events and control
     - about 90
   * - total
     - about 480

Below the bank macros about 30 um of height remains, which holds about 630
M4 and 470 M6 tracks. The 480 wires then take under half of the horizontal
tracks on those layers, and the rest serve the bank logic and the via
stacks of the power grid. The via stacks are placed where the floorplan
leaves routing channels. The congestion map at global route gives the real
figure.

Spare cells
~~~~~~~~~~~

The layout keeps groups of spare cells, so that a small functional change
after masks can be made in the metal and via layers alone. The mix follows
the logic that such a change is most likely to touch. In the control units
(dispatch, plane selector and ring node, 2,845 cells at synthesis) 31% of
the cells are inverters, 24% flops, 19% AND-OR and OR-AND gates, 12%
AND and OR gates, 7% adder cells and 3% each NAND or NOR and XOR gates. In
the banks without their conflict queue entries the AND-OR gates of the
queue multiplexers lead with 42%, then inverters with 22%. A change of
this kind adds a term to an enable, inverts a condition, selects between
an old and a new value, adds a compare bit or a register stage, or drives
a moved signal over a longer wire. NAND, NOR, AOI and OAI gates with
inverters build every AND-OR function that such a change needs.

.. list-table::
   :header-rows: 1

   * - Cells of one group
     - Count
     - Use
   * - INVx1, INVx2
     - 2, 2
     - inverted conditions, an inverter pair as a buffer
   * - BUFx4
     - 1
     - a signal moved over up to about 150 um, the crossbar's span
   * - NAND2x1, NOR2x1
     - 2, 2
     - added terms of enables and conditions
   * - AOI22x1
     - 1
     - a 2:1 selection with an inverter
   * - OAI21x1
     - 1
     - an OR term under an enable
   * - XOR2x2
     - 1
     - a compare or parity bit
   * - DFFHQNx1
     - 2
     - a register stage or a flag
   * - TIELOx1
     - 2
     - ties of the gate inputs and of the flop inputs

Every spare is RVT at the smallest drive that the synthesized logic uses
for its kind, because 91% of the control units' cells are RVT and 84% have
the smallest drive. Only the buffer is stronger, because the strongest
RVT buffer that repair used widely in the layout of release 1.1 was BUFx4
(404 cells). A metal change can't swap the threshold voltage of a spare,
so a changed path has to meet timing with RVT cells.

Groups stand on a grid over the whole strip and beside the control logic
of each bank, the dispatch, the plane selector and the ring node. The grid
was derived on the core of releases 1.0 to 1.4, 332.64 x 64.80 um, 240
rows of 0.27 um. A grid of three group rows and
19 columns puts a point every 21.6 um (80 rows) up the core and every
17.5 um along it. No point of a grid cell then lies further than 8.8 +
10.8 = 19.6 um from its centre, measured along the routing directions, so
every standard cell lies within 20 um of a group. Four rows would need 14
columns at 23.8 um, with no room left for the shift of a group to a free
place. A group beside a unit stands at the centre of the unit's registers,
without the conflict queue entries, after global placement. That makes 57
grid groups and 11 unit groups, 68 groups of 16 cells, 1,088 cells in
all, and about 1.9% of the placed cells. On the 320.44 x 62.37 um core of
release 1.5 the same grid has a pitch of 16.9 by 20.8 um, every cell lies
within 18.8 um of a group, and the spares are 2.2% of the 48,877 placed
cells.

Each group is placed as two halves of about 3 um in free row segments
next to its point, clear of taps and macro halos, and the channels between
the plane queues hold a group each for the port logic there. The spares
stage measures the distance from every standard cell to the nearest group
and stops above 20 um. A group's cells are named ``spare_<group>_<cell>``,
such as ``spare_bank3_nand2_1`` or ``spare_grid07_flop_2``, with groups
``bank0`` to ``bank7``, ``dispatch``, ``select``, ``ring`` and ``grid00``
to ``grid56``. Their inputs are tied low, their outputs are open, and
they are placed firm, so that the placer can't move them. The gates, the
two tie cells and the two tie nets of a group are dont_touch, so that
repair leaves them. The flops are not, because a dont_touch flop stops the
clock tree builder, and repair removes no cell for an open output, so all
136 stay in the final layout. Their clock input is tied low, which keeps
them off the clock tree. They are off the scan chains too, which are
stitched before the spares are created.

The plane selector's group stands at the centre of the registers that its
choice reads and writes: the four congestion levels, the four depths, and
each plane's rank and eligibility at the last selection (52 registers). Its other 272 registers are mostly queue
fields beside the plane queues, so the centre of all of them lay 75 um
from the selection logic in releases 1.2 and 1.3, and the closed-plane
change of release 1.3 had to take its spares from the grid groups
``grid04``, ``grid05``, ``grid06`` and ``grid24`` instead. The other units'
groups stand at the centre of all their registers but the conflict queue
entries.

Power grid
----------

The package places one row of bumps along the die's horizontal centre line
at a 50 um pitch, alternating VDD and VSS. The row is centred, so the outer
columns lie the same distance from each edge. A width W between 300 and
350 um holds seven columns, with the outer ones (W - 300) / 2 from the
edges. For W = 334.80 um the outer columns are 17.4 um from each edge.

.. list-table::
   :header-rows: 1

   * - Column x (um)
     - 17.4
     - 67.4
     - 117.4
     - 167.4
     - 217.4
     - 267.4
     - 317.4
   * - Rail
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

Each bump lands on a 16 um square, and the sign-off power sources are
points on the M9 straps under each landing. M8 and M9 carry only power.

Drop budget
~~~~~~~~~~~

The limit is 3% per rail at 1.25 times peak power. Static drop is
proportional to current, so this equals 2.4% at the workload's power,
which is 16.8 mV of the 0.7 V typical supply. Sign-off measures the drop at
the power of the sustained run, which is the peak workload.

At 900 MHz the sustained run takes 73.4 mW: 58.6 mW in the register
files (5.625 mW for each of the eight 128x64 files and 3.375 mW for each
of the four 64x64, the requirements' figures scaled with the clock) and
14.7 mW of logic. The register file models carry no power data, so the
power and the drop figures are estimates. 73.4 mW is 105 mA per rail,
131 mA at 1.25 times, or 0.40 mA per um of the 328 um strip. Each 128x64 file draws 10.0 mA at 1.25 times
within its 8.36 um width. Sign-off takes 0.401 ohm per square for M7, M8
and M9.

The grid keeps at least the 3.1 mV of margin that release 1.3 kept on its
worse rail, so its parts share 17.9 mV at 1.25 times.

.. list-table::
   :header-rows: 1

   * - At 1.25 times
     - At the workload's power
     - Where
     - Plan
   * - 9.5 mV
     - 7.6 mV
     - lengthwise on M8
     - horizontal straps of 0.48 um at a 0.56 um pitch, which fill 86% of
       M8, split between the rails by segment as below. M6 is kept whole
       in the end segments, and VSS M9 straps beyond the outer landings
       join the VSS rows at the die ends.
   * - 6.5 mV
     - 5.2 mV
     - down to the rails
     - M9 over the full height and the full 16 um under each landing, in
       straps narrower than 0.5 um. M7 and M5 straps every few um, via
       arrays at every crossing, M1 and M2 followpins.
   * - 1.9 mV
     - 1.5 mV
     - register files and local
     - M5 straps of 0.408 um at 1.728 um for each rail across the M4
       supply bars of each register file, one VSS strap on its centre line
   * - 3.1 mV
     - 2.5 mV
     - margin
     -

Lengthwise drop
~~~~~~~~~~~~~~~

For a strip that draws j per um through a conductor of r ohm per um, a
segment of length L fed from one end drops j r L²/2 at its open end, and a
segment fed at both ends drops j r L²/8 at its middle. A current I drawn at
a distance L from the feed adds I r L. The width of metal that keeps a
segment within its share follows from r = 0.401 / width.

.. list-table::
   :header-rows: 1

   * - Segment
     - L
     - Drop
     - r for 8 mV
     - M8 width
   * - VSS open end, beyond the outer VSS bumps
     - 59 um
     - j r L²/2
     - 0.0125 ohm/um
     - 32 um
   * - between two bumps of one rail
     - 100 um
     - j r L²/8
     - 0.0174 ohm/um
     - 23 um

At a 0.56 um pitch a 63.5 um die holds 113 straps, 54 um of metal. The
straps are therefore split by segment, and each strap is cut where it
changes rail, under a VSS landing.

.. list-table::
   :header-rows: 1

   * - x (um)
     - VSS straps
     - VDD straps
     - VSS drop
     - VDD drop
   * - 0 to 59 and 259 to 318
     - 67 (32 um)
     - 46 (22 um)
     - 8.0 mV
     - 7.0 mV (span 9 to 109, 22 um and then 31 um wide)
   * - 59 to 259
     - 48 (23 um)
     - 65 (31 um)
     - 8.0 mV
     - 6.0 mV

The end segments use the whole of M8, and M6 kept whole there is their only
margin. Each um added to the die width adds half an um to each VSS open
end, so you must recompute the split once the first synthesis fixes the
width, from L = 50 + (W - 300) / 2 and j = I / W.

The tables above are the plan at W = 318 um and 82 mW. At the frozen width
of 334.80 um the VSS open ends reach 59.4 um past the edge of their
landing, and the floorplan stage draws 115 M8 straps: VSS and VDD take 86
and 29 in the end segments and 46 and 69 between (run record *Power grid
pitches and M8 split at placement*). The 86 VSS rows are 41 um of M8,
0.0097 ohm per um. At 900 MHz the register files at the far end of each
open end dominate it. In the east one, banks 6 and 7 draw 10.0 mA each at
20 and 54 um past the landing, and the logic draws 0.13 mA per um at
1.25 times. Their I r L and j r L²/2 give 7.2 and 2.3 mV, 9.5 mV in all,
provided that every VSS row carries its part. The banks stand above the
bump row, so VSS M9 straps fill the empty M9 beyond the outer landings and
join all the VSS rows at the die ends. The drop that this grid gives at
the sustained run's power is in *WESTPORT-CLC power grid*.

Down to the rails
~~~~~~~~~~~~~~~~~

The outer VSS bump feeds 59 um of open end and half of the next span, 109 um
of strip or 40 mA. The current spreads up and down M9 from the 16 um landing
to the rows, 23.75 um above and below it, and 15 mA of it is drawn evenly
over each of those stretches. With the landing filled by straps below 0.5 um
(86% of its width, 13.7 um of metal), j r L²/2 gives about 5.2 mV, and
the vias and the M7 and M5 straps down to the rails take the remaining
0.8 mV. Straps of 2 um would need 1 um of spacing, fill only 67% of the
landing and cost 6.7 mV, over the share. The 900 MHz layouts measure 6.3
to 6.9 mV here at 1.25 times, within the share of 6.5 mV once the end
straps are in.

Register files
~~~~~~~~~~~~~~

Each register file has its supply bars on M4 across its whole width. The
sign-off solver feeds each bar at its midpoint, so a file's current enters
the grid on its centre line. M5 straps of 0.408 um at 1.728 um for each
rail cross the bars, with a VSS strap on the centre line, 7 cuts on each
bar and 7 bar cuts under each M6 strap. That is the widest M5 under the
deck's largest width of 0.48 um. They end 0.52 um short of both
edges, clear of the signal pins on the pin edge. A share of 1.9 mV at
1.25 times holds each file's connection from its pins to the M8 over it
to 0.19 ohm, and the built grid measures 1.6 to 1.9 mV.

Timing budget at SS
-------------------

The cycle leaves 1,210 ps after the 40 ps setup uncertainty. The estimates
below include the 5% derate.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate
   * - bank update: SRAM clock to data (218 ps plus the 10% derate of a
       typical-only view), forward and lane multiplexers, 14-bit add and
       saturate, ceiling compare, merge, SRAM write setup
     - 700 ps
   * - dispatch: hash, four-way bank count against eight credit counters,
       hold fanout to 150 register bits
     - 550 ps
   * - crossbar or return wire, 150 um buffered, with clock to output and
       setup
     - 350 ps
   * - plane select: four costs ranked, the first waiting buffers up to
       the number of eligible planes, depth update
     - 600 ps
   * - grant input (500 ps outside) to its pin register
     - 560 ps available
   * - credit output register to its pin (625 ps outside)
     - 450 ps available

SRAM inputs need about 50 ps of hold at every corner. The SRAM clock pins
hang on the register tree rather than on a macro tree of their own: each
register file gets a buffer of its own on its unit's gated clock, placed at
its clock pins before the tree is built, so that the tree builder balances
it with the flops. The project's clock check holds the spread of all ``clk`` sinks,
register files included, to the 40 ps of setup uncertainty. The port
registers sit in one region of the tree, which keeps the clock skew
between them small. At most 35% of the cells may be SLVT.

Cell estimate
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells each
     - Total
   * - ``clc_bank`` with its queue at depth 8, update stage, SRAM wrapper
       and test logic
     - 8
     - 3,300
     - 26,400
   * - ``clc_collector`` with the return buffers
     - 1
     - 4,500
     - 4,500
   * - ``clc_accept``, ``clc_dispatch``
     - 1
     - 3,000
     - 3,000
   * - ``clc_plane_select``, ``clc_plane_queue``
     - 1, 4
     - 800, 900
     - 4,400
   * - ``clc_regs``, ``clc_ring_bridge``, ``clc_ring_node``
     - 1
     - 5,500
     - 5,500
   * - ``clc_tap``, ``clc_mbist``
     - 1
     - 3,000
     - 3,000
   * - total
     -
     -
     - 46,800

Each step of CONFLICT_DEPTH moves about 1,100 cells over the eight banks.
CONFLICT_DEPTH is set from the first synthesis to the depth from 8 to 16
that brings the design nearest 48,000 cells. On the estimate that is depth
9, at about 47,900 cells. If depth 8 already exceeds 48,000 cells, the depth
stays at 8 and the planned size is corrected.

Measured at first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures above that are marked as planned estimates are replaced by
these.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned estimate
     - Measured
     - Run
   * - synthesized cells
     - 46,800 at depth 8
     - 45,210 at depth 8 and 48,557 at depth 10 (first synthesis); 49,495
       at depth 10 on the RTL of the first full layout; 48,956 on the RTL
       and constraints of the closure run (commit 54a25fc); 47,913 at depth
       11 on the RTL of release 1.2, without the constant registers;
       39,527 in release 1.5, whose clock gates took the hold selects out;
       40,555 in release 1.8, with six return places a bank; 41,330 in
       release 1.9, with a message for each eligible plane
     - first synthesis, counted by unit (``make cells``), the closure
       run, *Constant registers removed* and *Power and area recovery*
   * - cell area after scan insertion, with taps
     - 7,300 um²
     - 8,045 um² (7,933 of cells with scan flops, 112 of taps)
     - floorplan stage of the first full layout
   * - die width and height
     - 318 x 64 um
     - 334.80 x 66.96 um (22,418 um²), 52.1% starting utilization;
       322.65 x 64.53 um (20,821 um²), 52.18%, in release 1.5;
       328.05 x 65.61 um (21,524 um²), 51.99%, in release 1.8;
       329.40 x 65.88 um (21,701 um²), 52.18%, in release 1.9
     - floorplan stage of the first full layout and of the release 1.5
       closure run
   * - CONFLICT_DEPTH
     - 8 planned, 9 on the cell estimate
     - 10, nearest 48,000 cells at the first synthesis; 11 from release
       1.2, nearest 48,000 cells once the constant registers were removed
     - chosen from the synthesized cell count
   * - peak power
     - 82 mW (52 mW register files, 30 mW logic)
     - 73.8 mW (52.1 mW register files, 21.7 mW logic) in release 1.0 and
       74.0 mW (52.1 mW, 21.9 mW) in release 1.2; at 900 MHz 83.5 mW
       (58.6 mW, 24.9 mW) in release 1.4 and 72.7 mW (58.6 mW, 14.1 mW) in
       release 1.5 on runs with about 8% of grants refused and no plane
       queue register file in use; 73.4 mW (58.6 mW, 14.7 mW) in release
       1.8 and 73.5 mW (58.7 mW, 14.8 mW) in release 1.9 on the peak
       workload; all estimates
     - sign-off power of each release's closure run on the sustained run's
       activity

Revision B: the 900 MHz grade
-----------------------------

Release 1.4 is a new revision of all layers, built from the RTL in full,
with ``clk`` at 1.111 ns (900 MHz) in the functional mode at SS. The
uncertainty, the 5% derates, hold at FF, the ring, shift and test clocks,
the outline, the layers, the SLVT share, the IR limit and the cycle
figures stay as they are. The testbench is locked, because a speed grade
does not change what the ports see, and it checks the grant latency at
exactly 8 edges and the plane choice at a fixed edge. No cure may
therefore add a stage on a path that the ports can see.

The port budgets are delays outside the block and stay in ps, so the
block's own share of each port path shrinks by the 139 ps that the period
loses:

.. list-table::
   :header-rows: 1

   * - Port path
     - Inside the block at 1.25 ns
     - At 1.111 ns
   * - grant in, grant ready out (500 ps outside)
     - 710 ps
     - 571 ps
   * - status in, status ready out (560 ps)
     - 650 ps
     - 511 ps
   * - plane congestion in (680 ps)
     - 530 ps
     - 391 ps
   * - credit ready in, credit valid and data out (625 ps)
     - 585 ps
     - 446 ps

These shares are before setup, derates and the spread of clock arrival.
Each credit ready pin steers its plane queue's output buffer count within
the cycle, so ready must drive only a final select.

The families within 139 ps of the worst path at 1.25 ns were expected to
fail at 1.111 ns, with these cures that add no stage:

.. list-table::
   :header-rows: 1

   * - Family
     - Cure without a new stage
   * - bank issue: free message places, the issue choice and its fanout
       to the conflict queue entry write enables
     - the free-place flag computed a cycle earlier from the known changes
       of the places, and the fanout split by entry
   * - bank update: register file read data, forwarding, add and saturate,
       ceiling compare, merge, write data
     - the ceiling less the amount and the saturation bounds prepared in
       the issue cycle, SLVT on the loop
   * - credit ready to the output buffer count
     - next values computed without ready, which selects among them last
   * - 32-bit event counters in ``clc_regs``
     - the carry split over two registered halves, exact whenever the ring
       reads a counter

Synthesis maps for the period of the functional constraints, and at
1.111 ns its netlist placed with no failing endpoint. The four families
keep +67.8, +94.9, more than +120 and +116.5 ps at placement (run record
*The 900 MHz grade*), so none of these cures was made and the RTL stays
that of release 1.3. They stay the plan for a faster grade. An RTL cure
must pay for its registers, because the starting utilization may rise
from 51.91% to 52.5% at most, about 127 um2 of synthesized cell area, and
upsizing belongs to timing repair after placement.

Power scales with the clock. The register files count at the
specification's figures times 9/8, 5.625 mW per 128x64 and 3.375 mW per
64x64 (58.5 mW in all), and the logic's 22 mW at 800 MHz becomes about
25 mW, so the workload takes about 83 mW (83.3 mW measured on the first
1.111 ns layout). With the grid of release 1.3 the VSS drop at 1.25 times peak reached
20.0 mV of the 21 mV allowed, at bank 7's register file. The files' own
connection took 2.6 mV of it, where their narrow M5 straps and 2-cut
arrays nearest each file's centre line carried most of its current, and
wide straps with a VSS strap on that line bring it to 1.7 mV. The rest
lay along the open ends, where the end files loaded only the M8 rows above
the bump row, and VSS straps on the empty M9 beyond the outer landings now
join all the VSS rows there. The grid holds 16.8 mV on VSS and 14.2 mV on
VDD at 1.25 times, with 4.2 and 6.8 mV of margin (*WESTPORT-CLC power
grid*).

Sign-off holds the grade through the project's own configuration:
``clk`` at 1.111 ns in the functional constraints and the design
description, so the power workload runs at that period, and a goal on
``period_ns`` of at most 1.111, since the limits' 1.25 ns is only the
longest period allowed. The spare group of the plane selector stands at
the centre of the registers that its choice reads and writes (level,
depth, rank and eligibility), not of all its registers, most of which hold
queued message fields beside the plane queues.

Revision C: power and area recovery
-----------------------------------

Release 1.5 is a new revision of all layers that takes back standard cell
power at the 900 MHz grade. The function, CONFLICT_DEPTH (11), the clocks
and modes, the port budgets, the uncertainty and derates, the layers, the
SLVT share, the IR limit and the cycle figures are those of release 1.4,
and the testbench stays locked. A goal holds the sustained workload's power
at 80.0 mW at most, on the same seed, window and corner, which leaves the
logic at most 21.4 mW of the 24.9 mW it took in release 1.4.

Where the power goes was measured first, on the release 1.4 layout with
sign-off's activity and parasitics (``scripts/power_split.py``, run record
*Power and area recovery*). The clock network took 6.3 mW, the registers
13.0 mW, the combinational logic 5.6 mW and leakage 0.04 mW. The bank gates
were open on 93% of the workload's cycles and the plane queue gates on 90
to 99%, so most registers behind them were clocked on cycles where they
held. The conflict queue entries led, as expected: 3,872 flops took 3.74 mW
and most of the banks' 3.28 mW of clock tree, while each entry is written
on about 1.3% of cycles. Next came the collector's return buffers (1,536
flops on the ungated clock, 1.63 mW), the bank lane slots (1.86 mW, loading
every crossbar lane where one in eight is for the bank), the forwarding
word, credit message and update fields of each bank (about 2.0 mW) and the
plane queue buffers (0.58 mW).

Each of these groups now has clock gates of its own (see `Scan and clock
gating`_), 200 in all:

.. list-table::
   :header-rows: 1

   * - Group
     - Gates
     - Enable
   * - conflict queue entries
     - 11 per bank
     - entry within the valid slots' count from the write pointer, or
       ``clock_force``
   * - lane slots
     - 4 per bank
     - lane carries a request for the bank, or ``clock_force``
   * - update fields
     - 1 per bank
     - a request stored or in a lane slot, or ``clock_force``
   * - forwarding word
     - 1 per bank
     - register file write
   * - credit message
     - 1 per bank
     - grant in the update stage, or ``clock_force``
   * - return buffer places
     - 6 per bank
     - the bank's credit message valid and the place next to be written
   * - plane queue buffer places
     - 2 per plane
     - buffer filled and the place next to be written

An entry's enable comes from the bank's slot valid bits and the queue's
write pointer, so it opens on about 4.5% of cycles, the lane that bypasses
an empty queue included. Dispatch's credits keep the valid slots and the
stored entries within the queue's depth, so an opened entry that no slot
writes is free and loads zero. The gates stand at the level of the bank
gate and never behind it, so the spread of ``clk`` stays within the 40 ps
of setup uncertainty. The enables wait for neither the issue choice nor a
port, because a gate's enable is checked against its own clock, which
comes earlier than its flops'. The few groups left ungated take less than
0.4 mW each, and their enables would come from the plane choice or a
port: the selector's queued message fields, the plane queue output
register, the acceptance registers and the collector's picked messages.

Removing the hold selects changed the size. Synthesis gives 39,527 cells
where release 1.4 gave 47,911, because about 6,400 two-way selects left the
entries, buffers and forwarding word, and the 184 gates came in. The size
estimate of about 48,000 cells stays the specification's; the design is
neither padded nor cut to meet it, and a deeper queue in the freed area
would be a change of function. The outline was derived again from the new
netlist at 52% starting utilization and 5:1: 231 rows, a die of 322.65 x
64.53 um (20,821 um2 of the 22,420 allowed). The macro order, the pin
edges and the grid's structure stay, and the seven bump columns are
centred on the new width from x = 11.325 um.

The clock tree needed one change at its cause. The register files' clock
buffers were hung on their gated trees after the builder had sized those
trees, and with the smaller bank trees this slowed each bank gate, so the
first layout with all the gates spread ``clk`` over 58 ps at SS. Each
register file now gets its buffer before the tree is built, which the
builder balances. The skew bound is 25 ps, which needs 781 clock buffers
where 20 ps needed 1,307. The routed repair stops at 50 ps of setup slack
on the router's timer instead of 90 ps, so sign-off keeps more than the
25 ps below which the hand-off reports could read a violation, and ends
between 50 and 90 ps are no longer sized up.

Figures and runs
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Run
   * - updates per cycle
     - at least 3.96
     - bench run test=sustained (``FIGURE updates_per_cycle``)
   * - grant latency
     - 8 edges, limit 10
     - bench run test=latency (``FIGURE grant_latency_cycles``)
   * - logic power
     - 30 mW (estimate)
     - sign-off power on the final netlist, with the activity of the
       sustained run
   * - static drop per rail
     - 2.4% at the workload's power
     - ``signoff`` ir
   * - corridor use
     - about 480 wires
     - congestion map at global route
   * - SLVT share
     - at most 35% of cells
     - count on the final netlist
   * - scan chains
     - 16, balanced
     - scan shift simulation on the final netlist
   * - memory test
     - twelve macros pass
     - MBIST run on the final netlist

The bank pipeline and the ring node with its bridge are also checked as two
small Murphi models (``make model``), at the smallest size at which requests
collide.
