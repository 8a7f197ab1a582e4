# bfs_checker

`bfs_checker` is one traversal tile's bottom-up BFS frontier checker for a graph
accelerator. For every unvisited vertex of a 4,096-vertex destination range it
fetches the vertex's in-neighbor list from the tile's router stop, probes the
neighbors against the current frontier (256K source vertices in 16 SRAM banks)
and reports the first neighbor found in the frontier as the vertex's parent. It
is built flat in ASAP7 for 1.0 GHz, with four lanes, 22 SRAM macros and about
112,000 standard cells, on an L-shaped outline around the
router stop.

![Routed layout of run r09](runs/r09_final.png)

Routed layout of run r09 (RTL a0e2643, flow 966f460): the four segment buffers along the
north edge, the 16 frontier banks in the south band, the two bitmap regfiles
on the west edge, the router's notch (purple, northeast), and the standard
cells in the channels. Pins are on the west edge (scan), the south edge
(control and results) and the notch's edges (list and request ports, clock).

## Targets and results

Figures name the run or bench commit that made them. Runs are listed in
`runs/index.rst` with the RTL and flow commits of each: r08 is b1bfaee with
flow 1e63726, and r09 is a0e2643 with flow 966f460. Every timing figure rests on the SRAMs' typical-only Liberty and is
an estimate.

| target | specification | measured | source |
|---|---|---|---|
| core clock at SS | 1.0 GHz, setup slack >= 0 | -128.0 ps (func, SS, flow on extracted parasitics, after the swap-only ECO) in r09; -173.5 ps in sign-off on r08 (no ECO) | run r09; whole `signoff run` of run r08 |
| hold at FF | >= 0 | -9.5 ps (func, flow on extracted parasitics) in r09; -11.1 ps (func) and -13.5 ps (shift) in sign-off on r08 | runs r09, r08 |
| sustained probe rate | >= 9,000 per 1,000 cycles | 9,508 | bench `test=workload,seed=1`, commit a0e2643 |
| peak probe rate | 16 in one cycle | 16 | bench `test=peak,seed=1`, commit a0e2643 |
| size | about 106,000 cells at freeze, at most 212,000 | 111,562 synthesized, macros included | run r09 |
| starting utilization | 52% over the L core | 52.1% (outline 349.056 x 218.160 um, fixed at RTL freeze); 57.6% routed | runs r04, r09 |
| scan | 12 chains within one flop | 12 chains of 1,206 to 1,207 flops, 1 lockup latch; shift simulation of the final netlist passes | run r09 |
| SLVT share | at most 25% of cells | 11.32% | `scripts/cell_mix.py` on run r09 |
| hold buffers | at most 10% of cell area | 2.65% of cell area | `scripts/cell_mix.py` on run r09 |
| clock skew | at most 80 ps over flops and 24 macro clock pins | 45.2 ps at SS, 43.2 ps at FF, extracted | `scripts/clock_report.py` on run r09 |
| insertion delay | at most 350 ps from the pin | 296.5 ps at SS, 190.0 ps at FF, extracted | `scripts/clock_report.py` on run r09 |
| per-macro clock report | every macro pin within 80 ps of its flops | all 24 pins pass at SS and FF | `scripts/clock_report.py` on run r09 |
| port budgets | 400, 500 and 2,200 ps | port-register skew passes in sign-off; clock slew misses at TT on 12 pins (112.4 ps, limit 60) | run r08 |
| static IR drop | at most 3% per rail | passes in sign-off; power 155.0 mW, an estimate | run r08 |
| DRC, LVS, routing | clean | router: 2 M3 spacing markers after pass 12; sign-off's LVS passes on r09; sampled DRC passed on r08 | runs r09, r08 |
| bench, coverage, mutants | all runs pass; 90% of lines and branches; 85% and 70% of mutants | every run passes from random SRAM contents; 100% of lines, 99.4% of branches; 28 of 30 and 17 of 20 mutants caught, the survivors explained in `runs/mutants.rst` | `signoff run --only lock,design,bench,coverage,mutants` on RTL a0e2643 |

## Status

The design is not signed off. The RTL was frozen at commit b1bfaee, with the
outline that 52% starting utilization gives: a die of 349.056 x 218.160 um
(76,150.1 um2 bounding box, 62,242.8 um2 without the notch) and an L core of
59,811.1 um2 (`doc/plan.rst`, RTL freeze). One change has been made since, for
a reason from run r08's timing: the probe window's held-state lookup (a0e2643,
DR37), proven equivalent to the frozen window. Open items:

- Run r09 (RTL a0e2643, flow 966f460) is the last routed layout
  (`runs/r09_routed.rst`). The flow reads setup -128.0 ps at SS and hold
  -9.5 ps at FF on extracted parasitics after the ECO, against -173.5 and
  -11.1 ps in r08's sign-off. The worst path is still the grant loop, from a
  probe-port request through arbitration into another lane's window.
- Skew (45.2 ps at SS), insertion, the per-macro clock report, hold buffers,
  SLVT share, scan shift and the four-state simulations pass on r09, as does
  sign-off's LVS. A whole `signoff run` of r09 was not made: the first one was
  stopped when LVS found nets that the first ECO had left without wires (DR39),
  and only part of it ran again.
- The ECO stage swaps threshold voltages only, since partial rerouting of a
  database read from disk does not work with this router (DR39). It cannot
  repair the routed slew misses (391 pins in the flow's report).
- Every miss stands in `signoff/pending` with its figure, and
  `runs/signoff.csv` still holds r05's figures.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `bfs_checker` |
| `tb/` | self-checking top-level testbench, own macro models in `tb/macros/`, open bench items in `tb/pending` |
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
run side by side, and a failure in any of them fails the run. A dry run of
`.ci/run` from a clean clone of commit 37e0115 with an empty `HOME`, held to 3
of the 15 cores of a machine shared with other runs, passed in 41.4 minutes,
against 58.5 minutes for commit d9d899e with the checks one after another. The
aim is 20 minutes, and both figures are pessimistic for a CI machine with cores
of its own. Most of the time is the flow's chain of stages, which runs mostly
on one thread: in an earlier dry run of the same arrangement, 7.6 minutes of
synthesis and 31 of global placement, 25 of them in the timing-driven
rebuffering.

Other targets:

| target | result |
|---|---|
| `make synth` ... `make place` | the flow stage by stage, checkpoints in `build/flow/` |
| `make cts`, `groute`, `droute`, `eco`, `finish`, `gds` | clock tree to GDS; `SKIP_GROUTE_REPAIR=1` and `SKIP_ECO=1` shorten a run |
| `make signoff` | the level from a clean checkout to GDS, the whole `signoff run`, then `scripts/own_checks.sh` |
| `make views` | the hand-off timing models at SS and FF, one session each, and the abstract LEF, in `build/flow/handoff/` |
| `make handoff` | every hand-off view from the final layout: GDS, abstract LEF, netlist, SPEF and Liberty at SS and FF, and the SDC of each mode standing alone |
| `make own-checks` | skew, insertion, per-macro clock report, hold buffers, SLVT share, scan shift and four-state reset simulations on the final layout; a miss passes only while its key is in `signoff/pending` |
| `make scan-sim`, `four-state-sim` | the scan shift and four-state reset simulations alone |
| `make model` | reference-model self-test and throughput figures |

The sign-off command is the only sign-off; the project's own scripts measure
only what it does not (skew, insertion, the per-macro clock report, hold
buffers, SLVT share, utilization, scan chains and the reset state).
