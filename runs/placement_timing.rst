Placement timing
================

The placed design of the first full layout (stage ``7_place``) was timed
in the functional mode at SS with scan flops, clock gates, 5% derates and
40 ps of setup uncertainty, with ideal clocks. Its worst setup slack is
+61.7 ps, against the bar of -62 ps (5% of the period) for the placed
design. The worst path is the carry of one 32-bit event counter, in 34
cells:

.. code-block:: text

   Path Group: clk
   Path Type: max
   
   Fanout    Cap   Slew  Delay   Time   Description
   -------------------------------------------------------------------------
                    0.0    0.0    0.0   clock clk (rise edge)
                           0.0    0.0   clock network delay (ideal)
                    0.0    0.0    0.0 ^ u_regs.g_counter[8].count[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R
        6    4.5   73.0  107.0  107.0 v u_regs.g_counter[8].count[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
        4    2.9   35.0   58.2  165.2 v u_regs._2541_/Y (OR3x1_ASAP7_75t_L)
        4    3.1   36.6   51.0  216.3 v remap6008/Y (OR3x1_ASAP7_75t_L)
      ...  (24 more gates of the carry)
        3    2.5   43.9   25.7  978.8 ^ u_regs._3275_/Y (NOR2x1_ASAP7_75t_L)
        3    1.9   26.6   19.3  998.1 v u_regs._3276_/Y (NAND2x1_ASAP7_75t_L)
        2    1.2   17.5   42.2 1040.3 v u_regs._3277_/Y (OR2x2_ASAP7_75t_R)
        2    1.4   24.9   19.7 1059.9 ^ u_regs._3278_/Y (INVx1_ASAP7_75t_R)
        1    0.6   22.3   46.1 1106.0 ^ u_regs._3648_/Y (AO33x2_ASAP7_75t_R)
                   22.3    0.0 1106.0 ^ u_regs.g_counter[8].count[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                               1106.0   data arrival time
   
                    0.0 1250.0 1250.0   clock clk (rise edge)
                           0.0 1250.0   clock network delay (ideal)
                         -40.0 1210.0   clock uncertainty
                           0.0 1210.0   clock reconvergence pessimism
                               1210.0 ^ u_regs.g_counter[8].count[31]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_
                         -42.3 1167.7   library setup time
                               1167.7   data required time
   -------------------------------------------------------------------------
                               1167.7   data required time
                               -1106.0   data arrival time
   -------------------------------------------------------------------------
                                 61.7   slack (MET)

The counter adds the events of one cycle to its 32-bit value in one
cycle. It meets the clock with margin at placement, and the routed
design's worst functional path at SS keeps +68.7 ps after the clock tree
(full sign-off), so the carry was not split.
