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

Figures come from the full sign-off run recorded in `runs/signoff.csv`
and described in `runs/signoff_full.rst` (commit f3edf55), unless
another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock 800 MHz at SS (0.63 V, 100 C), 5% OCV, 40 ps setup uncertainty | setup slack at least 0 | +103.8 ps in `func`, +440.0 ps in `shift` | sign-off slack |
| Hold at SS, TT and FF, 8 ps uncertainty | hold slack at least 0 | +8.6 ps (worst of both modes, at FF) | sign-off slack |
| Ring clock 100 MHz, scan shift 100 MHz, test clock 50 MHz | met in every mode | met | sign-off slack |
| Port budgets (grant 500, status 560, congestion 680, credit 625 ps, ring 4 ns) | as the specification | met, port registers within 16.7 ps of the mean clock arrival | sign-off sdc, clocks |
| Outline | 5:1 at 52% starting utilization | 334.80 x 66.96 um, 52.09% | floorplan stage, `make check_floorplan` |
| Layers | signals M1 to M7, power on M8 and M9 | met | sign-off routing, `make check_floorplan` |
| SLVT share | at most 35% of cells | 1.0% (605 of 57,707 cells) | `make check_slvt` |
| Static IR drop at 1.25 times peak power | at most 3% per rail (2.4% at the workload's power) | VDD 1.55%, VSS 2.04% at the workload's power (1.94% and 2.55% at 1.25 times it); estimates | sign-off ir |
| Sustained rate, VOQs spread evenly | 4 updates per cycle (at least 3.96) | 3.999 | bench run `test=sustained` |
| Grant to head of an empty plane queue | at most 10 cycles | 8 | bench run `test=latency` |
| Size | about 48,000 cells | 49,495 synthesized, CONFLICT_DEPTH 10 | `make cells` |
| Power of the sustained workload | estimate | 73.9 mW (register files 52 mW by the specification's figures) | sign-off power |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | sign-off routing, drc, lvs |
| Scan and MBIST on the final netlist | pass | all 16 chains shift with their listed length and polarity; MBIST passes, and a stuck bit in bank 5 and plane 2 raises exactly those fail bits | `make check_scan`, `make check_mbist_netlist` |

## Status

The full sign-off of the routed design gives **SIGNOFF PASS** at the only
level, `westport_clc` (29 checks passed; frozen, antenna, levels and
faults do not apply), in the run of commit f3edf55 recorded in
`runs/signoff.csv`. The project's own checks (`make checks`) pass on
the same layout: scan shift, MBIST through the test access port, the
four-state check that no control output is unknown after reset (RTL and
final netlist), SLVT share, clock skew (34.7 ps at SS for `clk`, 40 ps
allowed) and the floorplan and scan targets. Figures resting on the register files'
typical-only timing views and on the specification's power figures for
them (timing of their paths, power, IR drop) are estimates.

The RTL is frozen at commit 23df916. After freeze an RTL change needs a
reason from a report, a review or a failing test.

Known weaknesses, none of which fails a check:

- Two mutants survive the testbench: one inverts a bit of a status
  request's ceiling field in bank 7, which the update stage reads only for
  grants, and one holds a plane queue's clock enable on, which changes no
  output. The testbench catches 29 of 30 mutants over all modules and 19
  of 20 in control logic, against bars of 26 and 14.
- The equivalence check runs with an unknown value of the reference taken
  as free, because the reference of the test access port holds one x
  constant whose source was not found.
- Hold at FF has 8.6 ps of margin.
- The bank pipeline model takes about three of its five minutes. It is cut
  down to one row and at most five requests in flight (`murphi/README.rst`).
- The scan test shifts every chain but runs no capture cycle, and no ATPG
  was run.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants through the sign-off command, synthesis with the SLVT share, layout through placement held to the floorplan and scan targets, equivalence of the placed netlist, and early sign-off (about 15 minutes on four threads) |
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
- `doc/power_grid.rst`: the grid plan with the drop maps of both rails.
- `doc/design_review.rst`: the review of the plan and the test or run that
  covers each finding.
- `runs/README.rst`: the table of runs, with a record of each run that
  decided something.
- `murphi/README.rst`: the protocol models and what they found.
