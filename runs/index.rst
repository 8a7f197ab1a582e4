Runs
====

Each row is one run of the flow from a committed RTL and flow. WNS and TNS are
setup at SS, hold is the worst hold slack at FF, all in ps (TNS in ns), with
5% OCV and 30 ps setup uncertainty, ideal clocks before the tree and propagated
after it, at the last stage reached; for r05, sign-off's figures on the final layout.
The flow's final report of r05 read +81.0 and -103.1 because it never read its
extraction back (``r05_correlation.rst``); from r06 on it reads the same figures
as sign-off. Timing
through the SRAM macros rests on their typical-only Liberty and is an
estimate. Cells count everything in the synthesized netlist, macros included.

.. list-table::
   :header-rows: 1

   * - run
     - RTL, flow
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - cell area um2
     - record
   * - r01
     - 4560ec3, f509caf
     - detailed placement
     - -411.5
     - -289.9
     - -12.2
     - not routed
     - not routed
     - 89,607
     - 13,001
     - `r01_trial_place.rst`
   * - r02
     - ad9f5ae, abef1e7
     - detailed placement
     - -71.1
     - -24.0
     - -12.2
     - not routed
     - not routed
     - 109,667
     - 15,374
     - `r02_place_repair.rst`
   * - r03
     - ad9f5ae, a30cacc
     - detailed routing, not ended (global route without repair)
     - -390.8
     - -267.0
     - -142.8
     - 0
     - 32 after pass 8, not ended
     - 109,667
     - 16,460
     - `r03_first_full.rst`
   * - r04
     - b1bfaee, dd590dc
     - detailed placement
     - -47.4
     - -0.8
     - -12.3
     - not routed
     - not routed
     - 106,054
     - 14,963
     - `r04_freeze_place.rst`
   * - r05
     - b1bfaee, 1e72a52
     - final database and GDS, whole sign-off run (no ECO: ``SKIP_ECO``)
     - -588.8
     - -494.8
     - -153.1
     - 0
     - 0 after pass 11 (router)
     - 106,054
     - 16,110
     - `r05_routed.rst`

   * - r06
     - b1bfaee, 03dfdcf
     - global route; setup repair stopped after 75 min (first new tree)
     - -240.7 (global route, before repair)
     - -114.2
     - -60.2 (after the tree, placement estimate)
     - 0
     - not routed
     - 105,923
     - 16,128
     - `r06_tree.rst`
   * - r07
     - b1bfaee, 236dcd1 (r06's placement)
     - global route, no repair (second new tree)
     - -246.8 (global route, before repair)
     - -123.3
     - -37.4 (global route, before repair)
     - 0
     - not routed
     - 105,923
     - 16,088
     - `r06_tree.rst`
   * - r08
     - b1bfaee, 1e63726 (8 threads to global route, 10 for detailed route)
     - routed, ECO stopped (GRT-0703), whole sign-off without ECO
     - -173.5 (sign-off)
     - -11.7
     - -11.1 func, -13.5 shift (sign-off)
     - 0
     - 3 after pass 12
     - 105,923
     - 16,283
     - `r08_routed.rst`
   * - r09
     - a0e2643, 966f460 (8 threads to global route, 10 from detailed route on)
     - routed, swap-only ECO, partial sign-off
     - -128.0 (flow, extracted)
     - -25.1
     - -9.5 (flow, extracted)
     - 0
     - 2 after pass 12
     - 111,562
     - 16,757
     - `r09_routed.rst`
   * - r10
     - a0e2643, 9999a84 (``make signoff`` from a clean checkout, 8 threads, release 1.0)
     - final database and GDS, whole sign-off run
     - -128.0 (sign-off)
     - -25.1
     - -9.5 func, -3.9 shift (sign-off)
     - 0
     - 2 after pass 12
     - 111,540
     - 16,529
     - `r10_release.rst`
   * - r11
     - a0e2643, 9999a84 with 90 ps setup uncertainty at placement (4 threads, from r09's scan database)
     - global route
     - -50.3 (global route, after repair)
     - -3.4
     - -2.1 (global route)
     - 0
     - not routed
     - 111,562
     - not read
     - `r11_place_margin.rst`
   * - r12
     - a0e2643, 95dceb4 and 489ec3b (8 threads, clean clone)
     - global route, stopped with congestion after hold repair (GRT-0116)
     - -36.3 (global route, after setup repair)
     - -2.2
     - +15.0 (global route, 8,592 hold buffers)
     - congestion
     - not routed
     - 111,562
     - not read
     - `r12_groute_margins.rst`
   * - r13
     - a0e2643, 1077b05 with the grant loop's flops held at global placement (4 threads, from r09's scan database; three variants)
     - repair after global placement, stopped
     - -164.5 at best, with 90 ps uncertainty (r11: -57.3)
     - -107.1
     - not read
     - not routed
     - not routed
     - 111,562
     - not read
     - `r13_probe_cluster.rst`
   * - r14
     - a0e2643, edc60ae global route only, on r12's tree database (8 threads)
     - global route, stopped with congestion after hold repair (GRT-0116)
     - -36.3 (global route, after setup repair)
     - -2.2
     - +10.0 (global route, 5,101 hold buffers)
     - congestion
     - not routed
     - 111,562
     - not read
     - `r12_groute_margins.rst`
   * - r15
     - a0e2643, r11's global route (1077b05), then edc60ae from detailed route (7 threads)
     - final database, no GDS; sign-off of slack, electrical and clocks
     - -72.9 (flow, extracted)
     - -3.6
     - -0.1 (flow, extracted)
     - 0
     - 0 after pass 22 (router)
     - 111,562
     - 16,906
     - `r15_place_margin_routed.rst`
   * - r16
     - a0e2643, cbde7bf (clean clone, 8 threads; sign-off on 12 cores)
     - whole run: GDS, ``make signoff`` (SIGNOFF OPEN: routing, slack, electrical) and the own checks
     - -79.5 (sign-off)
     - -3.7
     - -1.4 (sign-off)
     - 0
     - 2 after 32 passes (router and sign-off)
     - 111,540
     - 16,677
     - `r16_whole_run.rst`
   * - r17
     - a0e2643, cbde7bf global route with a 20% slew and capacitance margin and the congestion let through, on r11's tree database (6 threads)
     - global route, ended with congestion after hold repair (GRT-0115)
     - -35.7 (global route)
     - -2.3
     - -0.4 (global route, 5,101 hold buffers)
     - congestion, not counted
     - not routed
     - 111,562
     - not read
     - `r17_probes.rst`
   * - r18
     - a0e2643, cbde7bf placement with timing reweights at overflow 0.60 and 0.30 and weights up to 4, from r11's scan database (4 threads)
     - detailed placement
     - -79.0, with 90 ps uncertainty (r11: -53.1)
     - -18.9
     - -11.7
     - not routed
     - not routed
     - 111,562
     - not read
     - `r17_probes.rst`
   * - r19
     - a0e2643, r15's routed database with slew repair and the detailed router on the changed nets (4 threads)
     - detailed route, stopped in its first pass (whole design rerouted)
     - -72.9 before repair (flow, extracted)
     - -3.6
     - not read
     - 0
     - 2,149,624 at 30% of the first pass
     - 111,562
     - not read
     - `r17_probes.rst`
   * - r20
     - a0e2643, cbde7bf tree stage with a clock repeater every 100 um, from r11's placement (6 threads)
     - clock tree balanced, stopped before repair
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 111,562
     - not read
     - `r17_probes.rst`
   * - r21
     - a0e2643, r16's routed database with the two marker nets' wires taken off and the detailed router run again (2 threads)
     - detailed route, stopped at 10% of its first pass
     - not read
     - not read
     - not read
     - 0
     - 0 at 10% of the first pass
     - 111,562
     - not read
     - `r17_probes.rst`
   * - r22
     - a0e2643, r16's routed database with the marker nets' wires taken off by a scripted step and the detailed router run again (8 threads, twice)
     - detailed route, stopped in its first pass by DRT-1231 (a pin of another net without an access point)
     - not read
     - not read
     - not read
     - 0
     - not ended
     - 111,562
     - not read
     - `r17_probes.rst`
   * - r23
     - a0e2643, ba54cf2 from r16's global route (8 threads)
     - detailed route, then repair in the router's session, stopped on RSZ-0074 in ``repair_design``
     - -79.3 (flow, extracted, first route)
     - -4.5
     - -1.4
     - 0
     - 2 after 32 passes (first route, identical to r16's)
     - 111,540
     - not read
     - `r23_route_repair.rst`
   * - r24
     - a0e2643, r16's final database with the 46 slew drivers swapped to SLVT (6 threads)
     - timing only
     - -79.4 (flow, extracted)
     - not read
     - -1.4
     - 0
     - 2 (r16's)
     - 111,540
     - not read
     - `r23_route_repair.rst`
   * - r25
     - a0e2643, 9f57a08 (clean clone from r16's detailed route, 8 threads)
     - ECO, finish and GDS; its sign-off stopped after nine minutes for r27
     - -79.4 (flow, extracted)
     - -3.7
     - -1.4
     - 0
     - 2 after 32 passes (r16's route)
     - 111,540
     - 16,677
     - `r23_route_repair.rst`
   * - r26
     - a0e2643, r16's routed database with the marker nets and each net named by DRT-1231 routed again (6 threads)
     - detailed route, stopped by hand after two DRT-1231 stops
     - not read
     - not read
     - not read
     - 0
     - not ended
     - 111,540
     - not read
     - `r23_route_repair.rst`
   * - r27
     - a0e2643, db5d9f4 (clean clone from r16's detailed route, 8 threads)
     - ECO, stopped in the finish stage for r28
     - -79.4 (flow, extracted)
     - -3.7
     - +0.1
     - 0
     - 2 after 32 passes (r16's route)
     - 111,540
     - 16,677
     - `r23_route_repair.rst`
   * - r28
     - a0e2643, d8e7bf6 (clean clone from r16's detailed route, 8 threads; sign-off on 12 cores)
     - ECO and GDS; sign-off stopped after grid and LVS failed (301 VSS pins cut off, VSS open)
     - -79.4 (flow, extracted)
     - -3.7
     - +0.1
     - 0
     - not read
     - 111,540
     - 16,677
     - `r23_route_repair.rst`
   * - r29
     - a0e2643, a582669 (clean clone from r16's detailed route, 8 threads; sign-off on 12 cores)
     - ECO, GDS, ``make signoff`` and the own checks
     - -79.4 (sign-off)
     - -3.7
     - +0.08 (sign-off)
     - 0
     - 2 after 32 passes (r16's route)
     - 111,540
     - 16,677
     - `r23_route_repair.rst`
   * - r30a
     - 4d4f59a, cb91c61 (8 threads)
     - placement, stopped in the first repair pass
     - -378.7 (90 ps margin, before repair)
     - -96.8
     - not read
     - not read
     - not routed
     - 117,757
     - not read
     - ``r30_crossbar.rst``
   * - r30b
     - 72a0831, 0245011 (8 threads)
     - placement; clock tree stopped in its first global route after 60 minutes
     - -122.0 (ideal clock, 30 ps); -182.0 with the 90 ps margin
     - -108.9
     - -11.6 (FF, before the tree)
     - 7,084 (placement, two extra iterations)
     - not routed
     - 117,486
     - 17,161
     - ``r30_crossbar.rst``
   * - r31
     - 72a0831, 9330ceb with the block of 7559e87 (6 threads)
     - placement
     - -208.6 (90 ps margin)
     - -435.5
     - -11.9 (FF, before the tree)
     - 5,540 (global placement, two extra iterations)
     - not routed
     - 117,486
     - not read
     - ``r30_crossbar.rst``
   * - r32
     - pick with held banks per entry (first form), every module mapped alone, regfiles moved (8 threads)
     - placement; floorplan check failed (a scan chain behind 20 buffers)
     - -142.3 (90 ps margin)
     - -120.4
     - -11.9 (FF, before the tree)
     - 6,008 (global placement, two extra iterations)
     - not routed
     - 133,922
     - not read
     - ``r32_mapping.rst``
   * - r33
     - 1d41f29, every module mapped alone, synthesis buffers removed (6 threads)
     - global placement diverged, stopped
     - not read
     - not read
     - not read
     - not read
     - not routed
     - 143,314
     - not read
     - ``r32_mapping.rst``
   * - r34
     - 1d41f29, 8e4b4ab (8 threads)
     - placement; clock tree stopped in its first balancing round (sinks at 259 to 405 ps on global routes)
     - -46.9 (ideal clock, 30 ps); -106.9 with the 90 ps margin
     - -0.3
     - -11.9 (FF, before the tree)
     - 4,776 (placement, two extra iterations)
     - not routed
     - 139,748
     - 19,665
     - ``r32_mapping.rst``
   * - r35
     - 1d41f29, bank rows on the south edge (8 threads)
     - global placement; stopped in the repair after it
     - not read
     - not read
     - not read
     - 14,803 (global placement, two extra iterations); 21,191 by wirelength
     - not routed
     - 139,748
     - not read
     - ``r35_floorplan.rst``
   * - r36
     - 1d41f29, r35 with the banks' read logic held and the read channels at 30% of their sites (8 threads)
     - global placement did not end (2,700 iterations at an overflow of 0.28 to 0.31), stopped
     - not read
     - not read
     - not read
     - 3,439 by wirelength
     - not routed
     - 139,748
     - not read
     - ``r35_floorplan.rst``
   * - r37
     - 1d41f29, bcfe26d (8 threads)
     - placement
     - -2.0 (ideal clock, 30 ps); -62.0 with the 90 ps margin
     - -0.002
     - -12.0 (FF, before the tree)
     - 3,159 (global placement, two extra iterations); 4,432 by wirelength
     - not routed
     - 139,748
     - not read
     - ``r35_floorplan.rst``
   * - r38
     - 1d41f29, c9cebc7 (8 threads, from an empty build folder)
     - placement; clock tree stopped in its first balancing round (sinks at 265 to 412 ps on global routes)
     - -2.0 (ideal clock, 30 ps); -62.0 with the 90 ps margin
     - -0.002
     - -12.0 (FF, before the tree)
     - 3,271 (placement, two extra iterations); 4,432 by wirelength
     - not routed
     - 139,748
     - 19,735
     - ``r38_crossbar_block.rst``
   * - r39
     - 1d41f29, c27449a (8 threads; r39's place.tcl differs only in comments)
     - placement; clock tree reached its first balancing round (sinks at 261 to 447 ps on global routes) and did not finish
     - -41.3 (ideal clock, 30 ps); -101.3 with the 90 ps margin
     - -0.05
     - -11.7 (FF, before the tree)
     - 2,300 (placement, two extra iterations); 3,235 by wirelength
     - not routed
     - 139,748
     - 19,629
     - ``r38_crossbar_block.rst``
   * - r40
     - 1d41f29, a149c00 to the detailed route, c220d02 from the ECO stage (8 threads, from an empty build folder)
     - sign-off (SIGNOFF OPEN on the second run, with slack, electrical, routing and clock slew open; the first run failed on the clock slew, not yet listed)
     - -149.4
     - -36.6
     - -4.5
     - 0 (global route, 17 extra iterations)
     - 1 router marker (M2 spacing); DRC passes
     - 139,748
     - 20,737
     - ``r40_whole_run.rst``

Runs of the bench alone are recorded beside these: ``mutants.rst`` for the
mutants, and ``lanes5_workload.rst`` for the workload on a 5-lane build.
