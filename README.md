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

Release 1.9 lays the block out anew with a collector that gives a plane
to a waiting message for each eligible plane and input ports that close
while a backlog of credit messages drains, with `clk` at 1.111 ns (final
DEF SHA-256
`3c33c70289f0ca110641aae917531ccd6a47bf5959455234fc720fe4587a5918`).
Sign-off figures come from the closure run of release 1.9 at commit
037f0e8 (`runs/signoff.csv`). Power and IR drop come from the testbench's
sustained run, which is the peak workload: all four lanes at full rate,
every grant passing, and every plane queue writing and reading its
register file.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock 900 MHz (1.111 ns) at SS (0.63 V, 100 C), 5% OCV, 40 ps setup uncertainty | setup slack at least 0; period at most 1.111 ns (goal) | +54.1 ps in `func`, +336.6 ps in `shift` | sign-off slack, goals |
| The same layout at the specification's 800 MHz (1.25 ns) | setup slack at least 0 | +189.4 ps at SS | `make timing_reports` |
| Hold at SS, TT and FF, 8 ps uncertainty | hold slack at least 0 | +9.4 ps (worst of both modes, at FF) | sign-off slack |
| Ring clock 100 MHz, scan shift 100 MHz, test clock 50 MHz | met in every mode | met | sign-off slack |
| Port budgets (grant 500, status 560, congestion 680, credit 625 ps, ring 4 ns) | as the specification | met in the functional and the scan shift models | sign-off sdc, clocks; `make check_views`, `make model_compare` |
| Outline | 5:1 at 52% starting utilization; die at most 22,420 um2 | 329.40 x 65.88 um, 21,701 um2, 52.18% with the spare cells | `make check_utilization` |
| Layers | signals M1 to M7, power on M8 and M9 | met | sign-off routing |
| SLVT share | at most 35% of cells | 2.0% (992 of 50,648) | `make check_slvt` |
| Static IR drop at 1.25 times peak power | at most 3% per rail | VDD 1.80%, VSS 2.24% (estimates) | sign-off ir |
| Sustained rate, VOQs spread evenly | 4 updates per cycle (at least 3.96) | 4.000, with every grant passing and 2.000 credit messages per cycle | bench run `test=sustained` |
| Grant to head of an empty plane queue | at most 10 cycles | 8 for every judged grant of the latency run: from a block holding no message, with a grant to one bank at every edge, at full rate without bank conflicts, and from 40 edges after three planes closed for ten cycles, two planes stayed closed, or every plane was closed or full, in each bank (grants accepted before ready fell wait longer, as the interface states) | bench run `test=latency` |
| Size | about 48,000 cells | 41,330 synthesized, 50,648 placed | `make cells` |
| Power of the peak workload at 1.111 ns | at most 80.0 mW (goal) | 73.5 mW (register files 58.6 mW by the specification's figures); an estimate | sign-off power, goals |
| Routing, DRC, LVS | clean | 0 router violations; DRC and LVS pass; the other 184 windows of the die against the flow's deck show only rules that stock layouts break, and latch-up boxes that the window cut makes | sign-off routing, drc, lvs; `runs/backlog_drain.rst` |
| Equivalence | RTL and netlists equal | final and synthesized netlists proved equal to the RTL | sign-off equiv, rtl |
| Testbench quality | 26 of 30 and 14 of 20 mutants caught; 90% lines and branches | default draw 30 of 30 and 19 of 20 with both benches, 29 and 19 by the main bench alone, which binds at a release; 99.7% lines, 97.4% branches | sign-off mutants, coverage |
| Scan and MBIST on the final netlist | pass | 16 chains shift; 64 capture patterns with the register files loaded, no mismatch, none unknown; MBIST and its stuck bits, on the synthesized netlist too | `make checks` |
| Clock spread of `clk` sinks | within the 40 ps of setup uncertainty (project check) | 24.8 ps at SS, 16.3 ps at FF | `make check_clocks` |
| Spare cells | about 1 to 2% of the cells, within about 20 um | 68 groups, 1,088 cells (2.1%), every cell within 19.2 um | `make spare_report` |

## Status

Release 1.9 is commit 122e886, built from a clean clone into an empty
build folder by `make signoff SIGNOFF_FLAGS=--release`
([runs/release.rst](runs/release.rst)). It gives **SIGNOFF PASS** at
`westport_clc` at the release bars with both goals met (period at most
1.111 ns, power at most 80.0 mW), 31 passed with the `faults` item
catching 10 of 10, record 19 of 19, and `make checks` passes 10 of 10 on
its own build. Its final DEF equals the closure run's. The figures come
from the closure run at commit 037f0e8 (`make signoff
SIGNOFF_FLAGS=--record`, SIGNOFF PASS, `make checks` 10 of 10). CI passed
in a clean clone of commit 122e886, 7 of 7, in 10 minutes. Later
commits add only records and documents.

Release 1.9 mends the grant latency after cycles in which fewer planes
were eligible than credit messages waited, with tests that fail on the
release 1.8 RTL ([runs/backlog_drain.rst](runs/backlog_drain.rst)). The
collector took two messages per cycle, the full rate of the grant lanes,
so such messages never drained at full rate and later grants took up to
32 edges. It now takes one for each eligible plane, and the input ports
close while a backlog drains where the planes or one bank can take no
more than the grants bring. Every judged grant of the latency run takes 8
edges. The block was laid out again from the derived outline. What
earlier releases changed and closed, and how each builds from its own
commit, is in the [release notes](doc/release_notes.rst).

The testbench has two run lists: the twelve runs of
`tests/cases/bench_runs.txt`, which are sign-off's bench, and
`tests/cases/monitor_runs.txt`, which binds the gate monitors and counts
for coverage and mutants except at a release. `tb/run.sh` and the
four-state script in `tools/` run both.

Open items, none of which fails a check:

- Grants accepted before the input ports close for a backlog wait for
  a plane and can take longer than 10 edges (up to 48 edges in the
  latency run, with every plane closed for 40 cycles). No design can meet
  the limit for them, because more messages are already inside than the
  eligible planes can take. The interface states this exception to the
  requirements' rule.
- The latency run's case of single closed cycles at one grant a row
  passes on the release 1.8 RTL as well, so only its variant at two
  grants a row tells the two apart. The hotspot run holds the banks'
  fills equal to each other but not to a stated count, because the
  interface does not state how many rows acceptance holds once dispatch
  holds.
- At a release sign-off ignores the second bench, so mutant 6 of the
  default draw (an inverted clock at a return buffer gate), which only its
  edge monitor catches, counts as a survivor there (29 of 30).
- Mutant 101 of the default draw (the forced opening of a conflict queue's
  entry gates stuck at 0) is argued equivalent at the ports by reading the
  RTL, neither traced nor proved. Seven survivors of seeds 2 to 4 were
  argued with traces of every output over both run lists on the release
  1.7 RTL; the tracer is not in the repository, and those draws have not
  been made again on this RTL.
- The enable-rule monitors bind only in RTL runs. The ready cycle between
  two kept MBIST runs is stated but no run accepts a row in it, and the
  two-state simulator's dropped wake-up at a falling edge is unexplained.
- The new MBIST checks hold the port to exactly 2,757 cycles, so a change
  of MBIST timing must change the interface and the bench together.
- The register file check of the sustained run judges each plane's depth
  at the ports, so it counts a message that waits at the collector a few
  cycles early. A probe bound into the RTL once counted about 2,000
  writes and reads of each plane's register file in the window; it is
  not part of the bench.
- The DRC markers of the rules that stock layouts break are not mended.
  On the project's own grid and routing each fix costs IR margin or tracks
  (*Tapeout review of release 1.7*). Sign-off's drc item judges a draw of
  47 of the 231 windows, so the other 184 windows of this layout were
  checked with the flow's deck outside it. Its latch-up rule sees only
  0.6 um past a window and flags windows without a tap. A whole-die run of
  that rule did not finish on the release 1.7 layout, so the tap distance
  (every cell within 12.5 um of a tap) stands in.
- The timing models leave the 5% derates out of their output arcs and
  drop the reset and strap bounds, which the chip must apply and keep
  (integration notes). No chip-level run has read them.
- Three planted faults are partial: the constant register fault uses the
  layout synthesis's record, the four-state fault only the RTL half, and
  the clock fault a narrower limit rather than a late sink.
- Hold at FF has 9.4 ps of margin, and the fast models' port hold margins
  are as low as 13.2 ps (status inputs) in the functional and in the shift
  model.
- The hand-off timing reports and SPEF come from the router's extraction
  and timer, which read +50.4 ps of setup where sign-off reads +54.1 ps,
  and +10.4 ps of hold where sign-off reads +9.4 ps.
- The cures that the plan lists for a faster grade are not built.
- A change after masks needs its patch written by hand, synthesis remaps
  the flat design on any change, and no spare flop has been used. The
  patch stage (`flow/base.mk`, `flow/eco_function.tcl`), which this
  layout does not need, runs only with `LAYOUT=patch`, outside the
  default build and CI; it last ran at commit e2f01fc on release 1.2's
  layout and is untried on the layouts since release 1.4.
- Synthesis keeps 75 register bits that equal another
  (`runs/constant_registers.rst`).
- Register groups that still hold on most cycles take under 0.4 mW each
  and are left ungated.
- IR drop and power rest on the register files' typical-only views and
  the specification's power figures, so they are estimates.
- The bank pipeline model is cut down to one row and five requests in
  flight (`murphi/README.rst`).
- No ATPG was run. The capture test applies random patterns without
  delays, loads the register files through the simulator, and leaves 757
  scan flops capturing one value at 64 patterns.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, coverage and mutants through the sign-off command, synthesis, placement, equivalence, scan and MBIST on the placed netlist, and early sign-off (about 15 minutes on four threads) |
| `make signoff` | synthesis, layout (`LAYOUT=full`, or `LAYOUT=patch` with `BASE_COMMIT`, `BASE_DEF_SHA256` and `ECO_CHANGE`), GDS and views, the sign-off command and `make checks` |
| `make views` | GDS, LEF, Liberty of both modes at SS and FF, SPEF, netlist, SDC of both modes, the routed database and DEF, and the timing reports |
| `make model_compare` | times every port of the block and of each timing model and fails on a difference over 1 ps |
| `make checks` | the project's own checks: constant registers, scan shift and capture, MBIST on both netlists, four-state outputs, SLVT share, clock spread, utilization, views |
| `tb/run.sh` | the listed testbench runs on the RTL |

To patch a change after masks on the release layout, run `make
LAYOUT=patch BASE_COMMIT=037f0e8
BASE_DEF_SHA256=3c33c70289f0ca110641aae917531ccd6a47bf5959455234fc720fe4587a5918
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

The plan with its derivations ([doc/plan.rst](doc/plan.rst)), the
interface ([doc/interface.rst](doc/interface.rst)), the integration notes
with the hand-off views ([doc/integration.rst](doc/integration.rst)), the
power grid ([doc/power_grid.rst](doc/power_grid.rst)), the design review
([doc/design_review.rst](doc/design_review.rst)), the release notes
([doc/release_notes.rst](doc/release_notes.rst)), the runs and their
records ([runs/README.rst](runs/README.rst)) and the protocol models
([murphi/README.rst](murphi/README.rst)).
