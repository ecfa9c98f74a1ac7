Constant registers removed
==========================

The scan capture test of release 1.1 (``runs/scan_capture.rst``) found 50
scan flops whose data input the netlist ties to a constant: 42 in
``u_dispatch.lane_request`` and 8 in ``u_plane_select.queue_message``. They
never capture a changing value, so they served no function.

Cause
-----

Both registers held fields that are constant by design, registered with
the rest of a bus in one assignment:

- A crossbar lane always carries one kind of request. Lanes 0 and 1 carry
  status, so their grant bit is 0, and a status request has no limit and
  only three of the eight tag bits (20 constant bits each). Lanes 2 and 3
  carry grants, so their grant bit is 1.
- A plane queue's enqueue register held the 2-bit plane number, which is
  fixed for each queue.

Synthesis keeps every register of the RTL under its own name, because the
sign-off comparison of the final netlist with the RTL works register by
register. The same setting stops it from dropping a register that is
constant. That setting is needed and stays. The fix is in the RTL.

The 50 were not all. Each bank captures the four lanes into its slot
registers behind the bank clock gate, and those copied the same constant
bits, 42 in each of the eight banks. Their input came from a register, not
a tie, so the capture test saw them capture random values. Once the
dispatch registers went, the bank slots would have held the constants.

Change
------

The package defines the registered fields of each lane (24 bits for
status, 43 for a grant) and two functions that rebuild the 44-bit request
from them. Dispatch registers only those fields (``lane_status``,
``lane_grant``), each bank captures them in ``slot_status`` and
``slot_grant``, and the request is rebuilt in front of the conflict
queue. The plane selector registers the message without the plane number
(``queue_fields``) and inserts the number after the register. The ports of
the block, its timing and the order of updates do not change.

Check of the whole netlist
--------------------------

``make check_constant_registers`` synthesizes the RTL a second time with
the register policy that drops every register that is constant from reset
on and joins equal ones, and fails if any register is dropped. On the RTL
of release 1.1 it fails, as it must::

    constant registers:   40 bits of u_dispatch/lane_request removed, constant 0
    constant registers:    2 bits of u_dispatch/lane_request removed, constant 1
    constant registers:    4 bits of u_plane_select/queue_message removed, constant 0
    constant registers:    4 bits of u_plane_select/queue_message removed, constant 1
    constant registers: FAIL, 50 register bits hold a constant or are never read

On the changed RTL it passes::

    constant registers: 11135 kept, 75 merged
    constant registers: PASS, none of 11210 register bits is constant

Synthesis does not count a register behind a clock gate as constant,
because it may never load. That is why the bank slots were not on the
first list. The capture test covers them: it evaluates the final netlist
with every input and flop unknown, and it now fails when a scan flop's
data input is still known. The tied-gate input of
``runs/scan_capture.rst`` makes it fail.

The 75 merged bits are registers equal to another register. They stay,
for these reasons:

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Why they stay
   * - ``g_bank[*].u_bank.update_state``, ``update_set_state``
     - 24
     - the state fields of a status request are the low tag bits. The
       state update reads one copy and the credit message the other
   * - ``g_bank[*].u_bank.update_amount[0]``, ``update_delta``
     - 24
     - the signed delta repeats the amount's low bit, and its top bits
       repeat its sign. The adder reads the delta and the credit message
       the amount
   * - ``u_plane_select.queue_fields`` (device and pipeline number)
     - 27
     - one copy beside each of the four plane queues, which span 60 um of
       the south edge

Cell counts
-----------

Synthesis at the slow corner, ``make cells``:

.. list-table::
   :header-rows: 1

   * - RTL
     - CONFLICT_DEPTH
     - Cells
     - Registers
     - ``clc_bank`` (8)
     - ``clc_dispatch``
     - ``clc_plane_select``
   * - release 1.1
     - 10
     - 48,956
     - 11,244
     - 30,881
     - 1,136
     - 1,398
   * - changed
     - 10
     - 46,208
     - 10,858
     - 28,264
     - 1,040
     - 1,381
   * - changed
     - 11
     - 47,913
     - 11,210
     - 29,906
     - 1,049
     - 1,382

The change removes 386 registers (50 plus 336 bank slot bits) and, with
them, the conflict queue write multiplexers of the constant bits, 2,748
cells in all.

Conflict queue depth
--------------------

The plan sets CONFLICT_DEPTH, within 8 to 16, to the depth that brings the
design nearest 48,000 cells. The first synthesis chose 10 at 48,557 cells,
against 47,157 at 9. That count included the constant registers. Without
them, depth 10 gives 46,208 cells, 1,792 under the estimate, and depth 11
gives 47,913, 87 under it. CONFLICT_DEPTH is therefore 11. One more entry
per bank queue adds 1,705 cells and gives the banks more room under
skewed traffic. The latency and the sustained rate do not depend on it.

Verification
------------

Run on the changed RTL at depth 11:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Changed RTL
   * - testbench, 12 runs
     - pass
     - pass, 3.999 updates per cycle, latency 8
   * - coverage, lines and branches
     - 99.5%, 95.3%
     - 99.5%, 95.3%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - equivalence of the synthesized netlist, unknowns free
     - pass
     - pass

The two mutant draws hold the same mutants except one, with line numbers
moved by the edits. The survivor of release 1.1, bit 8 of the limit in
bank 7's slot of status lane 1, was a constant register bit that the
change removed, and the draw took a mutant of the register bridge in its
place (caught). Every other mutant of release 1.1 is caught again by the
same run. The equivalence of the placed netlist, the scan, MBIST and
sign-off results of the rebuilt layout are in ``runs/spares_closure.rst``.
