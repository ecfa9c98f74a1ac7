Timing reports against sign-off
===============================

``make timing_reports`` (also part of ``make views``) times the routed
database in both modes at SS and FF, one session for each mode and corner,
on that corner's hand-off SPEF. The table compares its summary with the
``slack`` item of the same run's sign-off, and with the same reports run
again on sign-off's own parasitics. The run is the closure run on the
rebalanced register file clocks (``make signoff SIGNOFF_FLAGS=--record``
from an empty build folder at commit 54a25fc, recorded at commit 18b4b80).
Figures are in ps.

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
     - 86.3
     - 65.7
     - 77.1
   * - func
     - SS
     - hold
     - 27.0
     - 27.5
     - 27.0
   * - func
     - FF
     - setup
     - 328.9
     - 327.2
     - 328.9
   * - func
     - FF
     - hold
     - 9.0
     - 8.2
     - 9.1
   * - shift
     - SS
     - setup
     - 414.5
     - 394.3
     - 415.0
   * - shift
     - SS
     - hold
     - 27.0
     - 27.5
     - 27.0
   * - shift
     - FF
     - setup
     - 755.5
     - 742.9
     - 755.3
   * - shift
     - FF
     - hold
     - 9.0
     - 8.2
     - 9.1

Every mode and corner has no failing endpoint and a TNS of 0 in both.
Two causes separate the reports from sign-off, and both make the reports
the more pessimistic:

- Extraction. The router's extraction reads about 9% more wire
  capacitance than sign-off's on the same rules (86.7 pF against 79.5 pF
  on the layout of commit e437b87; sign-off reads 81.4 pF on this one).
  On sign-off's parasitics every hold figure and every setup figure but
  one agree within 0.5 ps.
- The timer, on one cell. On sign-off's parasitics the functional setup
  at SS is still 9.2 ps lower. Its worst path ends at
  ``g_bank[7].u_bank.u_queue.entries[7][12]``, where the router's timer
  gives ``g_bank[7].u_bank._6482_`` (OA331x1_ASAP7_75t_L, input slew
  75 ps) 72.3 ps of delay. OpenROAD's own timer, read with the same
  libraries, DEF, SPEF and constraints, gives that cell 61.2 ps and the
  path 88.4 ps of slack, and its worst slack is the 86.3 ps of sign-off.

The hand-off SPEF files and the reports come from the same extraction and
timer, so they agree with each other. On the closure run before the
register file clocks were rebalanced (commit cd4092b) the reports were
68.1 ps against sign-off's 75.1 ps in functional setup at SS, and within
0.6 ps of it on sign-off's parasitics.

Worst paths at SS
-----------------

In functional mode the worst path at sign-off runs in bank 7 from the
count of free message places through the issue decision to the write
enable of a conflict queue entry:

.. code-block:: text

   Startpoint: g_bank[7].u_bank.message_places[1]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[7].u_bank.u_queue.entries[7][20]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
      ...
        4    5.2905    0.0372    0.0873    0.3058 ^ g_bank[7].u_bank.message_places[1]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_R)
      ...
        3    8.9888    0.0707    0.1100    1.0614 v g_bank[7].u_bank._6060_/Y (OR4x2_ASAP7_75t_R)
       27   24.5414    0.0540    0.0665    1.1279 v rebuffer4499/Y (BUFx6f_ASAP7_75t_R)
       25   22.1177    0.0751    0.0888    1.2167 v rebuffer3032/Y (BUFx4_ASAP7_75t_R)
      ...
                       0.0164    0.0000    1.2956 ^ g_bank[7].u_bank.u_queue.entries[7][20]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                                           1.2956   data arrival time
      ...
                                           1.3818   data required time
                                           0.0863   slack (MET)

The reports name the same path family, ending one entry bit over
(``entries[7][12]``, 65.7 ps on their own parasitics). The bank update
through bank 1's register file, the worst path of the run before the
clocks were rebalanced, now has more slack.

In scan shift the worst path is the 1,250 ps bound from ``rst_n`` to the
enable of bank 0's clock gate through the test-mode bypass (414.5 ps at
sign-off, 394.3 ps in the reports). The shift of the chains themselves has
more than 4 ns of slack at 100 MHz.

Electrical checks
-----------------

The reports release ``test_mode`` and ``scan_en`` for the slew,
capacitance and fanout checks. The worst slew slack at SS is 75.6 ps of
320 ps and the worst capacitance slack 9.8 fF of 23 fF, in both modes. The
Liberty sets no fanout limit. Before the layout stage released
``test_mode`` for its electrical repair, the inverted ``test_mode`` net
reached 310 of 320 ps at sign-off and 323 ps with the router's extraction
(layout of commit e437b87).
