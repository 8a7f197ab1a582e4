# bfs_checker

`bfs_checker` is one traversal tile's bottom-up BFS frontier checker for a graph
accelerator. For every unvisited vertex of a 4,096-vertex destination range it
fetches the vertex's in-neighbor list from the tile's router stop, probes the
neighbors against the current frontier (256K source vertices in 16 SRAM banks)
and reports the first neighbor found in the frontier as the vertex's parent. It
is built flat in ASAP7 for 1.0 GHz, with four lanes, 22 SRAM macros and about
140,000 standard cells, on an L-shaped outline around the router stop.

![Routed layout of run r16, commit cbde7bf](runs/r16_final.png)

Routed layout of run r16, the latest whole run (commit cbde7bf), which run r29 keeps wire for wire
(its picture is byte-identical): the four segment buffers along the
north edge, the 16 frontier banks in two rows in the south band (the
westmost pair on the west edge), the two bitmap regfiles in the east arm below
the notch, the router's notch (northeast), and the standard cells in the
channels. Pins are on the west edge (scan), the south edge (control and
results) and the notch's edges (list and request ports, clock).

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

Every figure below is from run r29 on commit a582669 (`make signoff` on a
clean clone that held r16's stages up to the detailed route, so the ECO stage
and everything after it ran again, 8 threads, sign-off on 12 cores), unless
its row names another run. Up to the detailed route, r29's layout is r16's of
commit cbde7bf, which a clean checkout rebuilds byte for byte. Timing through the SRAM macros rests on their typical-only
Liberty and is an estimate, as is power.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS | 1.0 GHz, setup slack >= 0 | -79.4 ps (func), 178 of 32,311 endpoints, TNS -3.7 ns; shift +749.8 ps; -26.5 ps with an ideal clock on r15's layout | sign-off `slack`; `runs/r17_probes.rst` |
| hold at FF | >= 0 | +0.08 ps (both modes); r16's -1.4 ps scan path closed by the ECO's hold swap | sign-off `slack` |
| sustained probe rate | >= 9,000 per 1,000 cycles | 9,508 | sign-off `bench`, `test=workload,seed=1` |
| peak probe rate | 16 in one cycle | 16 | sign-off `bench`, `test=peak,seed=1` |
| sustained probe rate at 5 lanes | 2.25 per lane, >= 11,250 per 1,000 cycles | 11,053 to 11,132 at seeds 1 to 8, a miss (commit 223272b, RTL of the crossbar unit) | `make lanes5-workload`, `runs/lanes5_workload.rst` |
| size | about 106,000 cells at freeze, at most 212,000 | 111,540 synthesized, macros included | sign-off `size` |
| outline | the frozen L, 349.056 x 218.160 um | 76,150.1 um2 die; utilization 52.1% at the start, 57.86% routed | sign-off `goals`; `scripts/check_floorplan.py`, `scripts/cell_mix.py` |
| scan | 12 balanced chains | 12 chains of 1,206 to 1,207 flops, 1 lockup latch; shift simulation of the final netlist passes | `scripts/own_checks.sh` |
| SLVT share | at most 25% of cells | 10.76% | `scripts/cell_mix.py` |
| hold buffers | at most 10% of cell area | 2.23% of cell area | `scripts/cell_mix.py` |
| clock skew | at most 80 ps over flops and 24 macro clock pins | 75.2 ps at SS, 45.7 ps at FF, extracted | `scripts/clock_report.py` |
| insertion delay | at most 350 ps from the pin | 336.7 ps at SS, 205.3 ps at FF, extracted | `scripts/clock_report.py` |
| per-macro clock report | every macro pin within 80 ps of its flops | all 24 macro clock pins pass at SS and FF | `scripts/clock_report.py` |
| port budgets | 400, 500 and 2,200 ps | core clock's port registers within 15.9 ps of their mean arrival at SS (limit 50); input and output paths meet their budgets | sign-off `clocks`, `slack` |
| clock slew at TT | at most 60 ps | 37.7 ps worst, 0 of 14,484 pins over | sign-off `clocks` |
| slew at SS | at most 320 ps | 103 pins over on 18 nets, worst 374.4 ps (22 at TT, 18 at FF); r16: 350 (29, 26) | sign-off `electrical` |
| static IR drop | at most 3% per rail | 1.61% on VDD (11.2 mV), 1.58% on VSS (11.1 mV) | sign-off `ir` |
| power | | 155.6 mW at TT on the workload run, an estimate | sign-off `power` |
| DRC, LVS, routing | clean | DRC passes (no class beyond a stock block's) and LVS passes (0 of 129,027 nets open); 2 M3 spacing markers left by the router (r16's route) | sign-off `drc`, `lvs`, `routing` |
| bench, coverage, mutants | all runs pass; 90% of lines and branches; 85% and 70% of mutants | 16 of 16 runs pass from random SRAM contents; 100% of lines, 99.4% of branches; 93.3% and 85.0% of mutants caught, the survivors explained in `runs/mutants.rst` | sign-off `bench`, `coverage`, `mutants` |

## Status

Since release 1.0 the probe engine has a crossbar unit (DR48 to DR55): every
flop that a grant updates, the probe ports with a two-entry queue each, the
arbiters and the probes in flight, in one unit that exchanges registered
signals with the windows. The window's pick reads only flops (DR56), and
synthesis maps the crossbar unit and each lane as modules of their own. The
bench (16 of 16 items, 9,853 probes per 1,000 cycles and a peak of 16),
coverage (100% of lines, 99.4% of branches), mutants (28 of 30 and 18 of 20)
and the four-state reset simulation pass on it. The bank rows stand on the
south edge, with a band of rows between them and the north arm that opens
the notch corner to the wires between the arms (DR60), and the control pins
sit at the east end of the south edge. During global placement the flow
holds the unit's loop cells in a block of 78 x 37 um that reaches from that
band into the north arm (DR62), and each bank's read
logic beside its pins with the read channels' middles closed (DR61). It
gives the unit's flops a clock tap of their own, repairs slew at global
route on per-layer values from the kit's extraction, limits fanout to 16,
and builds single-cut M3 pads on the grid's rail stacks by macro pins. The
bitmap regfiles sit at the east end of the notch's south edge (DR58).

Run r40 (`runs/r40_whole_run.rst`) builds the committed flow on this RTL
from an empty build folder, on 8 threads. On a clean checkout of a38a2b5,
`make signoff` stopped in the clock tree stage with GRT-0232: the stage's
first global route accepts the overflow that its 10 congestion iterations
leave, and the first balancing round's incremental route did not (DR63).
The balancing rounds and the ECO stage's route now accept overflow, and the
routing stage runs the router's full 50 iterations and goes on with any
overflow that they leave, for the detailed router and sign-off's routing
check to judge. On r40 the tree stage ran its six balancing rounds, and the
routing stage's first route ended with no overflow. After the routing
stage's repair, r40 reads -133.9 ps at SS on global routes (TNS -52.0 ns),
hold -6.6 ps at FF after 5,397 hold buffers, and core_clk at its sinks from
345.3 to 473.9 ps (skew 128.6 ps, insertion over the 350 ps limit). Its
detailed route's first four passes left 102,601, 34,387, 32,036 and 3,719
markers; the end of that route, the ECO, sign-off and own checks are not on
record yet.

No route of this RTL has been through sign-off, so every figure below is
still release 1.0's RTL as run r29 measured it. Its placement on release 1.0's floorplan (run
r34, `runs/r32_mapping.rst`) read -46.9 ps at SS with an ideal clock and 30
ps of uncertainty, and a global route of it overflowed by 4,776 after two
extra iterations, 574 of it at the notch corner. With the bank rows on the
south edge, run r37's timing-driven global placement overflows by 3,159
against r34's 4,393, with 30 at the notch corner against 702
(`runs/r35_floorplan.rst`). Most of what was left lay in and below the
crossbar unit's block, whose held flops left its rows about 0.8 full. With
the larger block, run r39's placement overflows by 2,300 against 3,271 for
the same flow with the old block (run r38, `runs/r38_crossbar_block.rst`).
With an ideal clock and 30 ps of uncertainty r39 reads -41.3 ps at SS on two
endpoints: a reset-bypass path to `list_ready` that the functional mode does
not have, and one lane 0 decoder path at -8.8 ps. The unit's forward path
and grant loop meet with 89.5 and 147.6 ps. The clock tree stage's first
balancing round put the sinks at up to 412 ps on r38's placement and 446.6
ps on r39's, on global routes, against the 350 ps insertion limit; the late
branch runs from the bank rows' tap by the notch corner to their west end. No route has run on either.
Equivalence, crossings, scan, gate-level simulation and the layout checks
have not run on the new RTL.

The RTL was frozen at commit b1bfaee, with the outline that 52% starting
utilization gives: a die of 349.056 x 218.160 um (76,150.1 um2 bounding box,
62,242.8 um2 without the notch) and an L core of 59,811.1 um2 (`doc/plan.rst`,
RTL freeze). Two changes have been made since, each for a reason from a
run's timing: the probe window's held-state lookup (a0e2643, DR37, run
r08), proven equivalent to the frozen window, and the crossbar unit
(4d4f59a and 72a0831, DR48, run r29), which changes the probe order and so
the cycle of each result, with every port and fixed latency kept.

Closed on r29 (and on r16 and r10 before it): the clock targets (skew,
insertion, the per-macro report, clock slew and the port registers' skew),
hold buffers, SLVT share, scan, the four-state reset simulations, LVS, DRC
beyond a stock block's, the power grid and static IR drop, the bench, coverage
and mutants, equivalence, crossings and the constraints. Hold at FF is closed
since r29, by the ECO's hold swap. Skew (75.2 ps) and insertion (336.7 ps) at
SS are close to their limits of 80 and 350 ps since the placement margin of
DR41.

The design is **not signed off**: r29's sign-off is SIGNOFF OPEN with three
classes open, each in `signoff/pending` with its figure:

- `bfs_checker:slack`: setup -79.4 ps at SS, 178 endpoints, on the grant loop
  and the forward path from lane 2's probe-port requests into lanes 0 and 1
  and three banks' addresses. With an ideal clock, r15's layout reads -26.5
  ps, so the tree costs 20 to 55 ps on the loop (the lanes' leaves 19 ps
  apart and 5% OCV on about 250 ps of unshared clock), and the loop's two
  directions between lanes 2 and 0 hold too little slack together for skew
  alone to close them (DR45). The 12 endpoints at banks 9, 2 and 8 have the
  hold and read-path slack for a later clock on those banks
  (`runs/r23_route_repair.rst`). Runs r05, r08, r09 (new clock tree, window
  change, swap-only ECO), r11 and r15 (placement margin), r13 (the loop's
  flops held together), r18 (stronger placement weights) and r25 to r29 (the
  ECO's swaps) missed it.
- `bfs_checker:electrical`: 103 pins over the slew limit at SS (22 at TT, 18
  at FF), on 18 nets whose drivers are at their fastest flavour already and
  need a larger driver or a buffer. A 20% slew margin at global route ends in
  congestion after hold repair (runs r12, r14, r17), buffering on the routed
  database makes the detailed router take the whole design again (run r19,
  DR39), and repair in the router's own session stops on RSZ-0074 (run r23,
  DR47). The ECO's swap of the drivers took the count from 350 to 103.
- `bfs_checker:routing`: 2 M3 spacing markers between VSS and two
  scan-enable nets against the M3 pads of the only via stacks of two rail
  segments between bank 7 and the next-frontier regfile, at x = 210 um, left
  by the router after 32 passes (r15 ended at zero on the same global route,
  on 7 threads).
  Routing the two nets again stops the router on DRT-1231 at another
  scan-enable pin each try (runs r21, r22, r26), and taking the stacks'
  M3-padded vias off cut the segments off VSS (run r28). Narrower stacks
  need a change to the power grid stage and a whole run (DR46).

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
