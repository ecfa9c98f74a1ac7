# WESTPORT-CLC

WESTPORT-CLC is the multi-plane credit controller of one egress pipeline of
a scheduled-fabric egress chip. It keeps a signed credit balance and a flow
state for each of 4,096 VOQs in eight banks of two-port register files,
applies two grants and two flow status messages per cycle at 800 MHz, and
sends each passing grant as a credit message to the least-loaded of four
fabric planes through four plane queues. It is built in ASAP7 as one flat
block, `westport_clc`, in a 5:1 strip under a row of power bumps.

![Routed layout](doc/layout.png)

## Targets and results

FIGURES_TABLE

STATUS_TEXT

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants through the sign-off command, synthesis with the SLVT share, layout through placement held to the floorplan and scan targets, equivalence of the placed netlist, and early sign-off (about 20 minutes) |
| `make signoff` | rebuilds the layout from RTL to GDS and the hand-off views, runs the sign-off command and the project's own checks |
| `make views` | GDS, LEF, Liberty (slow and fast), netlist, SPEF and SDC in `build/westport_clc/views/` |
| `make model` | the two Murphi models of the bank pipeline and the register ring (outside CI, about 4 minutes) |
| `make checks` | the project's own checks on the final netlist: scan shift, MBIST through the test access port, four-state control outputs, SLVT share, clock insertion and skew |
| `tb/run.sh` | the twelve testbench runs on the RTL in Verilator |

`build/` is a scratch folder and may be a link to a cache. Every result
rebuilds from the committed files and the installed tools.

The sign-off command `signoff` is a tool that the project needs: it is the
project's sign-off, configured in `signoff/westport_clc.toml` with the
specification's limits in `signoff/westport_clc.limits.toml`. Only SIGNOFF
PASS is signed off. The synthesis, layout, simulation and equivalence tools
are named, with their versions and the steps they run, in
[tools/README.rst](tools/README.rst).

## Documents

- `doc/plan.rst`: the plan, with the data flow, floorplan, clocking, power
  grid and the derivation of the main sizes and margins.
- `doc/interface.rst`: ports, fields, registers, ordering rules, resets,
  the register ring, the test access port and MBIST.
- `doc/integration.rst`: notes for the chip integration team.
- `doc/design_review.rst`: the review of the plan and the test or run that
  covers each finding.
- `runs/README.rst`: the table of runs, with a record of each run that
  decided something.
- `murphi/README.rst`: the protocol models and what they found.
