# bfs_checker

`bfs_checker` is one traversal tile's bottom-up BFS frontier checker for a graph
accelerator. For every unvisited vertex of a 4,096-vertex destination range it
fetches the vertex's in-neighbor list from the tile's router stop, probes the
neighbors against the current frontier (256K source vertices in 16 SRAM banks)
and reports the first neighbor found in the frontier as the vertex's parent. It
is built flat in ASAP7 for 1.0 GHz, with four lanes, 22 SRAM macros and about
140,000 standard cells, on an L-shaped outline around the router stop.

![Routed layout of run r40](runs/r40_final.png)

Routed layout of run r40, the latest whole run (RTL 1d41f29, flow c220d02):
the four segment buffers along the north edge, the 16 frontier banks in two
rows along the south edge (the westmost pair on the west edge), the two
bitmap regfiles at the east end of the notch's south edge, the router's notch
(northeast), and the standard cells in the channels. Pins are on the west
edge (scan), the south edge (control and results) and the notch's edges
(list and request ports, clock).

## Release 1.0

Release 1.0 (tag `release-1.0`, commit 961f855) is the design at commit
9999a84 (RTL a0e2643), as built and checked by run r10: `make signoff` on a clean clone with an empty `build/`,
8 threads for every stage and 8 cores for sign-off (`runs/r10_release.rst`).
The design is **not signed off**. Sign-off gives SIGNOFF OPEN (24 checks passed; routing, slack and electrical open), with setup,
slew and two router markers open, as listed below. Setup and slew have each missed
in three routed runs (r05, r08, r09), so the release is made from the best
routed database with them open. The two router markers have had no work
beyond the router's own passes.

Since the release, placement reads 60 ps more setup uncertainty on the core
clock (DR41, run r11 to global route), and the clock tree stage connects its
delay buffers' supply pins itself (DR40). The functional mode bounds the scan
lockup latches' crossing, and shift mode leaves the control bridge's held words
out of hold, as the functional mode does, since neither path carries data in
that mode. A 15 ps hold margin and a 20% slew and capacitance margin at global
route each ended in congestion (runs r12 and r14) and were taken back (DR42). Holding the grant loop's flops in one cluster at placement made
global placement diverge (run r13), so the loop keeps r11's placement. Run
r16 built commit cbde7bf from a clean checkout and ran the whole sign-off on
it (`runs/r16_whole_run.rst`): setup -79.5 ps against the release's -128.0,
with the same three classes open.

Runs r23 to r29 worked on r16's routed database (`runs/r23_route_repair.rst`).
Repair that buffers or sizes cannot run there: in the detailed router's own
session `repair_design` stopped on RSZ-0074, on global routes that miss pins
(DR47). The ECO stage therefore swaps the driver of each net over the slew
limit to its fastest flavour, after its setup swaps, and gives a hold miss's
data path one cell of a slower flavour where setup has 100 ps to spare.
Rerouting the two marker nets with the router's DRT-1231 remedy did not settle
(r26), and taking the grid's vias off at the markers cut two rail segments off
VSS (r28), so both were left out. Run r29 restarted commit a582669 from r16's
detailed route and ran the whole sign-off.

## Targets and results

Every figure below is from run r40 (`runs/r40_whole_run.rst`): the crossbar
unit's RTL (1d41f29), the flow of commit a149c00 from an empty `build/` to
the detailed route and that of c220d02 from the ECO stage on, 8 threads for
every stage, then `make signoff` with sign-off on 8 cores. Timing through the
SRAM macros rests on their typical-only Liberty and is an estimate, as are
power and IR drop.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS | 1.0 GHz, setup slack >= 0 | -149.4 ps (func), 634 of 35,312 endpoints, TNS -36.6 ns, a miss; +103.4 ps at TT; shift +827.6 ps | sign-off `slack` |
| hold | >= 0 at FF | -4.5 ps at FF on 5 endpoints, -4.9 ps at TT and -0.4 ps at SS on one, in both modes, a miss | sign-off `slack` |
| sustained probe rate | >= 9,000 per 1,000 cycles | 9,853 | sign-off `bench`, `test=workload,seed=1` |
| peak probe rate | 16 in one cycle | 16 | sign-off `bench`, `test=peak,seed=1` |
| sustained probe rate at 5 lanes | 2.25 per lane, >= 11,250 per 1,000 cycles | 11,053 to 11,132 at seeds 1 to 8, a miss (commit 223272b, the same crossbar unit RTL) | `make lanes5-workload`, `runs/lanes5_workload.rst` |
| size | about 106,000 cells at freeze, at most 212,000 | 139,726 synthesized, macros included; 125,262 without buffers and ties | sign-off `size` |
| outline | the frozen L, 349.056 x 218.160 um | 76,150.1 um2 die; utilization 52.76% by sign-off's count, 64.65% of the L core routed | sign-off `goals`, `placement`; `scripts/cell_mix.py` |
| scan | 12 balanced chains | 12 chains of 1,332 to 1,333 flops; shift simulation of the final netlist passes | `scripts/own_checks.sh` |
| SLVT share | at most 25% of cells | 17.29% | `scripts/cell_mix.py` |
| hold buffers | at most 10% of cell area | 1.90% of cell area | `scripts/cell_mix.py` |
| clock skew | at most 80 ps over flops and 24 macro clock pins | 141.4 ps at SS, 83.4 ps at FF, extracted, a miss | `scripts/clock_report.py` |
| insertion delay | at most 350 ps from the pin | 423.0 ps at SS, a miss; 265.8 ps at FF | `scripts/clock_report.py` |
| per-macro clock report | every macro pin within 80 ps of its flops | lane 2's segment buffer fails at SS (93.5 ps), a miss; the other 23 pins pass at SS, all 24 at FF | `scripts/clock_report.py` |
| port budgets | 400, 500 and 2,200 ps | core clock's port registers within 20.8 ps of their mean arrival at SS (limit 50); input and output paths meet their budgets | sign-off `clocks`, `slack` |
| clock slew at TT | at most 60 ps | 76.3 ps worst, 4 of 15,988 pins over, a miss | sign-off `clocks` |
| slew at SS | at most 320 ps | 2 pins over at SS (worst 351.8 ps), none at TT, 4 at FF (worst 321.6 ps), a miss | sign-off `electrical` |
| static IR drop | at most 3% per rail | 1.59% on VDD (11.2 mV), 1.79% on VSS (12.5 mV) | sign-off `ir` |
| power | | 161.6 mW at TT on the workload run, an estimate | sign-off `power` |
| DRC, LVS, routing | clean | DRC passes (no class beyond a stock block's) and LVS passes (0 of 165,217 nets open); 1 M2 spacing marker left by the router, a miss | sign-off `drc`, `lvs`, `routing` |
| bench, coverage, mutants | all runs pass; 90% of lines and branches; 85% and 70% of mutants | 16 of 16 items pass; 100% of lines, 99.4% of branches; 93.3% and 90.0% of mutants caught, the survivors listed by sign-off | sign-off `bench`, `coverage`, `mutants` |

## Status

Since release 1.0 the probe engine has a crossbar unit (DR48 to DR55): every
flop that a grant updates, the probe ports with a two-entry queue each, the
arbiters and the probes in flight, in one unit that exchanges registered
signals with the windows. The window's pick reads only flops (DR56), and
synthesis maps the crossbar unit and each lane as modules of their own. The
bank rows stand on the south edge, with a band of rows between them and the
north arm that opens the notch corner to the wires between the arms (DR60),
and the control pins sit at the east end of the south edge. During global
placement the flow holds the unit's loop cells in a block of 78 x 37 um that
reaches from that band into the north arm (DR62), and each bank's read logic
beside its pins with the read channels' middles closed (DR61). It gives the
unit's flops a clock tap of their own, repairs slew at global route on
per-layer values from the kit's extraction, limits fanout to 16, and builds
single-cut M3 pads on the grid's rail stacks by macro pins. The bitmap
regfiles sit at the east end of the notch's south edge (DR58).

Run r40 builds the committed flow on this RTL from an empty build folder and
runs `make signoff` on it. The clock tree stage's balancing rounds and the
ECO stage's route accept the overflow that a route leaves, and the routing
stage runs the router's full 50 iterations and goes on with any overflow
that they leave, for the detailed router and sign-off's routing check to
judge (DR63). r40's first global route ended with no overflow. The ECO
stage reads every failing hold path into names before it swaps a cell
(DR64). r40's first sign-off ended SIGNOFF FAIL, since the clock slew at
TT was not yet listed, and `make signoff` exited 2 on that and on the
per-macro clock report. With both misses in `signoff/pending`, a second
`make signoff` on the same layout (commit fe14ae5) gave SIGNOFF OPEN with the
same figures, the own checks passed with every miss pending, and it exited 0.

The RTL was frozen at commit b1bfaee, with the outline that 52% starting
utilization gives: a die of 349.056 x 218.160 um (76,150.1 um2 bounding box,
62,242.8 um2 without the notch) and an L core of 59,811.1 um2 (`doc/plan.rst`,
RTL freeze). Two changes have been made since, each for a reason from a
run's timing: the probe window's held-state lookup (a0e2643, DR37, run
r08), proven equivalent to the frozen window, and the crossbar unit
(4d4f59a and 72a0831, DR48, run r29), which changes the probe order and so
the cycle of each result, with every port and fixed latency kept.

Closed on r40: hold buffers, SLVT share, scan, the four-state reset
simulations, the port registers' skew, LVS, DRC beyond a stock block's, the
power grid and static IR drop, the bench, coverage and mutants, equivalence,
gate-level simulation, crossings and the constraints.

The design is **not signed off**. Each miss stands in `signoff/pending` with
its figure and cause:

- `bfs_checker:slack`: setup -149.4 ps at SS from the crossbar unit's
  `return_valid[2]` to lane 0's `push_match[7][3]`, whose launch clock
  arrives about 104 ps after its capture clock; hold -4.5 ps at FF on 5
  endpoints, worst on the scan path into lane 0's `push_match_last[2][3]`.
- `bfs_checker:electrical`: 6 pins over the slew limit (2 at SS, 4 at FF),
  whose drivers have no faster flavour.
- `bfs_checker:routing`: 1 M2 spacing marker between one net and the notch's
  obstruction at (209.08, 148.69) um.
- `bfs_checker:clocks`: clock slew at TT of 76.3 ps on 4 pins, each 24 to 37
  um from its leaf buffer.
- `clock_skew`, `clock_insertion`, `macro_clock_report`: 141.4 ps of skew and
  423.0 ps of insertion at SS, and lane 2's segment buffer 93.5 ps from its
  flops. In the tree stage the latest branch ran from the bank rows' tap by
  the notch corner to bank 10, and balancing raised the other branches
  towards it. On the final layout the latest sink is in lane 0's segment
  buffer, at 468.1 ps.
- `lanes5_workload`: a 5-lane build misses its sustained probe rate.

None of these has been worked on since r40 reached sign-off. r29, on release
1.0's RTL, had closed the clock targets and met hold, with setup at -79.4 ps
(`runs/r23_route_repair.rst`).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `bfs_checker` |
| `tb/` | self-checking top-level testbench, own macro models in `tb/macros/` |
| `model/` | Python reference model: list coding, expected results, probe-engine throughput |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | own checks of the targets that sign-off does not measure |
| `signoff/` | sign-off configuration, locked limits, open items in `signoff/pending` |
| `doc/` | plan, interface specification, design review (reStructuredText) |
| `runs/` | run table, run records, layout picture and report excerpts |
| `tests/cases/` | inputs of the project's own checks, good and bad |

## Tools

The flow needs the machine's chip tools on `PATH`: OpenROAD and OpenSTA, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, and the
`signoff` command, which is the project's sign-off. ASAP7 is read from
`$FLOW_HOME/platforms/asap7`. `scripts/install_deps.sh` installs the few
Debian packages the make targets use and fails on a missing tool.

## Use

`build/` holds every result and may be a link to a cache folder. The test
command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/bfs_checker.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement (failing on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, the floorplan and scan check and
the self-tests of the project's own scripts.

The sign-off of the RTL, the flow with its early sign-off, and the self-tests
run side by side, and a failure in any of them fails the run. CI stops the
flow after global placement, which it runs by wirelength alone, since none of
its checks reads the timing weights. The flow places by wirelength twice,
once to order the crossbar unit's held flops.

`.ci/run` on a clean clone of commit f1cf61d, with an empty `HOME` and the
machine otherwise idle, passed in 37.5 minutes, well over the 20 minutes that
CI aims at. The flow sets that time. Its synthesis took 20 minutes while the
RTL sign-off ran on 14 cores beside it (about 15 minutes, of which the
mutants took 10.8), and the floorplan, power grid, scan, placement and early
sign-off took the other 17.

Other targets:

| target | result |
|---|---|
| `make synth` ... `make place` | the flow stage by stage, checkpoints in `build/flow/` |
| `make cts`, `groute`, `droute`, `eco`, `finish`, `gds` | clock tree to GDS; `SKIP_GROUTE_REPAIR=1` and `SKIP_ECO=1` shorten a run |
| `make signoff` | the level from a clean checkout to GDS, the whole `signoff run` with `--record` on `SIGNOFF_CORES` cores (default `NUM_THREADS`), then `scripts/own_checks.sh`, which runs even when sign-off fails |
| `make views` | the hand-off timing models at SS and FF, one session each, and the abstract LEF, in `build/flow/handoff/` |
| `make handoff` | every hand-off view from the final layout: GDS, abstract LEF, netlist, SPEF and Liberty at SS and FF, and the SDC of each mode standing alone |
| `make own-checks` | skew, insertion, per-macro clock report, hold buffers, SLVT share, scan shift and four-state reset simulations on the final layout; a miss passes only while its key is in `signoff/pending` |
| `make scan-sim`, `four-state-sim` | the scan shift and four-state reset simulations alone |
| `make model` | reference-model self-test and throughput figures |
| `make lanes5-workload` | the bench's workload on a 5-lane copy of the top at seeds 1 to 8; it fails, since a 5-lane build misses 11,250 probes per 1,000 cycles |

The sign-off command is the only sign-off; the project's own scripts measure
only what it does not (skew, insertion, the per-macro clock report, hold
buffers, SLVT share, utilization, scan chains and the reset state).
