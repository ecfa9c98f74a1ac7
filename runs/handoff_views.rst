Hand-off views and their check
==============================

``make views`` writes the GDS, LEF, Liberty at SS and FF, the netlist, SPEF
at SS and FF, the SDC of each mode and the routed database with its DEF.
Each corner's SPEF and Liberty come from a session that loads that corner
alone, because with both corners loaded a fast model takes the slow
corner's clock-to-output and hides hold misses at the top.
``make check_views`` then holds the views to the floorplan and the port
budgets (``scripts/check_views.py``):

- every LEF pin lies on the edge and layer of the pin plan (north and south
  on M5, west and east on M4), the north and south groups sit within 50 um
  of the centre, ``clk`` at the north centre, and each edge has the plan's
  pin count. VDD and VSS lie on M9 alone.
- the LEF and both models have the same ports, and every port belongs to a
  budget group.
- each port group's required input and output times in the SS model meet
  its budget, and the FF model's hold constraints leave the hold
  uncertainty. The rule for each is given in the integration notes
  (*Port timing of the views*).

A missing file or Liberty group, or a line that cannot be read, fails the
check.

First run
---------

The check was first run on the views of the routed database of commit
e437b87 and passed, with each edge at the plan's count (70 north, 348
south, 97 west, 82 east). It was then run on damaged copies, each of which
failed:

.. list-table::
   :header-rows: 1

   * - Damage
     - Check output
   * - ``grant0_valid`` moved to y = 0 in a copy of the LEF
     - ``FAIL pin grant0_valid touches the south edge, the plan puts it on
       the north edge`` and ``FAIL 69 pins on the north edge, the plan has
       70``
   * - ``tdi`` moved to M5
     - ``FAIL pin tdi is on M5, the plan puts west pins on M4``
   * - 200 ps added to the setup of ``credit1_ready`` in a copy of the SS
       model
     - ``FAIL westport_clc_ss: credit ready: 508.6 ps left outside on
       credit1_ready, the budget is 625 ps``
   * - the SS model cut short
     - ``FAIL Liberty not read: ... the file ends inside a group``
   * - the LEF missing
     - ``FAIL LEF not read: [Errno 2] No such file or directory``

Not checked
-----------

- The timing models describe the functional mode only. The shift mode is
  handed over as its SDC, for flat timing.
- The model writer leaves out exceptions that name endpoints with ``-to``.
  No port with a budget is affected, but the reset, strap and crossing
  arcs of the models may be tighter than the constraints.
- ASAP7's extraction rules hold one RC model, so the SS and FF SPEF files
  carry the same values.

Release 1.7 added the scan shift models and ``make model_compare``
(*Tapeout review of release 1.7*). It found that the models leave the 5%
derates out of their clock-to-output arcs, which the check now applies,
and that the dropped bounds on the reset and strap inputs make the setup
arcs looser than the constraints, not tighter, while their hold arcs are
tighter.
