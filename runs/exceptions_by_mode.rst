Exceptions by mode and endpoint
===============================

The false path from the three reset pins to every output was written for
scan shift, where the reset synchronizers pass their pins straight through,
but ``constraints/crossings.sdc`` applied it in both modes. In functional
mode it would have hidden a combinational path from a reset pin to a port
had one ever appeared. This run reads every exception against the mode and
the endpoints that its reason covers, and narrows those that were broader.

What the timer sees
-------------------

The routed database of commit e437b87 was timed at SS with each mode's
constraints, first with the reset false path taken out, to see which
paths it covered.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Functional mode
     - Scan shift mode
   * - ``rst_n``
     - outputs
     - no path
     - ``grant0_ready``, ``grant1_ready``, ``status0_ready``,
       ``status1_ready``, ``credit0_valid`` to ``credit3_valid``
   * - ``ring_rst_n``, ``trst_n``
     - outputs
     - no path
     - no path
   * - ``rst_n``, ``ring_rst_n``, ``trst_n``
     - registers
     - the first flop of each synchronizer, and the asynchronous set and
       reset pins of the test access port
     - every flop that a reset reaches through the test-mode bypass

In scan shift the eight outputs are reached through the bypass with a
required time of -2,750 ps under the 1,250 ps bound less the 4 ns output
budget, which is why the false path exists. The bounds between registers
of different clocks were listed by launching and capturing register in
both modes, and they are exactly the crossings that the sign-off
configuration names:

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Paths
   * - ``u_ring_bridge.ring_request``, ``ring_address``, ``ring_write``,
       ``ring_write_data`` (``ring_clk``)
     - ``u_ring_bridge.u_request_sync.meta``, ``access_address``,
       ``access_write``, ``access_write_data`` (``clk``)
     - 46
   * - ``u_ring_bridge.core_acknowledge``, ``core_read_data``,
       ``core_error`` (``clk``)
     - ``u_ring_bridge.u_acknowledge_sync.meta``, ``response_read_data``,
       ``response_error`` (``ring_clk``)
     - 34
   * - ``u_tap.mbist_run`` (``tck``)
     - ``u_run_sync.meta`` (``clk``)
     - 1
   * - ``u_mbist.done``, ``busy``, ``not_started``, ``aborted`` and the
       twelve sticky fail bits (``clk``)
     - ``u_tap.u_status_sync.meta``, ``u_tap.data_shift`` (``tck``)
     - 16

Changes
-------

.. list-table::
   :header-rows: 1

   * - Exception
     - Before
     - After
   * - false path from the reset pins to the outputs
     - ``rst_n``, ``ring_rst_n`` and ``trst_n`` to every output, both
       modes
     - scan shift only, from ``rst_n`` to the eight ready and valid ports
       that it reaches there
   * - crossing bounds and their hold cuts (8)
     - from every register of one clock to every register of the other
     - from the named launch registers to the named capture registers of
       each crossing, so any other path between the clocks is timed as it
       stands
   * - reset pin bounds and their hold cuts (6)
     - from the pin to every endpoint
     - from the pin to registers
   * - strap bound and its hold cut (2)
     - from ``ring_node_id`` to every endpoint
     - from ``ring_node_id`` to ``u_ring_node.node_id``
   * - case analysis (``test_mode``, ``scan_en``)
     - functional mode holds both at 0, scan shift holds ``test_mode`` at 1
     - unchanged: each holds exactly the mode's own setting

Synthesis keeps the units as hierarchy, where a register is named
``u_ring_bridge/ring_request``, while the layout and sign-off read flat
names such as ``u_ring_bridge.ring_request``. The first synthesis with
the named registers dropped every crossing exception with a warning that
the names matched nothing. The constraints now take the separator from the
netlist they are read on, and synthesis and every layout stage read them
without a warning.

In scan shift ``rst_n`` also reaches the enable of every clock gate
through the forced clock enable. With the reset bounds ending at registers
alone, those 24 paths were left to the pin's zero input delay, and
sign-off's ``sdc`` check failed it as a port budget (run record *Full
sign-off*). The reset bounds and hold cuts therefore end at the flops and
the clock gate enables. Timed again on the layout of the closure run, no
path from a reset pin ends outside them in either mode, and no path runs
from a reset pin to an output in functional mode.

Sign-off
--------

The closure run (commit cd4092b) judged the 20 exceptions in both modes:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
           reasons    0 of 20 exceptions have no reason
           paths      0 of 20 exceptions match no path in any mode
           blanket    none
   PASS  constrained  19 of 19 items passed
           endpoints/func   0 endpoints are unconstrained
           crossings/func   every path between clocks is timed or bounded
           endpoints/shift  0 endpoints are unconstrained
           crossings/shift  every path between clocks is timed or bounded
           inputs           0 inputs are cut in every mode
   PASS  sdc          22 of 22 items passed
   figures: exceptions=20 excepted_endpoints=2802

Each exception still matches paths in some mode, so none names nothing,
and the shift-only false path matches the eight ports above. The strap
``ring_node_id`` is timed by its bound alone, with no port budget, as
sign-off notes.
