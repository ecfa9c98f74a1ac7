Runs
====

Every run that decided something is listed here, with a short record of
its own in this folder. A run that failed is listed too.

At synthesis, WNS and TNS are timed at the slow corner (SS, 0.63 V, 100 C)
in functional mode with ideal clocks and wires estimated by fan-out,
before any buffering or repair. Hold, overflow and DRC have no figure until
the design is placed and routed. Cell area is the standard cell area alone.
The twelve register files add 3,119 um2 by their Liberty.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - CONFLICT_DEPTH 8
     - synthesis
     - -89
     - -24,986
     -
     -
     -
     - 6,489
     - First synthesis and the conflict queue depth
   * - CONFLICT_DEPTH 10
     - synthesis
     - -85
     - -14,084
     -
     -
     -
     - 7,054
     - First synthesis and the conflict queue depth
   * - CONFLICT_DEPTH 10, RTL of c2ad734
     - synthesis
     - -79
     - -1,964
     -
     -
     -
     - 7,027
     - First synthesis and the conflict queue depth
