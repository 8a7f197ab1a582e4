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

The detailed router (8 threads, up to 32 passes) started at 18:43. Its
first four passes left 102,601, 34,387, 32,036 and 3,719 markers, the
first pass taking about 35 minutes (r16's: 58,588 after the first pass, 2
after 32, in 59 minutes). It was still running at 20:00, when this record
was written, so the routed database is not on record.

Not run
-------

The record ends in the detailed route. Its end, the ECO, finish, GDS,
sign-off and the own checks of r40 are not on record, and neither are
equivalence, crossings, scan and gate-level simulations of this RTL's
netlist.
