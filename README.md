# WESTPORT-CLC

WESTPORT-CLC is the multi-plane credit controller of one egress pipeline of
a scheduled-fabric egress chip. It keeps a signed credit balance and a flow
state for each of 4,096 VOQs in eight banks of two-port register files,
applies two grants and two flow status messages per cycle at 900 MHz, and
sends each passing grant as a credit message to the least-loaded of four
fabric planes through four plane queues. It is built in ASAP7 as one flat
block, `westport_clc`, in a 5:1 strip under a row of power bumps.

![Floorplan of the routed layout: register files, standard cell area, M9 straps under the bump landings, pin edges](doc/layout.png)

## Targets and results

The layout is that of release 1.5, a new layout of all layers with clock
gates on the register groups that held on most cycles, with `clk` at
1.111 ns. Release 1.6 keeps it. The figures below come from the closure
run of release 1.6 at commit d2450b8
([runs/bench_closure.rst](runs/bench_closure.rst)), whose sign-off
figures equal those of release 1.5's closure run at commit 536d2fd
([runs/power_recovery.rst](runs/power_recovery.rst)) and stand in
[runs/signoff.csv](runs/signoff.csv).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock 900 MHz (1.111 ns) at SS (0.63 V, 100 C), 5% OCV, 40 ps setup uncertainty | setup slack at least 0; period at most 1.111 ns (goal) | +55.9 ps in `func`, +185.7 ps in `shift`; period 1.111 ns | sign-off slack, goals |
| The same layout at the specification's 800 MHz (1.25 ns) | setup slack at least 0 | +192.1 ps at SS in the project's timing reports | `make timing_reports` |
| Hold at SS, TT and FF, 8 ps uncertainty | hold slack at least 0 | +9.9 ps (worst of both modes, at FF) | sign-off slack |
| Ring clock 100 MHz, scan shift 100 MHz, test clock 50 MHz | met in every mode | met | sign-off slack |
| Port budgets (grant 500, status 560, congestion 680, credit 625 ps, ring 4 ns) | as the specification | met, port registers within 14.2 ps of the mean clock arrival at SS | sign-off sdc, clocks; `make check_views` |
| Outline | 5:1 at 52% starting utilization; die at most 22,420 um2 | 322.65 x 64.53 um, 20,821 um2, 52.18% with the spare cells | floorplan stage, sign-off goals, `make check_utilization` |
| Layers | signals M1 to M7, power on M8 and M9 | met | sign-off routing, `make check_floorplan` |
| SLVT share | at most 35% of cells | 5.1% (2,499 of 48,877 cells, spares included) | `make check_slvt` |
| Static IR drop at 1.25 times peak power | at most 3% per rail | VDD 1.94%, VSS 2.06% (13.6 and 14.4 mV of 21 mV); 1.55% and 1.65% at the workload's power; estimates | sign-off ir, `doc/power_grid.rst` |
| Sustained rate, VOQs spread evenly | 4 updates per cycle (at least 3.96) | 4.000 at 1.111 ns | bench run `test=sustained` |
| Grant to head of an empty plane queue | at most 10 cycles | 8 | bench run `test=latency` |
| Size | about 48,000 cells | 39,527 synthesized (47,911 in release 1.4), CONFLICT_DEPTH 11: the clock gates of release 1.5 took about 6,400 hold selects out; no register holds a constant | `make cells`, `make check_constant_registers` |
| Power of the sustained workload at 1.111 ns | at most 80.0 mW (goal of release 1.5) | 72.7 mW (83.5 mW in release 1.4; register files 58.6 mW by the specification's figures scaled to 900 MHz); an estimate | sign-off power, goals |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | sign-off routing, drc, lvs |
| Equivalence | RTL and netlists equal | final and synthesized netlists proved equal to the RTL; synthesized netlist proved equal with the reference's unknowns left free | sign-off equiv, rtl, `make equivalence` |
| Testbench quality | 26 of 30 and 14 of 20 mutants caught; 90% lines and branches | 30 of 30 and 19 of 20 with the monitored second bench, 29 of 30 and 19 of 20 by the main bench alone, which is what binds at a release (28 and 19 in release 1.5); the one control survivor is argued equivalent in the record; 99.5% lines, 95.3% branches | sign-off mutants, coverage |
| Scan and MBIST in simulation on the final netlist | pass | all 16 chains shift with their listed length and polarity; with the register files loaded, 64 capture patterns compare 713,472 chain bits and 22,144 output bits with no mismatch and none unknown (17,900 unknown before), and 10,887 of 11,148 scan flops capture both values (10,370 before); MBIST passes, and a stuck bit in bank 5 and plane 2 raises exactly those fail bits, on the synthesized netlist too | `make check_scan`, `make check_scan_capture`, `make check_mbist_netlist`, `make check_mbist_synth` |
| Clock spread of `clk` sinks, register files included | the 40 ps of setup uncertainty (project check) | 27.8 ps at SS, 18.9 ps at FF | `make check_clocks` |
| Spare cells for changes after masks | about 1 to 2% of the cells, every cell within about 20 um of a group | 68 groups of 16, 1,088 cells (2.57% of the standard cells at the spares stage, 2.2% of the placed cells), every cell within 18.8 um; the plane selector's group by its level, depth and choice registers | spares stage, `make spare_report`, `doc/integration.rst` |

## Status

Release 1.6 is commit c0c5972, built from a clean clone into an empty
build folder by `make signoff SIGNOFF_FLAGS=--release`
([runs/release.rst](runs/release.rst)). That run gives **SIGNOFF PASS**
at `westport_clc` at the release bars with `clk` at 1.111 ns and both
goals met (period at most 1.111 ns, power at most 80.0 mW), with the
record check finding all 19 figures as recorded, and `make checks` passes,
10 of 10, on its own build. The figures come from the closure run at
commit d2450b8 (`make signoff SIGNOFF_FLAGS=--record`, SIGNOFF PASS,
`make checks` 10 of 10), which `runs/signoff.csv` records. CI passed in a
clean clone of commit c0c5972, 7 of 7, in 17 minutes. Later commits add
only records and documents.

Release 1.6 keeps the RTL, constraints, flow and layout of release 1.5.
Its release run rebuilt release 1.5's synthesized netlist and final DEF
(SHA-256 `142b1b4c51c29b07dafa943c775105f54b0da47abdb50ae2d946494b3b12cdc2`)
bit for bit, so the patch base of release 1.5 below serves it too. The
release closes gaps that release 1.5 left in the testbench and the netlist
tests, adds runs and checks and takes none out. The limits and both goals
stay as they were.

Release 1.5 is commit edf5408, and its figures come from the closure run at
commit 536d2fd. It still builds from its own commit: in a checkout of
commit edf5408 (`git worktree add ../release15 edf5408`), `make signoff`
builds its layout in full and signs it off. Note that the README of that
commit still describes release 1.4. Release 1.5 is declared at commit
c62a7db, and the commits between the two change only records and
documents. The earlier releases, what each changed and closed, and how
each builds are given in the [release notes](doc/release_notes.rst).

The testbench has two run lists. The twelve runs of
`tests/cases/bench_runs.txt` are the sign-off bench, which may have twelve
runs at most and may not look inside the design. The runs of
`tests/cases/monitor_runs.txt` (`test=sustained,seed=1` and
`test=plane_closed,seed=3`) build the same bench with the gate monitors of
`tb/clc_tb_gate_monitor.sv` bound into the RTL. Sign-off takes it as an
extra bench for coverage and mutants, except at a release. `tb/run.sh`
and the four-state script in `tools/` run both lists, and all 14 runs
pass in both simulators.

Closed in release 1.6 ([runs/bench_closure.rst](runs/bench_closure.rst)):

- The bench drew several random numbers in one statement, which the two
  simulators evaluate in opposite orders, so the planes run failed in the
  four-state simulator. Each draw now has its own statement in the
  two-state simulator's old order, and both simulators drive the same
  stimulus. The sustained run (the power workload and the rate figure) and
  nine others keep their stimulus bit for bit. The core_reset run lowers
  `rst_n` 1 ps off a falling clock edge, which moves one queue refill.
- The closed-plane case `+test=plane_closed +seed=3` drew a VOQ that an
  earlier status had turned OFF and expected its message, which the rule
  of *Grant* in the interface refuses. The case now draws a VOQ whose
  grant passes. It is a listed run of the second list, and `plane_closed`
  and `planes` pass seeds 1 to 50 in both simulators.
- Review row S1: the mbist run requests MBIST while 281 credit messages
  and nine requests of bank 6 wait, and checks the drain, the March, the
  cleared table and traffic after the run.
- `u_mbist.start_pending` stuck at 0: the mbist run raises the run bit
  again during the clear at the end of an aborted run, and the interface
  now states that such a rise is kept.
- Review rows C3 and S3: the gate monitors judge every pulse of every
  gated register group against its enable rule, and each fails with its
  group's gate held open.
- The inverted clock at a return buffer gate: a check bound to the clock
  gate cell finds every gated clock that rises away from a rising `clk`
  edge. It catches the mutant in sign-off's second bench.
- `clock_force` stuck at 0 in bank 7's entry enables is argued equivalent
  at the ports in the record, with monitor checks and traces of every
  output over all runs in both simulators to support it.
- Sign-off's mutant item catches 30 of 30 and 19 of 20 with both benches
  (28 and 19 in release 1.5).
- The capture test loads the register files before capture (commit
  a3fb982), so the bits that depend on their read data are compared. On
  release 1.5's final netlist at 64 patterns it compares 713,472 chain bits
  with 0 unknown (17,900 unknown before) and 22,144 output bits, and 10,887
  of 11,148 scan flops capture both values (10,370 before).

Figures resting on the register files' typical-only timing views and on
the specification's power figures for them (timing of their paths, power,
IR drop) are estimates.

The RTL is frozen at commit 23df916. It changed after freeze at commits
afe67b0 (release 1.0), bbd99a5 (release 1.2), b2d6740 (release 1.3), and
6e972f7, d34c2f3 and 8b9e281 (release 1.5), each for a reason that the
release notes give. Release 1.6 does not change it.

What is open, as known weaknesses, none of which fails a check:

- No new test fails on the RTL, so release 1.6 lists no miss.
- At a release the sign-off command ignores the second bench, so the
  inverted clock at the return buffer gate counts as a survivor there
  (29 of 30). The enable-rule monitors bind only in RTL runs, not in a
  netlist or in sign-off's flattened mutant design, and the closed-plane
  case at seed 3 is not in sign-off's bench and gate-level items.
- The cycle of ready between a kept MBIST run and the next is stated in
  the interface, but no run accepts a row in it. Why the two-state
  simulator dropped a wake-up on a falling clock edge in the core_reset
  run was not found.
- Hold at FF has 9.9 ps of margin, between two conflict queue entries of
  bank 4, and the port hold margins in the fast timing model are as low as
  12.8 ps (plane congestion inputs; 14.3 ps on the status inputs).
- The hand-off timing reports and SPEF come from the router's extraction
  and timer, not sign-off's. They read 53.1 ps of setup at SS
  against sign-off's 55.9 ps and show no violation, but a closure
  with less margin would need reports made with sign-off's extraction and
  timer (`runs/timing_reports.rst` compares the two on release 1.0).
- The cures that the plan lists for a faster grade (a free-place flag a
  cycle early, the ceiling less the amount prepared in the issue cycle,
  ready driving only a final select, a split counter carry) are not built
  or tested, since the 900 MHz grade did not need them.
- A functional change still needs its patch written by hand, from the
  compare points and the base netlist, into a change file. Only equiv and
  rtl on the patched netlist show that it is right. No spare flop has
  been used yet, so hanging one on the clock tree is untried.
- Synthesis maps the flat design anew on any change of function, so a
  gate comparison can't find a change after masks (release 1.3 found 57
  differing compare points among gates that differed throughout).
- CI builds neither a base nor a patch, and no change after masks has
  been patched on the release 1.4 or 1.5 layout, so the patch stage and
  the frozen check are untried on them.
- Synthesis keeps 75 register bits that equal another register, each with
  the reason given in `runs/constant_registers.rst`.
- The starting utilization counts the spare cells (52.18% by the project
  check), which are 2.2% of the placed cells, a little more than in
  release 1.4, because the grid of groups is kept for the 20 um reach on
  a layout with fewer cells.
- The timing models of the views cover the functional mode only, and
  their writer leaves out exceptions that end at named registers.
- Groups that still hold on most clocked cycles take less than 0.4 mW each
  (the plane selector's queued fields, the plane queue output registers,
  the acceptance registers, the collector's picked messages). Their
  enables would come from the plane choice or a port, so they were left.
- The kit's whole DRC deck, run outside sign-off on a layout of the grid
  work, shows about 81,600 markers in 19 rule classes that the sign-off
  DRC item does not judge and that stock layouts also show, among them
  via rules over the register files (V4.M5.AUX.2, V5.M6.AUX.2) and M9
  spacing at the end fills (M9.S.6, M9.S.8), which have the landing
  straps' spacing. Only the M5 width markers of the 0.504 um straps were
  mended. The whole deck was not run on the release 1.5 layout. Sign-off's
  DRC item counts 78,628 markers there of the rules that stock blocks also
  break, which it does not judge.
- The IR drop at 1.25 times peak is static drop scaled linearly, and the
  register files' power is the specification's figure scaled with the
  clock, so the drop figures are estimates.
- The bank pipeline model takes about three of its five minutes on eight
  threads. It is cut down to one row and at most five requests in flight,
  empties a freed entry on issue, and follows neither `clock_force`, scan
  nor the gates other than the entries' (`murphi/README.rst`).
- At 64 capture patterns 261 scan flops still capture one value only
  (11,112 of 11,148 captured both in release 1.4, and 11,122 do at 256
  patterns). None of them waits on read data. Most are conflict queue
  entries and collector return buffers whose input is constant whenever
  their gate opens. The rest are MBIST registers, most of them held by
  `trst_n`, and a few that the random patterns never set the other way.
- No ATPG was run, so there is no fault coverage figure. The capture test
  applies random patterns without delays, so it tests no transition fault
  and does not exercise `scan_en` or the capture at speed. It holds the
  test access port and the MBIST engine in reset. It loads the register
  files through the simulator, which no tester can do, and its register
  file rules are copied from the project's models, so a change to the
  models must be made in the capture script as well
  (`runs/scan_capture.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants through the sign-off command, synthesis with the SLVT share and the check of constant registers, layout of the whole netlist through placement held to the floorplan and scan targets, equivalence of the placed netlist, scan shift, 16 capture patterns and MBIST on the placed netlist, and early sign-off (about 15 minutes on four threads) |
| `make signoff` | synthesizes the RTL, lays out the whole netlist (`LAYOUT=full`, the default) or patches a released layout in metal (`LAYOUT=patch` with `BASE_COMMIT`, `BASE_DEF_SHA256` and `ECO_CHANGE`), builds the GDS and the hand-off views, and runs the sign-off command and the project's own checks |
| `make base` | rebuilds a released layout from its commit (`BASE_COMMIT`) with its own flow, and checks its final DEF's checksum (`BASE_DEF_SHA256`) |
| `make path_families` | times a placed stage (`FAMILY_STAGE=7_place`) with ideal clocks and groups the endpoints below `FAMILY_SLACK` ps by the units and registers that they start and end at |
| `make netlist_change` | lists the compare points at which the synthesized netlist differs from the base's, and counts the gates that differ |
| `make spare_report` | lists the spares that the change took, with their nets and wire lengths, and what the groups near the plane selector have left |
| `make views` | GDS, LEF, Liberty and SPEF (slow and fast), netlist, SDC of both modes, the routed database and its DEF, and the timing reports, in `build/westport_clc/views/` |
| `make timing_reports` | setup, hold, port and electrical reports in both modes at SS and FF from the routed database, and of the functional mode at the specification's 1.25 ns (`spec_SS`, `spec_FF`) |
| `python3 scripts/power_split.py build/signoff/westport_clc` | splits the power of a sign-off run by group (clock network, registers, combinational, register files, leakage), by unit and by bank |
| `make ir_maps` | the drop maps of both rails at 1.25 times peak power, from a sign-off run |
| `make model` | the two Murphi models of the bank pipeline and the register ring (outside CI, about 4 minutes on eight threads) |
| `make checks` | the project's own checks: constant registers, then on the final netlist scan shift, scan capture, MBIST through the test access port (on the synthesized netlist too), four-state control outputs, SLVT share, clock insertion and skew, utilization, and the views' pins and port budgets |
| `make check_constant_registers` | synthesizes the RTL again with the register policy that drops constant registers, and fails if it drops any |
| `make check_scan_capture` | loads random patterns into every chain and seeded words into every register file, captures once on `clk` and once on `ring_clk`, and compares the unload and the outputs with a three-valued evaluation of the same netlist (`CAPTURE_PATTERNS=64`) |
| `tb/run.sh` | the listed testbench runs on the RTL in Verilator |

To patch a change after masks on the release 1.5 layout, run `make
LAYOUT=patch BASE_COMMIT=536d2fd
BASE_DEF_SHA256=142b1b4c51c29b07dafa943c775105f54b0da47abdb50ae2d946494b3b12cdc2
ECO_CHANGE=<change file> signoff` with the frozen table added back to
`signoff/westport_clc.toml` (`doc/integration.rst`, Using spares in a
change after masks).

`build/` is a scratch folder and may be a link to a cache. Every result
rebuilds from the committed files and the installed tools.

The sign-off command `signoff` is a tool that the project needs: it is the
project's sign-off, configured in `signoff/westport_clc.toml` with the
specification's limits in `signoff/westport_clc.limits.toml`. Only SIGNOFF
PASS is signed off. The synthesis, layout, simulation and equivalence tools
are named, with their versions and the steps they run, in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with the data flow, floorplan,
  clocking, power grid and the derivation of the main sizes and margins.
- [doc/interface.rst](doc/interface.rst): ports, fields, registers,
  ordering rules, resets, the register ring, the test access port and
  MBIST.
- [doc/integration.rst](doc/integration.rst): notes for the chip
  integration team.
- [doc/power_grid.rst](doc/power_grid.rst): the grid plan with the drop
  maps of both rails.
- [doc/design_review.rst](doc/design_review.rst): the review of the plan
  and the test or run that covers each finding.
- [doc/release_notes.rst](doc/release_notes.rst): what each release
  changed and closed, and how to build it from its own commit.
- [runs/README.rst](runs/README.rst): the table of runs, with a record of
  each run that decided something.
- [murphi/README.rst](murphi/README.rst): the protocol models and what
  they found.
