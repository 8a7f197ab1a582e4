r05: the frozen RTL routed, with the stage's own clock tree
==========================================================

The placement of run r04 (RTL b1bfaee) went on through the clock tree stage
of commit 8adf47e, global routing without repair, and detailed routing, on 8
threads for the tree and the first routing attempt and 14 for the second.
The flow's settings of commit fae1c33 fix the outline that r04 computed, so
r04's databases stood for that commit's placement unchanged.

Clock tree
----------

The stage builds core_clk's tree by script (DR19) and hands only cfg_clk to
the tree builder::

    cts: 24 macro clock pins taken off the tree
    cts: 91 clock gates resized to ICGx4_ASAP7_75t_L, 377 clones added
    cts: 8008 free flops on 518 leaf buffers
    cts: 24 macro leaf buffers, 1010 leaf drivers
    cts: 2 branch levels below the root, 5 repeaters
    cts: balance round 0, leaf drivers from 250.5 to 387.1 ps
    cts: balance round 5, leaf drivers from 349.2 to 386.5 ps
    cts: 1316 delay buffers

The tree took 5 minutes. Straight after it, with placement parasitics and M5
clock wires::

    worst slack max -373.7
    worst slack min -123.1

A first attempt of this run read hold -273.8 ps at FF after the tree: the
flow's budget for ``scan_en`` counted from the clock pin, so every flop missed
hold by about the tree's latency. It was stopped in setup repair, the budgets
of the test controls and resets now count from the clock's mean arrival
(DR22), and the stage repairs slew and capacitance before timing, since the
gate clones load each enable net with up to 20 pins. Repair then ran 45
minutes::

    [INFO RSZ-0045] Inserted 451 buffers, 2 to split loads.
    [INFO RSZ-0051] Resized 739 instances: 149 up, 0 up match, 0 down, 590 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 4178 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6584 hold buffers.
    worst slack max -95.3
    worst slack min 5.8
    tns max -1520.5
    Design area 34038 um^2 46% utilization.

Setup misses on 25 endpoints, the worst on the grant loop into the windows'
held flags, as in r04 (-47.4 ps there with ideal clocks). The hold buffers
(+1.4% of area) sit mostly on scan paths between flops of different leaf
drivers; r03's tree builder and test-control budgets had needed 10,349.

Global route
------------

Ten minutes, no overflow::

    M2             1141588        465181           40.75%             0 /  0 /  0
    M3             1482016        568947           38.39%             0 /  0 /  0
    Total          7294331       1938569           26.58%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1353739 um

With global-route parasitics and no repair, timing fell apart::

    worst slack max -541.1
    worst slack min -150.2
    tns max -479843.0
    tns min -54445.5

The worst path launches from ``g_lane[2].u_lane.group_mask[0]`` with a clock
latency of 605.9 ps and captures at 363.6 ps. The same path with placement
parasitics, in a separate session on the same database, shows where the
launch clock lost 223 ps: on the branch net that ``clkbuf_6`` drives to its
eight loads, and on the first delay buffer behind it::

    placement:     8   30.5   36.3   63.8  161.3 ^ clkbuf_6/Y (BUFx16f_ASAP7_75t_L)
                   1    0.7   12.6   51.9  213.3 ^ clkdelay_40/Y (BUFx2_ASAP7_75t_L)
    global route:  8   59.2   55.1  219.7  314.8 ^ clkbuf_6/Y (BUFx16f_ASAP7_75t_L)
                   1    0.9   18.6  112.1  426.9 ^ clkdelay_40/Y (BUFx2_ASAP7_75t_L)

The routed branch carries twice the estimated capacitance, and on a
resistive branch of this length the delay grows with the square of the
length. The tree was balanced on the placement estimate, so such a branch
throws its whole subtree late. The launching flop also drives 35.5 fF at a
slew of 462 ps, against 12.1 fF estimated. Repair was left to the ECO stage
(``SKIP_GROUTE_REPAIR``), since repair at global route had taken over an hour
in r03.

Detailed routing
----------------

The first attempt (8 threads, 2 hours 8 minutes) ended with no violation::

    [INFO DRT-0195] Start 0th optimization iteration. -> 51330
    [INFO DRT-0195] Start 1st optimization iteration. -> 12323
    [INFO DRT-0195] Start 2nd optimization iteration. -> 11350
    [INFO DRT-0195] Start 3rd optimization iteration. -> 823
    [INFO DRT-0195] Start 4th optimization iteration. -> 162
    [INFO DRT-0195] Start 5th optimization iteration. -> 74
    [INFO DRT-0195] Start 6th guides tiles iteration. -> 49
    [INFO DRT-0195] Start 7th guides tiles iteration. -> 41
    [INFO DRT-0195] Start 8th guides tiles iteration. -> 41
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [ERROR DPL-0050] No fillers found for SLVTN.

Filler placement then stopped the stage before it wrote its database: the
fill list named only the LVT fillers. The list now has every threshold
voltage's fillers, the stage saves the routed database before fill, and the
routing was run again on 14 threads.

The second attempt (14 threads, 1 hour 14 minutes, 21.9 GB at peak) gave the same marker
counts pass by pass, ended with no violation, and wrote the filled database.

Final database
--------------

The ECO stage passed the routed database on unchanged (``SKIP_ECO``): the
session had no time left for an ECO round at this size. The flow's final
report, with the rule-based extraction of the routed wires and the
functional constraints::

    worst slack max 81.0
    worst slack min -103.1
    tns max 0.0
    tns min -10575.5
    Design area 34038 um^2 46% utilization.

Setup is met once the wires are extracted, while hold misses at FF, where
the routed tree's skew (below) is no longer covered by the hold buffers that
the clock-tree stage inserted against its estimate. The GDS was streamed with
the platform's layer map, the kit's cell GDS kept as instances and the
fakeram and fakeregfile abstracts left empty (234.9 MB); its only warnings
are the DEF's units against the map's grid and the blockages, which have no
GDS layer.

Own checks on the final layout
------------------------------

``BUILD_DIR=build/flow_r03 scripts/own_checks.sh``, with the four-state
netlist run repeated after its gate-model fix::

    skew         228.8 ps over 14422 pins, target 80: FAIL
    insertion    544.4 ps from port core_clk, target 350: FAIL
    skew         179.1 ps over 14422 pins, target 80: FAIL      (FF)
    insertion    385.3 ps from port core_clk, target 350: FAIL  (FF)
    FIGURE hold_buffer_area_pct 3.02
    FIGURE slvt_cell_pct 9.94
    FIGURE utilization_pct 56.53
    scan_shift_sim: PASS (12 chains, 14483 flops)
    four_state_sim: PASS

At SS the earliest flop clock is at 360.7 ps and the latest at 589.5 ps; 18
of the 24 macro clock pins lie more than 80 ps from the flops that launch
their address or capture their read data (17 at FF).

Whole sign-off run
------------------

``signoff run signoff/bfs_checker.toml -D flow=build/flow_r03 -j 7 --record``
on the final database and GDS, both modes, at SS, TT and FF. Its own lines
for what failed, shortened::

    FAIL  slack        27 of 36 items passed
        fail setup/func/SS: -0.58883 ns (at least 0), g_lane[2].u_lane.group_mask[0]$_DFFE_PP_/QN
             to g_lane[2].u_lane.u_window.shadow[2][1]$_DFFE_PP_/D; 3447 of 31959 endpoints miss, by 494.8 ns in all
        fail output_setup/func/SS: -0.06307 ns (at least 0), req_data[63]$_DFFE_PP_/QN to req_data[2]
        fail setup/func/TT: -0.17724 ns; 295 of 31959 endpoints miss
        fail hold/func/FF: -0.15314 ns (at least 0), access_wdata[4]$_DFFE_PP_/QN to u_regs.low_hold[4]$_DFFE_PP_/D;
             1195 of 31956 endpoints miss, by 51.96 ns in all
        fail hold/shift/SS: -0.1597 ns; 575 of 31959 endpoints miss
    FAIL  electrical   1 of 13 items passed
        fail slew/func/SS: 1708 pins over; worst _134980_/D 0.7106 ns (at most 0.32)
        fail capacitance/func/SS: 2 pins over; worst _106628_/Y 43.37 fF (at most 23.04)

The worst setup path is the one that global route showed, launched late by
the routed clock branch. The flow's own final report had read +81.0 ps and
-103.1 ps on the same database; it is 670 ps off sign-off's setup figure and
is not to be relied on until the difference is found. No repair has run on
routed wires in this run, which is the likely source of the slew misses: the
ECO stage, which repairs setup and hold on the extracted wires, was not run,
and it does not yet repair slew or capacitance.

The run ended after 79 minutes::

    PASS  lvs, gatesim, equiv, crossings, structure, placement, parasitics, grid, corners,
          exceptions, constrained, sdc, macros, power (153.5 mW), ir, routing, mutants, goals
    FAIL  drc: 113 M6.W.2, 9 V8.S.1-2 and 36 V8.W.1 markers
    FAIL  rtl: 1677 of 14142 registers unproved (netlist from before DR20's synthesis fix)
    FAIL  clocks: port registers up to 132.9 ps from the mean arrival; clock slew 104.1 ps at TT
    SIGNOFF FAIL bfs_checker (not signed off): 23 passed; failed: rtl, drc, slack, clocks, electrical

Its figures are in runs/signoff.csv (--record). Every miss has a row in
signoff/pending. The next run: synthesis with DR20's fix, the tree balanced
on routed or global-route parasitics with shorter branches, repair of slew
and timing on routed wires in the ECO stage, and the DRC markers traced.
