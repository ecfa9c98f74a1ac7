WESTPORT-CLC design review
==========================

The architecture plan was reviewed before design work by reviewers who had
no part in it. They were given the requirements and the plan only, worked
concrete cases through the plan step by step, recomputed its budgets and
kept only the faults that they could show with a failing case. Cases A and B
came from a second reading of the plan. Case C is a change of the
specification after release 1.2, closed planes, with the case that the
design of release 1.2 fails under the new rule. Cases B1 to B5 came from
the review of the plan's revision B, the 900 MHz grade of release 1.4.
Cases C1 to C4 came from the review of revision C, the power recovery of
release 1.5, and cases S1 to S3 from the review of its RTL change by one
reviewer who had no part in it. Cases D1 and D2 are the faults that the six
return places and the kept bridge answer of release 1.8 mend, and D3 to D8
came from the review of that change by one reviewer who had no part in
it. Cases E1 to E4 came from the review of the change that mends D3 in
release 1.9, by one reviewer who had no part in it. Each fix is now part of the
*WESTPORT-CLC design plan* or the *WESTPORT-CLC interface*, and a later
change to the architecture is reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a skid buffer for each port, a dispatch hold lets the lanes drift
       apart. A grant accepted one edge before an OFF status for the same
       VOQ is then applied after it and refused, and a grant can overtake a
       status of its own edge.
     - serious
     - One ready register for all four ports and one shared skid buffer of
       four-lane rows. Dispatch moves a whole row or holds it.
     - bench run test=ordering, bench run test=random, the Murphi models
       (make model)
   * - R2
     - At CONFLICT_DEPTH 4 one bank that runs short holds all lanes for the
       five-cycle credit loop. Random VOQs give 2.69 updates per cycle, and
       one lane on one VOQ gives 2.91.
     - serious
     - CONFLICT_DEPTH from 8 to 16 (3.98 updates per cycle at 8), set
       nearest 48,000 cells. The sustained run must reach 3.96.
     - bench run test=sustained, bench run test=hotspot
   * - R3
     - With the return buffer at the bank end, a bank sends one message
       every four cycles, so eight banks carry 2.0 messages per cycle and
       the block reaches 3.25 updates per cycle at depth 8.
     - serious
     - The return buffer stands at the collector end, and the bank issues
       a grant only against a credit for a place in it (six places, see
       D1).
     - bench run test=sustained
   * - R4
     - On the planned M8 the 59 um VSS open end drops 12.2 mV, and spreading
       from the end bump on M9 adds 4.5 to 6.8 mV. The corner reaches about
       19.4 mV against 16.8 mV, and 2 um M8 straps fill only 67% of the
       layer.
     - serious
     - M8 straps below 0.5 um (86% fill) split so that VSS has more width
       at the open ends, M9 over each whole landing, M6 whole in the end
       segments, a budget of 8, 6 and 2.8 mV, and the grid recomputed for
       the synthesized width.
     - signoff ir on both rails
   * - R5
     - A core reset in mid-traffic with ``credit1_ready`` low leaves idle
       units unclocked. Counters keep old values and stale messages leave
       plane 1 after the reset. Idle banks also miss the table clear, and
       macros may stay unclocked during MBIST.
     - serious
     - Each functional clock gate is forced open during core reset, the
       table clear and MBIST.
     - bench run test=core_reset on RTL and on the final netlist, the MBIST
       run on the final netlist
   * - R6
     - When ``rst_n`` falls within a cycle while ready is high, the
       scheduler counts a transfer that the reset then clears, up to four
       per reset.
     - serious
     - Each ready pin is the ready register gated by the synchronized core
       reset, so it falls at the edge at which the logic behind it enters
       reset (see also case A).
     - bench run test=core_reset
   * - R7
     - With the core side of the bridge and the MBIST results on ``rst_n``,
       a core reset during an open read returns OK with data 0, a write
       reported as ERROR still acts, and a failing macro reads as a pass.
     - serious
     - The core side of the bridge is reset only by ``ring_rst_n`` and
       answers ERROR, writing nothing, while the core is in reset. MBIST
       results are reset by ``trst_n`` and cleared only at a run start.
     - bench run test=core_reset, bench run test=ring_reset, bench run
       test=mbist, the Murphi models (make model)
   * - R8
     - Depth counted at the push, a cycle after selection, lets two messages
       in successive cycles go to a plane with one place left, and its SRAM
       overwrites the unread head.
     - serious
     - A message counts in its plane's depth from the cycle in which it is
       selected, and a plane with 67 messages is not eligible.
     - bench run test=planes
   * - R9
     - The plan's latency of 7 edges did not match a count from the
       accepting edge to the first edge with credit valid high. Without the
       empty-queue bypass the path takes the whole limit of 10.
     - minor
     - Latency is counted edge by edge from the accepting edge, and the
       pipeline gives 8 with an enqueue register after plane selection
       (*WESTPORT-CLC design plan*, section Data flow). The empty-queue
       bypass is required.
     - bench run test=latency
   * - R10
     - The kit's fakeregfile models are single-port and OR each write into
       the old word. The netlist cannot bind the read address, a status
       that takes 5 to 4 stores 5, and March C- fails every macro.
     - minor
     - Two-port models with the Liberty pins. A read of the row written at
       the same edge returns a corrupted word, so a missing bypass fails.
     - bench run test=hotspot, bench run test=mbist, the MBIST run on the
       final netlist
   * - R11
     - SDFHx1 has only QN, so a chain inverts only when its flop count is
       odd, and a fixed expected polarity fails some chains.
     - minor
     - The shift test takes each chain's polarity from the stitched
       netlist's chain list.
     - the scan shift simulation on the final netlist
   * - R12
     - A ceiling above 8,191 lets a grant pass and then clip at the balance
       limit, and the clipped credit is lost.
     - minor
     - Ceilings are 13 bits, so only status can saturate.
     - bench run test=saturation
   * - R13
     - With ``credit2_ready`` held low the MBIST drain does not end, and an
       abort by ``trst_n`` then clears the table although no March ran, so
       queued credits leave against zero balances.
     - minor
     - A run stopped during the drain reports ``not_started`` and the ports
       reopen with no clear. The table is cleared only once the March has
       begun.
     - bench run test=mbist
   * - R14
     - The crossbar and return buses alone are 336 wires per half, and with
       ceilings, credit returns and counter events the densest section
       carries about 480.
     - minor
     - Dispatch looks up the ceiling and carries it with the request, and
       the corridor below the bank macros is sized for 480 wires.
     - the congestion map at global route
   * - A
     - The core reset synchronizer asserted its output at once into running
       ``clk`` logic. The core side of the bridge chooses between a normal
       access and ERROR from it, so a reset edge just before a clock edge
       can leave its flops disagreeing or metastable, and the ready pins
       passed the same edge to running schedulers.
     - serious
     - Each reset synchronizer whose output reaches running logic passes
       assertion as well as release through two flops, so ready and the
       internal reset change together just after a clock edge. Minimum reset
       pulse widths are stated (*WESTPORT-CLC interface*, section Resets).
     - bench run test=core_reset (reset at several phases, ring access
       open), the crossing check of sign-off
   * - B
     - Each request for this node that arrived while one was open became a
       RETRY in place. With the ring controller sending more requests than
       there were idle slots, the waiting response never found an idle
       slot, and the node blocked.
     - serious
     - A waiting response leaves in the slot of an arriving request for this
       node, which becomes the new open request (*WESTPORT-CLC interface*,
       section Node behaviour).
     - bench run test=ring (a continuous stream with resends), the Murphi
       models (make model)

   * - C
     - ``CONGESTION_WEIGHT`` 0, every plane enabled and empty, plane 0's
       registered level 15 and the others 0. A grant accepted at edge 0
       with no conflict is given its plane in the cycle whose level was
       registered at edge 5. Plane 0 is closed, so the message must leave
       on plane 1 at edge 8, but the selector of release 1.2 gives plane 0
       on the tie. With all four planes at 15 it keeps sending where ready
       must fall.
     - change
     - A plane whose registered level is 15 is not eligible, as if its
       enable bit were 0, and its queued messages still leave
       (*WESTPORT-CLC interface*, section Plane selection).
     - bench run test=planes: the level of plane 0 changed at edges 4, 5
       and 6 after the accepting edge, the first cycle after 15 (plane 0
       taken exactly from it), level 14 open in four patterns, two grants
       of one row with one plane open, plane 1 closed and opened six times
       in mid-traffic with its queued messages leaving, all four closed
       (nothing lost, ready low for 200 cycles, traffic resumes), a closed
       plane that is also disabled, and a plane held at 15 through a core
       reset. In every run the scoreboard holds each credit message to a
       selection cycle in which its plane was open.

   * - B1
     - A stage added on the grant path to reach 900 MHz. The locked
       testbench holds the grant latency at exactly 8 edges and the plane
       choice at a fixed edge after acceptance, so one more register fails
       ``test=latency`` with 9 edges, and the closed-plane case that opens
       plane 0 at edge 6 sees plane 0 chosen where plane 1 is expected.
     - serious
     - A cure keeps the cycle behaviour at every port exactly and adds no
       stage on a path that the ports can see (*WESTPORT-CLC design plan*,
       section Revision B).
     - the locked testbench at 1.111 ns, 12 of 12 runs (``tb/run.sh``, and
       the bench item of sign-off in the closure run), on the RTL of
       release 1.4, which no cure changed
   * - B2
     - The bank update loop and the 32-bit event counters left out of the
       families that the faster clock fails. Within 139 ps of the worst
       path at 1.25 ns, each would miss at 1.111 ns, the bank loop can't
       take a stage because it forwards in one cycle, and the counters had
       +61.7 ps at the first placement.
     - serious
     - Every family is timed at placement at 1.111 ns before any change,
       and each failing one is cured without a stage (*WESTPORT-CLC design
       plan*, section Revision B).
     - ``make path_families`` at the first placement at 1.111 ns: no
       endpoint fails, the bank issue, bank update and counter families
       keep +67.8, +94.9 and +116.5 ps, the credit ready inputs more than
       120 ps (run record *The 900 MHz grade*)
   * - B3
     - A layout signed off at 1.25 ns, and the register files counted at
       their 800 MHz power. The locked period is only the longest allowed,
       so a 1.25 ns layout also passes, and 5 and 3 mW per file read about
       76.7 mW where the grade takes about 83 mW and flatter the VSS drop
       at 1.25 times peak by 1.6 mV.
     - serious
     - The limits count the files at 5.625 and 3.375 mW. The project's
       configuration sets ``clk`` to 1.111 ns in the functional
       constraints and the design description, runs the power workload at
       that period, and adds a goal on ``period_ns`` of at most 1.111.
     - sign-off goals, power and ir items of the closure run
   * - B4
     - An RTL cure that grows the netlist. The die is 22,418 of 22,420 um2
       and the starting utilization 51.91% of a 52.5% ceiling, so about
       127 um2 of cell area remains, and a netlist 2% larger fails the
       utilization check.
     - medium
     - A cure pays for its registers, and upsizing is left to timing
       repair after placement.
     - ``make check_utilization`` on the closure layout
   * - B5
     - Hand-off reports that show a violation that sign-off doesn't. On
       release 1.0 the router's extraction read 9% more wire capacitance,
       and on sign-off's own parasitics its timer still read 9.2 ps less
       setup on one OA331x1 cell, so a closure at +5 ps reads about -4 ps
       in the reports.
     - medium
     - The hand-off reports come from sign-off's extraction and timer, or
       the closure keeps margin enough that they show none.
     - the hand-off timing reports of the release run against its sign-off
       (run record *The 900 MHz grade*)
   * - C1
     - Entry gates behind the bank gate. Inside the conflict queue, whose
       clock is already the bank's gated clock, 3,872 of the 10,923 ``clk``
       sinks would pass two ICGx1 in series, about 33 ps each at SS, where
       the release 1.4 layout has 0.7 ps of its 40 ps spread left.
     - serious
     - Each entry gate is fed from the ungated ``clk`` at the level of the
       bank gate, with the bank's forced-open terms in its enable, and
       drives a buffer. The same holds for every other register group gate
       of release 1.5.
     - ``make check_clocks`` at SS and FF on the closure layout (run record
       *Power and area recovery*)
   * - C2
     - The entry write rate taken as 0.69 requests per cycle, which assumes
       every queue is empty at each arrival. With Binomial(4, 1/8) lanes per
       bank and S' = max(S + A - 1, 0), P(S = 0) = 0.85 and 1.18 requests
       are written per cycle, 1.3% per entry, and the enable from registers
       opens an entry on 4.5% of cycles.
     - medium
     - The plan gives these figures, and the saving is measured by the
       power split before and after the change.
     - the power split by group and unit on the sustained workload (run
       record *Power and area recovery*)
   * - C3
     - A stuck-open entry gate taken as invisible at the ports, and a test
       planned that the entry clock is idle while unwritten. Without hold
       inputs, a gate held open on a stored entry loads an all-zero select
       and loses the request, and a correct design opens the entry at the
       write pointer on every bypass, so that test fails on 35% of
       bank-cycles.
     - medium
     - The gate is the entry's hold. A later test checks that an entry's
       clock pulses only from the write pointer over the valid slots.
     - the testbench and the mutant runs on the new RTL, where an entry
       gate held open fails 10 of the 12 runs, and since release 1.6 the
       entry gate monitor of the second run list (run record
       *Verification gaps closed*)
   * - C4
     - Downsizing down to the 6.9 ps by which the hand-off reports read
       below sign-off on the worst path. On a single path the router's
       extraction gives 9% more wire capacitance and its timer 9.2 ps more
       on one OA331x1 cell, so a 150 um path left at +10 ps reads about -15
       ps in the reports.
     - medium
     - Downsizing stops at 25 ps of sign-off setup slack at SS. Release
       1.5 adds no downsizing step; the routed repair now stops at 50 ps on
       the router's own extraction and timer instead of 90 ps.
     - the hand-off timing reports of the closure and release runs against
       sign-off's slack
   * - S1
     - The interface said every gate is forced open while MBIST holds the
       ports. The ports are held through the drain too, for 64 cycles or
       more, and without limit while a plane is stopped. With all planes
       disabled and 11 requests waiting in bank 2, an MBIST request holds
       the ports for 356 cycles. The RTL forces the gates only during the
       test itself and passes, but a design built to the sentence opens
       stored entries and loses 13 of 30 credit messages, and the locked
       testbench, whose MBIST run always drains first, does not see it.
     - medium
     - The interface now says the gates are forced open while MBIST tests
       the register files, after every queue has drained, and the plan
       that a forced opening comes only while every conflict queue is
       empty. Release 1.6 adds the case to the testbench.
     - the S1 phase of the testbench's mbist run, an MBIST request while
       281 credit messages and nine requests of bank 6 wait, which fails
       with the gates forced open for the whole port hold (run record
       *Verification gaps closed*)
   * - S2
     - The documents said every enable is ORed with ``clock_force``, but
       the 32 return buffer gates, the 8 plane buffer gates and the 8
       forwarding gates have no forced term. A check written from the
       documents, that every gate pulses while ``clock_force`` is high,
       fails on them. Function is not affected, since those registers are
       read only under a valid bit that is reset.
     - minor
     - The plan and the interface name which gates have the forced term
       and why the others need none.
     - the reviewer's comparison of the new RTL with release 1.4's on the
       same inputs from random start states (12 runs and 30 more, no
       mismatch)
   * - S3
     - Four kinds of gate fail silently when held open: the lane slot,
       update, forwarding and message gates pass all 12 locked runs held
       open, because that is release 1.4's clocking. The fault costs power
       only.
     - minor
     - Release 1.6 binds a monitor into the module of every gated
       register group, which judges each pulse against the group's
       enable rule.
     - the gate monitors of the second run list, each seen to fail with
       its group's gate held open (run record *Verification gaps
       closed*)

   * - D1
     - A return place is taken at the issue edge (edge 3) and counted free
       at edge 8, so each of the four places carries one message in six
       cycles. One grant per cycle to one bank lowers ready one cycle in
       three (3,000 grants in 4,487 cycles), and at full rate without bank
       conflicts 650 of 8,000 messages rise 11 to 14 edges after their
       grant.
     - serious
     - Six places for each bank and six entries in its buffer at the
       collector. The plan gives each credit loop's places against the
       cycles for which a place is held.
     - bench run test=latency (one bank at full rate, full rate without
       bank conflicts)
   * - D2
     - A ring reset reaches the bridge's core half up to two ``ring_clk``
       edges before its ring half. The core half then set its answer to
       ERROR while the ring half could still take it on an acknowledge in
       the synchronizer, so a write that took effect was answered ERROR
       (7 of 60 writes with the reset at different moments).
     - serious
     - The core half keeps status and read data through its ring reset,
       which ends only after the ring half has entered reset at the
       minimum pulse width. The crossing waiver states this.
     - bench run test=ring_reset (a ring reset at every nanosecond from 0
       to 60 ns after a write is taken off the ring)
   * - D3
     - The collector took two messages per cycle, the full grant rate. With
       three planes closed for 10 cycles in traffic without bank
       conflicts, the messages left waiting never drained while two grants
       passed in every row, and later grants took up to 27 edges although
       their plane queues are empty (up to 32 with two planes left closed).
     - serious
     - The collector takes one message for each eligible plane, up to four
       a cycle, and the ports close while a backlog drains (E1, E2).
     - bench run test=latency (three planes closed, two planes kept
       closed)
   * - E1
     - The ports closed only for messages that waited at the collector.
       With a grant to one bank at every edge and every plane closed or
       full for 12 cycles or more, the backlog moves into the bank's
       conflict queue, the ports reopen while it is still there, and every
       later grant takes 12 edges.
     - serious
     - The ports also close while a bank holds a grant for want of a
       return place, and stay closed until every bank queue has emptied
       (dispatch holds all its credits again).
     - bench run test=latency (one bank with every plane full, and with
       every plane closed for 40 cycles, for each bank)
   * - E2
     - The plan's rule did not say which messages count as waiting. Counting
       only messages in their third cycle, a single cycle with one eligible
       plane costs a bank fed at every edge one issue cycle for good, and
       three such cycles take its grants to 11 edges without closing the
       ports.
     - medium
     - The grant held for want of a return place closes the ports too, and
       the plan and interface state the edge at which ready falls.
     - bench run test=latency (single closed cycles at two grants a row,
       and the 40-cycle closure repeated for each bank)
   * - E3
     - Grants accepted before the ports close wait at the collector
       while their plane queues are empty, so the plan's comparison with a
       queue that is not empty does not cover them. The change also
       changes what the ports show (more messages per cycle after a
       backlog, ready low while it drains), which the testbench must follow.
     - minor
     - The interface states the exception for grants accepted before ready
       falls, and the bench's latency run judges grants from 40 edges after
       the planes open again.
     - bench run test=latency
   * - E4
     - The selection cycle's budget still read two smallest costs.
     - minor
     - The plan's budget names the ranking of four costs and the choice of
       up to four buffers. Placement and sign-off time the path.
     - sign-off slack
   * - D4
     - The latency rule as first worded could not be tested: at full rate
       almost no message finds a plane with depth 0, "raises credit valid"
       is undefined for back-to-back messages, and the starting state was
       not given.
     - medium
     - The interface states the rule at the ports: from a block that holds
       no message, two eligible planes and every credit ready high, the
       message is on its port at edge 8.
     - bench run test=latency (full rate without bank conflicts)
   * - D5
     - The interface counted a return place until the collector takes the
       message, three cycles, where it is held six.
     - medium
     - The interface counts the place until two edges after the collector
       takes the message.
     - bench run test=latency (one bank at full rate)
   * - D6
     - Six entries add 768 flops and 16 gates, which the outline, bump
       columns and gate count of release 1.5 did not hold.
     - medium
     - The outline is derived again from the new netlist at 52% (235 rows),
       the bumps follow the die, and the plan gives 200 gates.
     - ``make check_utilization``, sign-off placement and ir
   * - D7
     - The interface said that flits are dropped and ``ring_out_valid`` is
       0 while a ring reset lasts. The ring logic sees the reset only from
       the third ``ring_clk`` edge after the fall, and a response whose
       answer was taken can leave before then.
     - medium
     - The interface gives the edges at which the ring reset takes effect
       and ends, and what can still leave before it does.
     - bench run test=ring_reset
   * - D8
     - At the minimum ``ring_rst_n`` width of 3 ``ring_clk`` cycles, the
       ring half's request can clear only just before the core half leaves
       its reset, so the core half can serve a dropped write a second time.
     - minor
     - None: the core half's request synchronizer is held clear in reset,
       the only effect is a dropped write applied twice, which the
       interface already allows, and the second acknowledge falls before
       the node can take a new request.
     - not tested

Every run of the main bench named above also runs in sign-off's gate-level
simulation on the synthesized and on the routed netlist, from three random
start states and from all ones. That covers R3 (``test=sustained``), R5,
R6 and R7 (``test=core_reset``) and R8 (``test=planes``) on the final
netlist. R4 is judged by signoff ir on the routed layout, and R11 by the
scan shift simulation of the routed netlist (``make check_scan``), which
takes each chain's polarity from the stitched chain list. The gate
monitors of the second run list bind into the RTL's modules, so they run
on the RTL alone, and the gate-level runs leave them out.
