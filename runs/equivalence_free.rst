Equivalence with unknowns free
==============================

Until this run the equivalence proofs let every unknown (x) of the
reference take any value in the netlist, because the findings of the
reference written from the RTL named one x constant in the top level. That
setting makes the proofs weaker than they read. This record finds the x,
removes it at its cause, and proves the synthesized and placed netlists
with the unknowns of the reference left free, so that the netlist has to
agree whatever an x holds. The checker's settings and messages are in the
tools notes (section *Equivalence*).

Finding the x
-------------

The reference of the whole design holds five constant x vectors, all as the
default input of a ``$pmux``. Four are in the test access port and one in
the MBIST engine. Writing the reference of ``clc_tap`` alone with its
findings and its JSON form places them.

.. list-table::
   :header-rows: 1

   * - Register
     - Loaded on
     - Width of the x
   * - ``u_tap.instruction_shift``
     - Capture-IR, Shift-IR
     - 4
   * - ``u_tap.instruction``
     - Test-Logic-Reset, Update-IR
     - 4
   * - ``u_tap.mbist_run``
     - Test-Logic-Reset, Update-DR with MBIST_CONTROL
     - 1
   * - ``u_tap.data_shift``
     - Capture-DR, Shift-DR
     - 32
   * - ``u_mbist.settle_count``
     - IDLE, DRAIN of the ``case`` on the engine state
     - 6

Each of these registers was loaded from a chain of branches on one state
register, ``if (state == A) ... else if (state == B) ...``, with no final
``else``, or from a ``case`` on the state that assigns it in two items
only. The reference writer turns the chain into a ``$pmux`` whose default
input holds the register (the hold case), and then moves the branches into
the register's enable. The hold input of the ``$pmux`` is no longer needed
there and becomes x. The x can never reach the register, because the enable
is low whenever the default would be chosen, but the findings name it and
the rule then fell back to treating every x as a don't-care.

Fix
---

The five registers now load on an OR of their states and take their value
from a two-way select (commit afe67b0, *Load the TAP registers and the
MBIST settle counter from two-way selects*). The settle counter moved out
of the engine's ``case`` into a process of its own. Function is unchanged,
and all 12 bench runs pass. The change is made after RTL freeze, with this
report as its reason. The reference of the new RTL names no x, z, undriven
net or case pragma.

The equivalence rule now always leaves the unknowns free, and a reference
whose findings name an x, an undriven net, ``full_case`` or
``parallel_case`` fails the rule before the proof starts. Run on the
previous RTL, the rule stops as intended::

   equivalence: build/westport_clc/synth/westport_clc.v against the RTL
   equivalence: FAIL, the reference holds unknowns (findings in (...)/synth/in/reference.v.findings)

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Before
     - After
   * - synthesized (``make equivalence``)
     - equal, unknowns as don't-care
     - equal, unknowns free
   * - placed, with scan chains (``make equivalence_layout``)
     - equal, unknowns as don't-care
     - equal, unknowns free

Both proofs ran on the synthesized netlist and the placed database of the
closure run (commit cd4092b), and the placed proof also runs in CI on
every landing. Sign-off's own equivalence check passed in the same run.
