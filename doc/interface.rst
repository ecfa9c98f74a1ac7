WESTPORT-CLC interface
======================

WESTPORT-CLC keeps a signed credit balance and a flow state for each of
4,096 virtual output queues (VOQs) and turns the grants of the egress port
schedulers into credit messages for the ingress devices. This document
gives everything that you can see at the ports and in the registers. It is
written so that you can verify the block from it alone.

All traffic ports run on ``clk``. The register ring runs on ``ring_clk``
and the test access port on ``tck``. The three clocks are asynchronous to
each other.

Ports
-----

Every input is captured in a register at the pin, and every output is
driven from a register, with these exceptions. The input ready outputs
and the credit valid outputs are their registers ANDed with the inverse
of the synchronized core reset, so that they fall at the edge at which
the logic behind them enters reset. Each ``creditN_ready`` input selects,
through one gate level, whether the plane's output register loads the
next message, because a plane must be able to send a message in every
cycle. ``tdo`` is driven from a falling-edge register.

.. list-table::
   :header-rows: 1
   :widths: 8 26 6 6 10 44

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Function
   * - north
     - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz (800 MHz at the specification's longest period)
   * - north
     - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - north
     - ``grant0_valid``, ``grant1_valid``
     - in
     - 1
     - clk
     - grant offered
   * - north
     - ``grant0_data``, ``grant1_data``
     - in
     - 32
     - clk
     - grant, see `Grant`_
   * - north
     - ``grant0_ready``, ``grant1_ready``
     - out
     - 1
     - clk
     - the shared ready, see `Acceptance`_
   * - south
     - ``status0_valid``, ``status1_valid``
     - in
     - 1
     - clk
     - flow status offered
   * - south
     - ``status0_data``, ``status1_data``
     - in
     - 32
     - clk
     - flow status, see `Flow status`_
   * - south
     - ``status0_ready``, ``status1_ready``
     - out
     - 1
     - clk
     - the shared ready
   * - south
     - ``plane_congestion``
     - in
     - 16
     - clk
     - congestion level of plane p at bits [4p+3:4p]
   * - south
     - ``credit0_valid`` to ``credit3_valid``
     - out
     - 1
     - clk
     - credit message offered on plane 0 to 3
   * - south
     - ``credit0_data`` to ``credit3_data``
     - out
     - 64
     - clk
     - credit message, see `Credit message`_
   * - south
     - ``credit0_ready`` to ``credit3_ready``
     - in
     - 1
     - clk
     - the fabric interface takes the message
   * - west
     - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz
   * - west
     - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - west
     - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - a flit is in the incoming slot
   * - west
     - ``ring_in_data``
     - in
     - 64
     - ring_clk
     - incoming flit, see `Ring flit`_
   * - west
     - ``ring_node_id``
     - in
     - 8
     - static
     - node number of this block on the ring, a strap
   * - east
     - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - a flit is in the outgoing slot
   * - east
     - ``ring_out_data``
     - out
     - 64
     - ring_clk
     - outgoing flit
   * - west
     - ``tck``, ``tms``, ``tdi``
     - in
     - 1
     - tck
     - IEEE 1149.1 test access port
   * - west
     - ``trst_n``
     - in
     - 1
     - async
     - test access port reset, active low
   * - east
     - ``tdo``
     - out
     - 1
     - tck
     - test data out, changes on the falling edge of ``tck``
   * - west
     - ``test_mode``
     - in
     - 1
     - static
     - 1 during scan test
   * - west
     - ``scan_en``
     - in
     - 1
     - clk, ring_clk
     - 1 shifts the scan chains
   * - west
     - ``scan_in``
     - in
     - 16
     - clk, ring_clk
     - chain inputs; chains 0 to 14 are in clk, chain 15 in ring_clk
   * - east
     - ``scan_out``
     - out
     - 16
     - clk, ring_clk
     - chain outputs

In functional operation ``test_mode`` and ``scan_en`` must be 0.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift mode
   * - ``clk``
     - 1.111 ns (900 MHz), at most 1.25 ns (800 MHz)
     - 10 ns
   * - ``ring_clk``
     - 10 ns, asynchronous
     - 10 ns
   * - ``tck``
     - 20 ns, asynchronous
     - 20 ns

Port timing budgets outside the block, in functional mode:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``grant*`` (inputs and ready)
     - 500 ps
   * - ``status*`` (inputs and ready)
     - 560 ps
   * - ``plane_congestion``
     - 680 ps
   * - ``credit*`` (outputs and ready)
     - 625 ps
   * - ``ring_in*``, ``ring_out*``, ``ring_node_id``
     - 4 ns
   * - test access port and scan ports
     - 40% of their clock period

Register file clocks
~~~~~~~~~~~~~~~~~~~~

Each bank and each plane queue runs on its own gated copy of ``clk``, and
its register file takes that gated clock. The clock of a bank runs in a
cycle in which a crossbar lane carries a request for the bank, a request
waits in its conflict queue or is being updated, a credit message or a
refund of the bank is on its way, or the collector returns a message
place to it. The clock of a plane queue runs while the queue holds a
message (in its output register, its buffer or its register file, or as a
read in flight), in the cycle in which a message arrives, and in the cycle
after a message leaves. Every gate is also open while the core is in
reset, while the VOQ table is being cleared, while MBIST tests the register
files (the ports are held and every queue has drained before the test
starts), for a sticky fail clear, and while ``scan_en`` is 1.

Inside each bank, every conflict queue entry, every crossbar lane slot, the
update fields, the forwarding word and the credit message have clock gates
of their own, fed from ``clk`` beside the bank's gate. So have the
collector's return buffer places and the two buffer places of each plane
queue. Such a gate runs only in a cycle in which its registers may be
written:

- a conflict queue entry, when it lies within as many entries from the
  write pointer as the bank's lane slots hold valid requests,
- a lane slot, when its crossbar lane carries a request for the bank,
- the update fields, when the conflict queue or a lane slot holds a request,
- the forwarding word, when the register file is written,
- the credit message, when a grant is being updated,
- a return buffer place, when its bank's credit message arrives and the
  place is next to be written,
- a plane queue buffer place, when a message reaches the output stage
  (a register file read returns, or a message passes the empty file)
  and the place is next to be written, also when the message goes on
  to the output register.

Each of them is open while ``scan_en`` is 1. The entry, slot, update and
message gates are also open while the core is in reset, while the table is
being cleared and while MBIST tests the register files, which happens only
while every conflict queue is empty. The others need no forced opening,
because their registers are read only under a valid bit that is reset.

Once the grant and status ports have been idle and every credit message
has left, with no MBIST run, no reset and no table clear, every register
file clock stops within 16 cycles of ``clk`` and stays stopped until the
next grant or status is accepted. The grid is sized from the sustained
workload's activity, so a clock that runs on while its register file is
idle is a fault even though no output shows it.

Valid and ready
---------------

A transfer happens at a rising edge of ``clk`` at which both valid and
ready are high. Valid must stay high, with the data unchanged, until the
transfer. Ready may rise and fall freely, and does not wait for valid.

Acceptance
----------

The four input ports share one ready. ``grant0_ready``, ``grant1_ready``,
``status0_ready`` and ``status1_ready`` are always equal. At an edge where
ready is high, every input whose valid is high transfers, and the block
takes the transferred requests of that edge together as one row.

Ready is low:

- while the core is in reset, and from then until the VOQ table has been
  cleared (see `Resets`_),
- while MBIST holds the ports closed (see `MBIST`_),
- while the block's own queues are full. That happens only when credit
  messages cannot leave (every enabled plane is full, or no plane is
  enabled), or, for a few cycles at a time, when many requests hit one
  bank,
- while the block works off a backlog of credit messages (see
  `Latency`_). Ready is low at the third edge after a cycle in which at
  least one plane is eligible and either a credit message starts its third
  cycle at the collector or a bank holds a grant for want of a return
  place. It stays low while a plane is eligible until every bank's
  conflict queue has emptied. In a cycle with no
  eligible plane the backlog does not hold ready low.

Nothing that has transferred is ever dropped, except by a core reset.

Grant
-----

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:20]
     - ``voq``
     - VOQ number
   * - [19:8]
     - ``amount``
     - credit to grant, unsigned, 0 to 4,095
   * - [7:0]
     - ``tag``
     - returned unchanged in the credit message

A VOQ number is {source device [11:7], egress port [6:3], class [2:0]}.

A grant passes when the VOQ's flow state is not OFF and its balance plus
the amount does not exceed the ceiling of the VOQ's class
(``CLASS_CEILING`` of class voq[2:0], compared as signed numbers). A grant
that passes adds the amount to the balance and becomes one credit message.
A refused grant changes nothing and sends no message. Because a ceiling is
at most 8,191, a passing grant never saturates the balance.

Flow status
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:20]
     - ``voq``
     - VOQ number
   * - [19:18]
     - ``state``
     - new flow state, used when ``set_state`` is 1
   * - [17:6]
     - ``consumed``
     - credit consumed since the last report, two's complement, -2,048 to
       2,047; a negative value returns unused credit
   * - [5:2]
     - reserved
     - must be 0
   * - [1]
     - ``set_state``
     - 1: the flow state becomes ``state``; 0: the flow state is kept
       and ``state`` must be 0
   * - [0]
     - ``parity``
     - even parity: the exclusive OR of all 32 bits is 0

A well-formed status subtracts ``consumed`` from the balance, saturating
at -8,192 and at 8,191, and sets the flow state when ``set_state`` is 1.
Each saturation is counted in ``SATURATIONS_LOW`` or ``SATURATIONS_HIGH``.
A status is malformed when its parity fails, a reserved bit is 1,
``set_state`` is 1 with ``state`` 3, or ``set_state`` is 0 with ``state``
not 0. A malformed status changes nothing and is counted in
``STATUS_MALFORMED``.

Flow states:

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Grants
   * - 0
     - OFF
     - refused
   * - 1
     - ON
     - pass up to the ceiling
   * - 2
     - ON_BACKLOG, the ingress queue is above its threshold
     - pass up to the ceiling, the same as ON
   * - 3
     - reserved
     - a status that sets it is malformed

The VOQ table
-------------

Each VOQ holds a 14-bit two's complement balance (-8,192 to 8,191) and a
2-bit flow state. After a core reset and after MBIST every VOQ holds
balance 0 and state ON. The table is held in eight banks, and VOQ v lies
in bank w[2:0] ^ w[5:3] ^ w[8:6], where w is v[11:2].

Order of updates
~~~~~~~~~~~~~~~~

- Requests of one row (one accepting edge) are applied in lane order
  ``status0``, ``status1``, ``grant0``, ``grant1``. A grant therefore sees
  the flow state and balance that a status of its own edge reported.
- Requests to one VOQ from different edges are applied in the order of
  their edges.
- Requests to different VOQs are independent. Their order is free.
- Back-to-back requests to one VOQ never stall: every update sees the
  result of the one before it.

The results of two grants to one VOQ in one row are those of applying
them one after the other: the second sees the balance that the first left.

Credit message
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [63:52]
     - ``voq``
     - VOQ of the grant
   * - [51:40]
     - ``amount``
     - amount of the grant
   * - [39:32]
     - ``tag``
     - tag of the grant
   * - [31:18]
     - ``balance``
     - the VOQ's balance after this grant, two's complement
   * - [17:16]
     - ``state``
     - the VOQ's flow state when the grant was applied
   * - [15:8]
     - ``device``
     - ``DEVICE_ID`` when the message was given its plane
   * - [7]
     - ``pipeline``
     - ``PIPELINE_ID`` when the message was given its plane
   * - [6:5]
     - ``plane``
     - plane number, equal to the port's number
   * - [4:0]
     - ``sequence``
     - 0 for the first message on the plane after a core reset, then one
       more for each message on that plane, modulo 32

Credit valid stays high, with the data unchanged, until the message
transfers. A plane with ``creditN_ready`` held high sends one message
every cycle while it has any.

Latency
~~~~~~~

In traffic in which no row carries two requests for one bank, every grant
that transfers at edge 0, passes and finds its plane queue empty has its
message on its credit port within 10 edges: credit valid is high and the
port's data is that message just after the tenth rising edge of ``clk``
after the accepting edge at the latest. From a block that holds no credit
message, with at least two planes eligible in every cycle, the message is
there at edge 8, also at the full rate of two grants in every row.

A message waits at the collector when fewer planes are eligible in a cycle
than messages wait there, for example while planes are closed, disabled or
full. The collector gives a plane to one waiting message for each eligible
plane in every cycle, and ready falls while the block works off such a
backlog (see `Acceptance`_), so grants accepted after ready rises again
find the path empty. The limit does not hold for a grant accepted before
ready falls while fewer planes are eligible than messages wait: its
message waits for a plane behind the others and can take longer than 10
edges.

Plane selection
~~~~~~~~~~~~~~~

Each cycle the block gives up to four credit messages a plane each. For
every plane p it computes the cost depth(p) + level(p) x weight, where
depth(p) counts every message given to plane p and not yet transferred,
level(p) is ``plane_congestion[4p+3:4p]`` as registered one edge earlier,
and weight is ``CONGESTION_WEIGHT``. A plane is eligible when its bit in
``PLANE_ENABLE`` is 1, it is not closed, and it holds fewer than 67
messages.

- A plane whose level(p) is 15, the highest level, is closed: it is not
  eligible and is given no new credit message while that level stands,
  exactly as if its bit in ``PLANE_ENABLE`` were 0. Messages already
  queued on it still leave. It is eligible again from the first cycle
  whose level(p) is below 15. Level 14 does not close a plane. level(p)
  is 0 in the first cycle after reset, so a plane whose pins show 15 at
  the release of reset closes one cycle later.

- The first message of the cycle goes to the eligible plane of lowest
  cost, the second to the eligible plane of next-lowest cost, and so on.
  Of equal costs the lower plane number wins. In steady traffic a cycle
  has at most two messages, one for each grant lane. More wait only after
  cycles in which fewer planes were eligible than messages waited.
- The messages of one cycle always go to different planes, so no more
  messages leave the collector in a cycle than there are eligible planes.
- A message counts in depth(p) from the cycle in which it is given plane
  p, so a plane never receives a message for which it has no place.
- With no eligible plane, no message is given a plane, the block's queues
  fill and ready falls. Messages already queued on a disabled or closed
  plane still leave on it. Nothing is lost: messages wait at the
  collector until a plane is eligible again.
- Messages of one plane leave in the order in which they were given that
  plane. Across planes the order is free.
- Messages wait at the collector in one buffer for each bank. The
  collector serves the buffers in a rotating order, so that no bank
  waits behind the others. A bank's messages are given planes in the
  order of their updates. Which of two messages from different banks
  is given a plane first is free.
- Each bank's buffer has six places. A place is taken when the bank
  issues the grant and is free again two edges after the collector has
  taken the message, six cycles in all when the collector takes each
  message in the cycle after it arrives, so a bank can then send a
  message every cycle. A flow status takes no place in it, so
  status messages to a bank whose buffer is full are still accepted and
  applied while no plane is eligible, as long as no grant to that bank
  waits ahead of them.

Registers
---------

Registers are 32 bits wide and addressed by a 12-bit register number on
the ring. Unused bits read as 0 and ignore writes. An access to a number
that is not listed, or a write to a read-only register, gets status ERROR
and changes nothing. Counters are 32 bits, count up from 0 after a core
reset, wrap at 2^32 and are read-only.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x000
     - ``DEVICE_ID``
     - RW
     - [7:0]
     - 0x00
     - copied into every credit message
   * - 0x001
     - ``PIPELINE_ID``
     - RW
     - [0]
     - 0
     - copied into every credit message
   * - 0x002
     - ``PLANE_ENABLE``
     - RW
     - [3:0]
     - 0xF
     - bit p enables plane p
   * - 0x003
     - ``CONGESTION_WEIGHT``
     - RW
     - [3:0]
     - 4
     - weight of the congestion level in the plane cost
   * - 0x004
     - ``BLOCK_STATUS``
     - RO
     - [2:0]
     - 0
     - [0] the table is being cleared, [1] MBIST holds the ports,
       [2] ready is high
   * - 0x010 to 0x017
     - ``CLASS_CEILING0`` to ``7``
     - RW
     - [12:0]
     - 0x1FFF
     - ceiling of the balance for grants of class 0 to 7
   * - 0x020
     - ``GRANTS_PASSED``
     - RO
     - [31:0]
     - 0
     - grants that became credit messages
   * - 0x021
     - ``GRANTS_REFUSED``
     - RO
     - [31:0]
     - 0
     - grants refused for state OFF or the ceiling
   * - 0x022
     - ``STATUS_APPLIED``
     - RO
     - [31:0]
     - 0
     - well-formed status messages applied
   * - 0x023
     - ``STATUS_MALFORMED``
     - RO
     - [31:0]
     - 0
     - malformed status messages dropped
   * - 0x024
     - ``SATURATIONS_HIGH``
     - RO
     - [31:0]
     - 0
     - status updates clipped at 8,191
   * - 0x025
     - ``SATURATIONS_LOW``
     - RO
     - [31:0]
     - 0
     - status updates clipped at -8,192
   * - 0x026
     - ``DISPATCH_HOLDS``
     - RO
     - [31:0]
     - 0
     - cycles in which a row of requests waited for a bank
   * - 0x028 to 0x02B
     - ``CREDITS_SENT0`` to ``3``
     - RO
     - [31:0]
     - 0
     - credit messages transferred on plane 0 to 3

A counter counts every event of a cycle, so it can rise by more than one
in a cycle. A write to ``CLASS_CEILING``, ``PLANE_ENABLE`` or
``CONGESTION_WEIGHT`` acts on every request accepted after its write
response leaves the node. The order against requests in flight is free.

Register ring
-------------

The ring moves one 64-bit flit per ``ring_clk`` cycle from ``ring_in`` to
``ring_out``. A slot with valid low is idle.

Ring flit
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [63:62]
     - ``op``
     - 0 read request, 1 write request, 2 read response, 3 write response
   * - [61:54]
     - ``node``
     - requests: the node addressed; responses: the node that answered
   * - [53:42]
     - ``address``
     - register number
   * - [41:34]
     - ``tag``
     - chosen by the requester, returned in the response
   * - [33:32]
     - ``status``
     - responses: 0 OK, 1 ERROR, 2 RETRY; requests: 0
   * - [31:0]
     - ``data``
     - write requests: the data; read responses with status OK: the
       register's value; otherwise 0

Node behaviour
~~~~~~~~~~~~~~

A flit captured from ``ring_in`` at a rising edge of ``ring_clk`` leaves
on ``ring_out`` after the next rising edge, so the node adds two edges of
latency. For each captured slot the node does exactly one of these:

.. list-table::
   :header-rows: 1

   * - Incoming slot
     - Node state
     - Outgoing slot
   * - a request with ``node`` equal to ``ring_node_id``
     - no open request
     - idle; the request becomes the open request
   * - a request with ``node`` equal to ``ring_node_id``
     - the open request's response is ready
     - that response; the incoming request becomes the open request
   * - a request with ``node`` equal to ``ring_node_id``
     - the open request is still being served
     - the same flit turned into a response in place: ``op`` plus 2,
       status RETRY, data 0, ``node``, ``address`` and ``tag`` unchanged
   * - idle
     - the open request's response is ready
     - that response; no request is open afterwards
   * - anything else
     - any
     - the same flit, unchanged

A response carries the request's ``address`` and ``tag``, this node's
number, status OK or ERROR, and for an OK read the register's value. The
node holds at most one open request. Because a response takes the first
slot that is idle or holds a new request for this node, a stream of
requests cannot block it.

Register accesses cross to ``clk`` and back through a handshake. A read
or write is served in fewer than 12 ``ring_clk`` cycles after it is taken
off the ring.

Resets
------

Each reset is asynchronous at its pin. ``rst_n`` and ``ring_rst_n`` are
synchronized, in assertion and in release, by two flops of each clock
that they reach, so logic enters and leaves reset just after a clock
edge. Hold ``rst_n`` low for at least 3 ``clk`` cycles, ``ring_rst_n``
low for at least 3 ``ring_clk`` cycles and 3 ``clk`` cycles, and
``trst_n`` low for at least 3 ``clk`` cycles and one ``tck`` cycle.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it resets
     - What keeps running
   * - ``rst_n``
     - all traffic logic, configuration registers and counters. Ready
       falls two ``clk`` edges after ``rst_n`` falls (three, if it falls
       close to an edge), at the same edge at which the logic behind it
       enters reset. Credit valid falls with it and every queued message
       is dropped. After release every VOQ is cleared in 128 cycles and
       ready rises at most 140 ``clk`` cycles after ``rst_n`` rises, unless
       an MBIST run starts first and holds the ports closed.
     - the ring forwards flits. A register access that reaches the core
       while it is in reset is answered with status ERROR and writes
       nothing. MBIST results are kept.
   * - ``ring_rst_n``
     - the ring node and both sides of the register bridge.
       ``ring_out_valid`` is 0 from the third ``ring_clk`` edge after
       ``ring_rst_n`` falls (the fourth, if it falls close to an edge).
       Slots that leave before then are handled as usual, so a response
       that is ready may still leave. From that edge until the second
       ``ring_clk`` edge after ``ring_rst_n`` rises (the third if it
       rises close to an edge), incoming flits are dropped,
       ``ring_out_valid`` stays 0 and the open request is dropped without
       a response.
     - traffic and configuration
   * - ``trst_n``
     - the test access port, and the MBIST results through a synchronizer
       in ``clk``. A running MBIST stops (see `MBIST`_).
     - traffic, unless MBIST was running

A transfer that happened before a core reset reached the logic behind the
port is dropped by that reset. No port transfers while the logic behind
it is in reset.

A register access meets a core reset when the core is in reset at the
moment the bridge presents the access to the registers, or enters reset
before the registers answer. Such an access is answered ERROR. A write
answered so may have been applied just before the reset reached the
registers, which the reset then returned to their defaults, so no write
answered ERROR outlasts the reset. An access presented after the reset
has ended is served normally and answered OK, even if it was taken off
the ring before the reset began. A write that a ring reset drops without
a response may already have taken effect, so read the register back.

Test access port
----------------

The test access port follows IEEE 1149.1 with a 4-bit instruction
register. Capture-IR loads 0b0001. ``trst_n`` low, or five ``tck`` cycles
with ``tms`` high, selects Test-Logic-Reset, which loads the instruction
IDCODE and clears the MBIST run bit.
``tdo`` changes on the falling edge of ``tck``. It carries data only in
Shift-IR and Shift-DR and is 0 in every other state, because the pin has
no high-impedance state.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - IDCODE
     - 32 bits, captures 0x05743001
   * - 0x8
     - MBIST_CONTROL
     - 1 bit: the MBIST run bit. Capture-DR loads its value, Update-DR
       sets it
   * - 0x9
     - MBIST_STATUS
     - 16 bits, captured, see below; Update-DR does nothing
   * - 0xF and every other code
     - BYPASS
     - 1 bit, captures 0

Every data register shifts least significant bit first.

MBIST_STATUS:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [0]
     - ``done``
     - the March has run to its end on all twelve macros
   * - [1]
     - ``not_started``
     - the run bit fell while the block was draining, so no March ran
   * - [2]
     - ``aborted``
     - the run bit fell, or ``trst_n`` fell, during the March
   * - [3]
     - ``busy``
     - a run is draining, marching or clearing the table
   * - [15:4]
     - ``fail``
     - one bit for each macro: [4] to [11] banks 0 to 7, [12] to [15]
       plane queues 0 to 3. Read them only with ``done`` at 1

MBIST
-----

MBIST tests all twelve macros at once at the ``clk`` rate with March C-,
first on a solid background and then on a checkerboard.

1. A rise of the run bit starts a run. ``done``, ``not_started``,
   ``aborted`` and ``fail`` clear, ``busy`` rises and ready falls.
2. The block drains: requests already accepted are applied and their
   credit messages leave through the plane queues. This needs
   ``creditN_ready`` on every plane that holds messages.
3. When everything is empty, the March runs on all macros. It takes
   fewer than 3,000 ``clk`` cycles, because every read and every write of
   March C- takes a cycle of its own.
4. At the end ``done`` rises, the VOQ table is cleared, ``busy`` falls
   and ready rises again.

A run that starts on an idle block and runs to its end holds ready low
for exactly 2,757 ``clk`` cycles, the same for every run.

If the run bit falls while the block drains, the run ends with
``not_started`` at 1, the table keeps its contents and ready rises again.
If the run bit falls during the March (also through Test-Logic-Reset),
or ``trst_n`` falls, the March
stops with ``aborted`` at 1 (or with all results cleared, for
``trst_n``), the table is cleared and ready rises again. ``trst_n``
reaches MBIST through two flops of ``clk``, like ``rst_n``, so a run that
it stops while the block drains raises ready at the fourth ``clk`` edge
after ``trst_n`` falls (the fifth, if it falls close to an edge). A run
bit that stays high starts nothing further: lower it and raise it again
for a new run. A rise that comes while the table is still being cleared
at the end of a run, done or aborted, is kept, and the new run starts
when the clear ends if the run bit is still high. Ready is then high for
one cycle between the two runs, and a row accepted in that cycle is
drained by the new run. A core reset
stops a run. ``busy`` falls, and ``done``, ``not_started``,
``aborted`` and ``fail`` keep their values, so a run stopped by a core
reset shows none of the three result bits. After the reset a run starts
only on a new rise of the run bit. A rise while the core is in reset
starts no run.

Scan
----

With ``test_mode`` at 1 a low ``rst_n``, ``ring_rst_n`` or ``trst_n``
asserts its reset straight from the pin, while the release still passes
the two synchronizer flops. Every clock gate is open while ``scan_en`` is
1. Every flop outside the test access port and the reset
synchronizers lies on one of 16 chains from ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``ring_clk``. The scan flops have an inverting output, so a chain inverts
its data when it holds an odd number of inverting stages. The order of
each chain, its length and its polarity are written by the flow into
the stitched design's chain list.
