Runs r30 and r31: the crossbar unit placed
==========================================

The crossbar unit (DR48) moved every flop that a grant updates into one unit,
so that the grant loop no longer crosses the die. These runs placed it. Run
r30a placed the new RTL with nothing held, the r30 trials tried four ways of
holding the unit and the windows in global placement alone, and run r30b took
the chosen way through the clock tree and global route. Each started from a
clean build of its commit. Run r30b's placement and r31 changed the flow.

Run r30a: the unit left free
----------------------------

RTL 4d4f59a with the power grid's single-cut stacks and the fanout limit of
commit cb91c61, 8 threads, stopped in placement's timing repair. Global
placement put the unit's 2,192 flops at x = 125 to 250 um and y = 22 to 68 um
(10th to 90th percentile), east of every bank, with lanes 2 and 3's windows
further east at x = 275 to 320 um and lane 0's under the bank rows. The first
repair pass read::

       0* | ... | -378.653 |   -96762.4 |  -478418.0 |   4847 | g_bank\[9\].u_bank.u_sram.u_macro/addr_in[3]

with the placement margin of 90 ps on the clock. The forward path from the
arbiters to bank 9, the westmost lower bank, runs about 200 um.

Trials in global placement
--------------------------

Every trial started from r30a's scan database and ran global placement by
wirelength alone on 4 threads, which places the same way as the timing-driven
run (the unit's median x was 208.8 um in the first trial and 209.5 um in
r30a).

.. list-table::
   :header-rows: 1

   * - trial
     - held
     - global placement
     - unit (median x, y um)
     - windows
   * - free
     - nothing
     - converged, 430 iterations, HPWL 0.88 m
     - 208.8, 42.2
     - south strip (lane 0), x = 109 (lane 1), east arm (lanes 2, 3)
   * - seeded
     - unit's flops (and in a second trial the windows' flops) scattered in
       the north arm's south strip before the Nesterov step
     - converged to the free trial's result
     - 207.1, 42.3
     - as free
   * - region
     - unit's flops in an inclusive region x = 70 to 135, y = 120 to
       150 um
     - the region's group read 13,395 um2 of fixed cells in its 1,950 um2
       (utilization -6.3%), its overflow stayed at 1.16, HPWL 26 times the
       free one after 3,230 iterations; stopped at 20 minutes
     - not reached
     - not reached
   * - unit held
     - unit's flops held in x = 85 to 135, y = 119 to 141 um, in the free
       trial's order
     - converged, 418 iterations, HPWL 1.08 m (+22%)
     - 110.0, 129.3
     - unchanged (south strip and east arm)
   * - unit and windows held
     - as above, and each window's flops in a block beside it in the strip
     - diverged, reverted to iteration 343 at overflow 0.246, HPWL 1.41 m
     - held
     - held

A target density of 0.80 in place of 0.62 with the unit held moved lanes 2
and 3's windows from x = 280 to 320 um to x = 234 to 257 um, and left lane 0's
under the bank rows. The windows' pick logic fills the free space of the east
arm and the south strip. The regions fail on this core as in r13b, so the flow
holds the unit's flops only, and the windows stay where the placer puts them.

Run r30b: the unit held
-----------------------

RTL 72a0831, flow 0245011 (the unit held in global placement, its own clock
tap, calibrated slew repair at global route), 8 threads. The floorplan check
reads::

    crossbar unit: 2192 flops in x 85.0 to 133.2, y 118.8 to 140.4 um, centre (109.1, 129.5), farthest address pin 151.3 um from the centre

The unit sits as planned, and the forward path improved by about 200 ps, but
placement ends at -182.0 ps with the 90 ps margin (-122.0 ps and 3,191
endpoints with the specification's 30 ps, ideal clock, TNS -108.9 ns). Setup
by path class at 30 ps:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst, ps
   * - inside the crossbar unit (grant loop)
     - 782
     - -110.9
   * - the lane's push registers to the window
     - 782
     - -97.6
   * - push registers to push registers (pick loop)
     - 534
     - -121.9
   * - push registers to window entries
     - 480
     - -73.9
   * - inside the decoders
     - 131
     - -85.6
   * - crossbar unit to bank address pins
     - 95
     - -84.2

Both loops are too deep, not too long. The grant loop's worst path has 22
cells, 1,044 ps, within the unit's block; the pick loop's has 30 cells,
1,056 ps, from a push register's bank to the next pick. The synthesized
netlist, timed without wires, already holds the grant loop at 24 cells and
709 ps, while the crossbar unit synthesized alone maps it in 12 cells and
422 ps. The mapper was given the whole period (``abc -D 1000``) and traded
for area whatever the ideal netlist left: the arbiter's find-first, written as
a parallel prefix, came out as a ripple of six OA21 gates. Writing the port
update as a late grant select changed nothing (12 cells alone, the same
enables inferred).

Mapping target
--------------

The synthesis script gives ABC a script of its own, which takes no delay
target, so ``abc -D`` had no effect. With ``&nf -D 600`` and ``upsize`` and
``dnsize`` at 600 ps in the script (commit 4e5aa88, taken back in 9330ceb),
the netlist came out byte for byte the same. ABC's own estimate of the
critical path is 1,245 ps (with its BUFx2 drive and 3.9 fF loads); timed
without wires, the longest core path is the pick loop, 756 ps from
``g_lane[3].u_lane.push_id`` to itself. A target below the best delay is
ignored, and the mapper recovers area on every other path up to that delay,
so the grant loop follows the pick loop. ``&nf -F 0`` (no area recovery)
stopped ABC on an assertion (``giaNf.c:155``). The pick loop is therefore
what sets both loops, and it needs a shallower pick in the RTL.

Routability of the held block
-----------------------------

r30b's clock tree stage stopped in its first global route: after 60 minutes
it had written nothing, against about 5 minutes in the trial on r30a's
layout, and it was stopped. The block holds the unit's flops at 0.74 of its
area before any of the unit's logic. A global route of r30b's placement
alone, capped at 30 extra iterations, is in the next section.

Global route of r30b's placement, two extra iterations (8 threads, 55 s of
routing)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1135435        498651           43.92%             7 /  0 / 1782
    M3             1503544        629043           41.84%             0 /  8 / 125
    M4             1188812        427871           35.99%             7 /  0 / 2046
    M6             1129340        365041           32.32%             9 /  0 / 2956
    Total          7318736       2369408           32.37%            25 / 17 / 7084

Of the 7,084 overflow, 1,648 fall in x = 75 to 100 um, y = 100 to 125 um
(under the block's west end, at the mouth of the second bank channel), 924 in
the block's west end and about 1,800 more in the bank rows and channels below it; the rest is
at the notch's south edge by the regfiles (x = 200 to 250 um). The unit is the
hub of 16 banks' address and hit wires and 16 ports' push and count wires, so
its block needs a lower density. Run r31 widens it to x = 75 to 145 um,
y = 119 to 146 um (flops at 0.38 of its area, farthest address pin about
156 um from its centre).

Run r31: a wider block
----------------------

RTL 72a0831 and the flow of commit 9330ceb with the block at x = 75 to 145 um,
y = 119 to 146 um, 6 threads, beside other work. Global placement converged,
and the floorplan check on its result reads::

    crossbar unit: 2192 flops in x 75.1 to 142.0, y 119.1 to 145.8 um, centre (108.5, 132.4), farthest address pin 153.6 um from the centre

Global routes of both runs' global placements, two extra iterations each,
4 threads:

.. list-table::
   :header-rows: 1

   * - run
     - block
     - overflow
     - of it at x = 50 to 150, y = 75 to 150 um
   * - r30b
     - 50 x 22 um
     - 8,110
     - 4,165
   * - r31
     - 70 x 27 um
     - 5,540
     - 2,218

Placement, with the 90 ps margin, before the tree:

.. list-table::
   :header-rows: 1

   * - run
     - worst setup
     - TNS, ns
     - grant loop
     - forward path
   * - r30b
     - -182.0 (lane 0's push registers)
     - -382.1
     - -170.9
     - -144.2
   * - r31
     - -208.6 (lane 0's push registers)
     - -435.5
     - -116.8
     - -143.3

The wider block halves the overflow around the unit and shortens the grant
loop by 54 ps. The pick loop, inside lane 0's window, which the block does not
hold, came out 27 ps worse. The flow takes the wider block
(commit 7559e87). About 1,700 of what is left lies at the notch's inner
corner by the regfiles, in both runs, and is not yet diagnosed. The overflow
of the global placement is not that of the stage, whose repair and clock tree
come first.

.. image:: r30b_place.png

Run r30b's placement (``flow/picture.tcl`` on ``5_place``): the held block of
the crossbar unit's flops is the even patch above the bank rows between the
second and third bank pairs.
