Run r40: the committed flow on the crossbar unit's RTL, from an empty build folder
================================================================================

Run r40 builds the committed flow from an empty ``build/`` on 8 threads, stage
by stage with ``make``, on the RTL with the crossbar unit (RTL 1d41f29). It is
the first run of this RTL past the clock tree's first balancing round.

The failure
-----------

On a clean checkout of a38a2b5, ``make signoff`` stopped in the clock tree
stage, and no sign-off ran::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: cts.tcl, 579 GRT-0232
    make: *** [Makefile:96: build/flow/6_1_cts.odb] Error 1

The stage's first global route runs 10 congestion iterations and accepts the
overflow that they leave (``-allow_congestion``), since balancing needs only
the clock routes' lengths. On this placement they leave some, which the
router reports as ``GRT-0115`` (finished with congestion). Each balancing
round then reroutes the nets that it changed by an incremental route, and
that route did not accept overflow, so the first round stopped the stage.

The placement itself routes: a global route of r40's ``5_place.odb`` with
the router's default 50 iterations, the flow's layer adjustments and one
thread ended with no overflow after 16 extra iterations (1,815,919 um of
wire). The overflow figures of runs r35 to r39 were taken after two extra
iterations only, so they rank placements but do not say whether a placement
routes.

The fix (commits 30562b1 and a149c00, DR63): the balancing rounds'
incremental routes accept overflow, as the first route does, and so does
the ECO stage's route, whose guides go unused. The routing stage runs the
full 50 iterations for each of its routes and goes on with whatever they
leave, which its log's final congestion report gives; the detailed router
and sign-off's routing check judge the routes.

Placement probes
----------------

Before the timing-driven placement, copies of the flow placed
``4_scan.odb`` by wirelength (the CI placement) and ran a global route of
10 extra iterations on the legalized result, to see whether the placement
needed a change for routing:

.. list-table::
   :header-rows: 1

   * - placement by wirelength
     - overflow after 10 iterations
     - note
   * - committed flow (3 threads)
     - 340 (M2 194, M3 3, M4 69, M6 74)
     - 0 with the full 50 iterations (43 minutes on one thread)
   * - every cell padded by one site each side
     - 1,987
     - movable area 17,622 to 21,660 um2; more wire on every layer
   * - the crossbar unit's named cells padded
     - not read
     - the global placer ignores per-cell padding (movable area unchanged),
       so only legalization would have seen it; stopped
   * - routability-driven with the router's own estimate
     - none
     - diverged and stopped with GPL-0307 (with ``-disable_revert_if_diverge``)

Two timing-driven copies were started as well and stopped: routability
together with timing crashed in the placer's timing iteration (signal 8 in
``dpl::Opendp::pointOffMacro``, called from the resizer), and a copy placed
by wirelength alone began its setup repair at -341.1 ps with the 90 ps
placement margin, on 4,708 endpoints. The committed placement was kept.

Stage by stage
--------------

.. list-table:: r40 by stage (setup at SS, hold at FF, ps; TNS in ns)
   :header-rows: 1

   * - stage
     - setup
     - TNS
     - hold
     - notes
   * - synthesis
     -
     -
     -
     - 139,748 cells, 34,445.5 um2 with the macros
   * - placement (90 ps uncertainty)
     - -101.3
     - -14.4
     - -11.7
     - r39's figures; design area 37,557 um2, utilization 0.624 of the L
       core; crossbar unit's reach 156.0 um; 12 chains of 1,332 to 1,333
       flops
   * - clock tree
     - -79.7
     - -6.2
     - -67.1
     - 1,883 delay buffers in six balancing rounds; sinks 406.7 to 450.4 ps
       on global routes after the last round; design area 38,178 um2
   * - global route, after setup repair
     - -57.9
     - -2.6
     - -59.8
     - no overflow after 17 extra iterations, 1,864,522 um of wire; 1,454
       buffers in 646 nets for slew; 433 endpoints miss
   * - global route, the stage's reports
     - -133.9
     - -52.0
     - -6.6
     - 5,397 hold buffers; core_clk at 15,924 sinks from 345.3 to 473.9 ps
       (skew 128.6 ps); design area 38,892 um2

The stage's own timing repair ends with the hold repair, which met its 10 ps
margin at every endpoint, and an incremental global route of the nets that
it changed. The stage's reports then read the figures of the last row. Its
worst path runs from the crossbar unit's ``return_valid[2]`` flop, clocked
at 436.8 ps from the unit's tap, to lane 0's ``push_match[7][3]``, clocked
at 333.1 ps, so the clock costs the path 104 ps before its 982 ps of data
delay. The tree stage's last balancing round had read the sinks at 406.7 to
450.4 ps; on the routing stage's full route they spread to 345.3 to 473.9
ps. Insertion and skew are over their limits of 350 and 80 ps
(``signoff/pending``: ``clock_insertion``, ``clock_skew``).

.. figure:: r40_groute.png

   Run r40 after the global route stage (cells and macros; no wires drawn).

Detailed route
--------------

The detailed router (8 threads, up to 32 passes) ran for 1 h 51 min at a
peak of 33.9 GB. Its first four passes left 102,601, 34,387, 32,036 and
3,719 markers, the tenth 212 and the twentieth 55, and the last pass 2,
both the same M2 spacing marker between ``net26765`` and the notch's
obstruction by the notch's west edge::

    [INFO DRT-0199]   Number of violations = 2. Total wire length = 1562327 um. Total number of vias = 2206387.
    violation type: Metal Spacing
        bbox = (209.0750, 148.6800) - (209.0880, 148.6980) on Layer M2

ECO stage
---------

The ECO stage reads the routed layout's own extraction and changes only
threshold-voltage flavours, so no net is routed again. Its first run on r40
aborted in the hold swaps::

    Assertion '__n < this->size()' failed.
    Signal 6 received
     7# sta::Properties::getProperty(sta::PathEnd*, std::basic_string_view<char, std::char_traits<char> >)

The hold loop read its list of path objects from ``find_timing_paths`` one
by one, and swapped cells and queried slack in between. A probe on the same
database (4 threads) read all 12 failing hold paths before any swap, found
every endpoint again by its name, and aborted on the first path object read
after one swap and one slack query. The stage now reads every path into
endpoint and cell names before the first swap (commit c220d02), and its
second run ended:

.. list-table:: ECO stage on r40 (ps; TNS in ns)
   :header-rows: 1

   * - step
     - setup at SS
     - TNS
     - hold at FF
     - notes
   * - routed, extracted
     - -149.3
     - -73.9
     - -8.5
     - 1,585 endpoints miss setup, 12 miss hold
   * - setup swaps
     - -149.4
     - -36.5
     -
     - 2,266 cells to a faster flavour, 622 endpoints miss
   * - slew swaps
     -
     -
     -
     - 6 pins over the limit; none of their drivers has a faster flavour
   * - hold swaps
     - -149.4
     - -36.5
     - -4.5
     - 3 setup swaps taken back, 7 cells to a slower flavour; 5 endpoints
       still miss

The finish stage's report on the final layout reads the same: setup
-149.4 ps (TNS -36.5 ns), hold -4.5 ps (TNS -7.8 ps), design area 38,892
um2. The routed setup is 15.4 ps worse than the routing stage's estimate on
global routes (-133.9 ps), on the same worst path.

.. figure:: r40_final.png

   Run r40's final layout (cells, macros and signal wires; no supply straps).

Sign-off
--------

``make signoff NUM_THREADS=8 SIGNOFF_CORES=8`` then ran on the final layout
(``signoff run --record``, 2 h 0 min, and the own checks). It ended::

    FAIL  clocks       14 of 16 items passed, 6361 s
            fail slew/func/TT: 76.261 ps (at most 60), g_lane[2].u_lane.u_buffer.used[3]$_SDFF_PP0_/CLK; 4 of 15988 pins over
    SIGNOFF FAIL bfs_checker (not signed off): 24 passed; failed: clocks; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: r40's sign-off (figures at SS unless named)
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - slack
     - open
     - setup -149.4 ps (func), 634 of 35,312 endpoints, TNS -36.6 ns;
       +103.4 ps at TT, +199.7 ps at FF; shift +827.6 ps; hold -4.5 ps at
       FF (5 endpoints), -4.9 ps at TT and -0.4 ps at SS (1 endpoint), in
       both modes; the worst on the scan path into lane 0's
       ``push_match_last[2][3]``, and of the five at FF four end on scan
       inputs in lanes 0 and 1 and one on a data input in lane 0's window
   * - electrical
     - open
     - slew: 2 pins over at SS (351.8 ps), 0 at TT, 4 at FF (321.6 ps);
       capacitance passes
   * - routing
     - open
     - 1 M2 spacing marker (net26765 and the notch's obstruction at
       209.082, 148.689 um); 1,562,327 um of wire, 2,206,387 vias; 0 opens,
       0 shorts
   * - clocks
     - fail
     - clock slew at TT 76.3 ps on 4 of 15,988 pins (limit 60); port
       registers within 20.8 ps of their mean at SS (limit 50)
   * - ir
     - pass
     - 1.59% on VDD (11.2 mV), 1.79% on VSS (12.5 mV)
   * - power
     - pass
     - 161.6 mW at TT on the workload run (macros 123.5 mW), an estimate
   * - drc, lvs
     - pass
     - no class beyond a stock block's (154 of 770 windows); 0 of 165,217
       nets open
   * - bench, coverage, mutants
     - pass
     - 16 of 16 items, 9,853 probes per 1,000 cycles, peak 16; 100% of
       lines, 99.4% of branches; 28 of 30 and 18 of 20 mutants
   * - size, placement, grid, macros, equiv, rtl, gatesim, crossings,
       structure, sdc, constrained, exceptions, parasitics, corners, goals
     - pass
     - 139,726 cells synthesized; 20,736.6 um2 of standard cells

Each leaf of the clock slew miss drives a few sinks beside it and one or
two 24 to 37 um away, and the slew builds up on that wire. A probe at TT on
the final layout read::

    clkleaf_47 (BUFx12f) at (84, 69) um, output slew 9.6 ps, 16.5 fF of wire:
      used[6] at (83, 69), full at (83, 70), used[3] at (120, 68) at 76.3 ps
    clkleaf_34 (BUFx12f) at (84, 36) um, 15.7 fF of wire:
      slot_flag[31][0] at (120, 28) at 75.8 ps, slot_flag[56][1] at (120, 33) at 76.1 ps
    clkleaf_51 (BUFx12f) at (120, 91) um, output slew 18.4 ps:
      return_id[35] at (99, 102) at 60.0 ps

The own checks then read, on the extracted layout:

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - skew (limit 80 ps)
     - 141.4 ps, sinks 326.7 to 468.1 ps
     - 83.4 ps
   * - insertion from the port (limit 350 ps)
     - 423.0 ps
     - 265.8 ps
   * - per-macro clock report
     - lane 2's segment buffer 93.5 ps after the earliest flop that
       launches its inputs (limit 80); 23 pins pass
     - 24 pins pass
   * - hold buffers, SLVT share, utilization
     - 1.90% of cell area, 17.29% of cells, 64.6% of the L core
     -
   * - scan shift, four-state reset (RTL and netlist)
     - pass
     -

``make signoff`` exited 2 on the failed clock check and the macro clock
report, which no pending row named yet. Both were then listed in
``signoff/pending`` (``bfs_checker:clocks``, ``macro_clock_report``), and
the other misses' rows brought to r40's figures. None of the misses was
worked on.

A second ``make signoff`` on the same layout and commit fe14ae5 (sign-off on
8 cores, 1 h 43 min) rebuilt no stage and repeated every figure, and with
the misses listed it ended, and exited 0::

    OPEN  clocks       14 of 16 items passed, 5348 s
    OPEN  routing      5 of 6 items passed, 6204 s
    SIGNOFF OPEN bfs_checker (not signed off): 24 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: every miss is pending

Not run
-------

Runs of this layout's netlist in the hand-off views (``make handoff``) were
not made.
