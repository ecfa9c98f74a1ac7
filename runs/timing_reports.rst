Timing reports against sign-off
===============================

``make timing_reports`` (also part of ``make views``) times the routed
database of the closure run (commit cd4092b, ``make signoff
SIGNOFF_FLAGS=--record`` from an empty build folder) in both modes at SS
and FF, one session for each mode and corner, on that corner's hand-off
SPEF. The table compares its summary with the ``slack`` item of the same
run's sign-off, and with the same reports run again on sign-off's own
parasitics. Figures are in ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Sign-off
     - Timing reports
     - Reports on sign-off's SPEF
   * - func
     - SS
     - setup
     - 75.1
     - 68.1
     - 74.5
   * - func
     - SS
     - hold
     - 23.8
     - 24.4
     - 23.8
   * - func
     - FF
     - setup
     - 333.6
     - 331.0
     - 334.1
   * - func
     - FF
     - hold
     - 8.9
     - 8.4
     - 8.8
   * - shift
     - SS
     - setup
     - 370.3
     - 354.3
     - 370.4
   * - shift
     - SS
     - hold
     - 23.8
     - 24.4
     - 23.8
   * - shift
     - FF
     - setup
     - 765.8
     - 758.7
     - 765.7
   * - shift
     - FF
     - hold
     - 8.9
     - 8.4
     - 8.8

Every mode and corner has no failing endpoint and a TNS of 0 in both. On
sign-off's parasitics the reports agree with sign-off within 0.6 ps, so
the timer, the constraints, the derates, the uncertainty and the port
timing from the mean clock arrival are the same in both. The differences
come from extraction alone: the router's extraction reads about 9% more
wire capacitance than sign-off's on the same rules (86.7 pF against
79.5 pF on the layout of commit e437b87; sign-off reads 81.4 pF on this
one), which makes the hand-off reports a few ps
pessimistic on setup, and 16 ps on the long reset net of the shift mode.
The hand-off SPEF files and the reports come from the same extraction, so
they agree with each other.

Worst paths at SS
-----------------

In functional mode the worst path is the bank update: the read of bank 1's
register file, the forward and lane multiplexers, the 14-bit add and
saturation, the merge and the write data of the same register file. Both
sign-off and the reports name it, and it rests on the register files'
typical-only views with their 10% derate, so it is an estimate.

.. code-block:: text

   Startpoint: g_bank[1].u_bank.u_sram.u_macro (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[1].u_bank.u_sram.u_macro (rising edge-triggered flip-flop clocked by clk)
      ...
                       0.0504    0.0085    0.2274 ^ g_bank[1].u_bank.u_sram.u_macro/rclk (fakeregfile_128x64)
        4    3.2735    0.0082    0.2398    0.4672 v g_bank[1].u_bank.u_sram.u_macro/rdata_out[18] (fakeregfile_128x64)
      ...
                       0.0259    0.0005    1.3109 v g_bank[1].u_bank.u_sram.u_macro/wdata_in[9] (fakeregfile_128x64)
                                           1.3109   data arrival time
      ...
                                           1.3860   data required time
                                           0.0751   slack (MET)

In scan shift the worst path is the 1,250 ps bound from ``rst_n`` to the
enable of bank 0's clock gate through the test-mode bypass (370.3 ps at
sign-off, 354.3 ps in the reports). The shift of the chains themselves has
more than 4 ns of slack at 100 MHz.

Electrical checks
-----------------

The reports release ``test_mode`` and ``scan_en`` for the slew,
capacitance and fanout checks. The worst slew slack at SS is 61.2 ps of
320 ps in functional mode and 160.7 ps in shift mode, and the worst
capacitance slack 15.8 fF of 23 fF. Before the layout stage released
``test_mode`` for its electrical repair, the inverted ``test_mode`` net
reached 310 of 320 ps at sign-off and 323 ps with the router's extraction
(layout of commit e437b87).
