Runs r32 to r34: a shallower pick, mapping by module, the bitmaps moved
=======================================================================

Run r30b left two loops too deep for the cycle (DR56) and a placement that
global routing could not clear around the crossbar unit (DR57). These runs
changed the window's pick, the way synthesis maps the design and the
position of the two bitmap regfiles, and took the result to placement.

Run r31's clock tree
--------------------

The clock tree stage on run r31's placement (8 threads) sat in its first
global route, which routes every net, for 34 minutes without a line of
output, as r30b's had for 60. It was stopped. A global route of the same
placement with two extra iterations took one minute::

    M2             1135719        485772           42.77%             5 /  0 / 1534
    M4             1188812        416375           35.02%             5 /  0 / 1515
    M6             1129340        353312           31.28%             6 /  0 / 1697
    Total          7319020       2284139           31.21%            19 / 14 / 5016

Of the 5,016, 4,751 are horizontal. About 2,200 lie around the crossbar
unit's block (x = 50 to 150 um, y = 75 to 150 um), and 1,648 under the
notch's south edge from x = 212 to 275 um, over and beside the two bitmap
regfiles (x = 220 to 228 and 246 to 254 um, y = 88.6 to 116.6 um). Every
wire between the north arm and the east arm passes the notch corner, and
bank 7 leaves a gap of 4.4 um there, so those wires come down into the east
arm right where the regfiles block M2 to M4 and only M6 runs east. Lanes 2
and 3's windows, in the east arm (x = 227 to 297 um), talk to the crossbar
unit at x = 81 to 136 um across that corner. An earlier global route of
r31's global placement had shown 1,444 overflow inside the notch: that came
from repair buffers that global placement had left in the notch before
legalization, and the legalized placement has none there.

The regfiles now sit at the east end of the notch's south edge
(x = 295.6 and 321.1 um), still by the request pins (DR58).

Mapping
-------

ABC maps for the best delay of the longest path in what it is given and then
recovers area on every other path up to that delay. With the whole design
flat, the window's pick loop set that delay and the crossbar unit's grant
loop followed it. Each variant below was synthesized and timed without
wires, with an ideal clock and 30 ps of uncertainty at SS:

.. list-table::
   :header-rows: 1

   * - RTL
     - mapping
     - window's longest path, ps
     - grant loop, ps
     - other
   * - before the change
     - flat
     - 781 (pick loop)
     - 745
     -
   * - pick change, first form
     - flat
     - 880
     - 806
     -
   * - pick change, first form
     - every module alone
     - 872
     - 444
     -
   * - pick change, held banks per entry (run r32)
     - every module alone
     - 775
     - 444
     -
   * - pick change, final
     - every module alone
     - 724
     - 444
     - 850 to 860 into the decoders
   * - pick change, final
     - crossbar unit alone, rest flat
     - 804
     - 444
     -
   * - pick change, final (run r34)
     - crossbar unit and each lane alone, rest flat
     - 770
     - 444
     -

The first form of the pick only held the pushed banks per entry and counted
ranks to four; its path still ran through the unit's banks, decoded by the
entry's bank, and the pick mux. Keeping the unit's banks per entry as well
(a cycle later) took the bank select out of the pick, and reading each
port's own pick and each free rank out of the window before the port's
choice took the order compare out of the last stage. Mapped alone, a module
sees its inputs arrive at time zero. With every module alone, the window's
``kill`` and ``group_taken`` reached the decoder at the end of a chain of
eight buffers, which ABC had built for loads that it took for early, so the
decoder and the window are mapped together as the lane.

The pick change moves the model's rate at seed 1 from 10.19 to 10.14 probes
per cycle and the bench's from 9,863 to 9,853, with the peak at 16; the
mutants are in ``mutants.rst``.

Run r32
-------

RTL with the pushed and the unit's banks held per entry (the row above with
775 ps), every module mapped alone, the regfiles moved, 8 threads. Global
placement converged at iteration 417. The placement stage ended at -142.3 ps
with the 90 ps margin (TNS -120.4 ns), the worst endpoint a push-match
register of lane 0's window, whose flops sit under the bank rows at the
south edge (x = 126 to 213 um). A global route of the legalized global
placement, two extra iterations:

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - around the unit, x = 50 to 150, y = 75 to 150 um
     - under the notch's south edge, x = 212 to 275 um
   * - r31
     - 5,016
     - about 2,200
     - 1,648
   * - r32
     - 6,008
     - about 4,150
     - 9

Moving the regfiles cleared the east side of the notch corner. The corner
itself (x = 200 to 225 um, y = 100 to 125 um) still reads 816. Around the
unit the overflow doubled: mapped alone, the unit's registers towards the
windows (port banks, return select and slot status, 624 flops) carry the
unit's name, so placement held 2,853 flops in the block where it had held
2,192 (DR59). Repair then drove the long nets from those registers to the
windows through chains of 20 buffers stacked at the register, and the
floorplan check failed::

    FAIL chain 7 does not reach scan_out[7]
    FAIL chains differ by 1016 flops
    FAIL 1015 scan flops on no chain

The chain is intact: between ``u_crossbar.return_slot[14]`` and the next
flop's scan input it passes 20 buffers, and the check follows 16. The check
was left as it is; the chains of buffers are the fault. Placement and the
clock tree now hold only the unit's cells that are not its registers towards
the windows, and the floorplan check measures the same set.

Run r33
-------

r32's RTL with the final pick, every module mapped alone, and the synthesis
buffers removed at the floorplan, 6 threads. Timing-driven global placement
diverged: its repair at overflow 0.29 added 2,589 um2 (+14.2%, r32: +6.5%),
and after 3,200 iterations the overflow still swung between 0.27 and 0.37 at
20 times the wirelength. It was stopped, and the buffers stay. A second
start of r33, mapped with the crossbar unit alone and the rest flat, was
stopped in placement when the lane-wise mapping timed better.

Run r34
-------

Commit 8e4b4ab: the final pick, the crossbar unit and each lane mapped
alone, the regfiles at the east end, the unit's loop cells held, 8 threads.
Global placement converged, and the floorplan check reads::

    crossbar unit: 2229 flops in x 75.1 to 142.0, y 119.1 to 145.3 um, centre (108.3, 132.0), farthest address pin 153.1 um from the centre
    scan chains: 12, lengths 1332 to 1333
    floorplan check: pass

Placement ends at -106.9 ps with the 90 ps margin (TNS -49.4 ns). With the
specification's 30 ps and an ideal clock it reads -46.9 ps and -0.28 ns, on
46 endpoints:

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst, ps
   * - ``core_rst_n`` to ``list_ready``, ``res_valid``, ``req_valid``
     - 3
     - -46.9
   * - inside a window and its push registers (pick)
     - 27
     - -14.9
   * - crossbar unit to a window
     - 10
     - -7.7
   * - ``core_rst_n`` to the crossbar unit and a lane
     - 3
     - -13.0
   * - crossbar unit to a bank address pin (forward path)
     - 1
     - -4.5
   * - crossbar unit to a window entry, inside a decoder
     - 2
     - -0.8
   * - inside the crossbar unit (grant loop)
     - 0
     - +87.9

The paths from ``core_rst_n`` run through the reset synchronizers' scan
bypass, which the flow leaves open because it does not hold ``scan_mode``
at 0; in the functional mode scan_mode is 0 by case analysis, and in shift
mode the period is 10 ns. The pick's worst path, lane 0's push-match
register to its push register, is 960 ps placed (lane 0's window lies
along the south edge at x = 135 to 233 um), and the grant loop is 837 ps
(r30b: 1,044). Against run r30b (-122.0 ps, 3,191 endpoints, TNS -108.9 ns)
the setup misses are now a few paths within 15 ps of the cycle.

A global route of the placement with two extra iterations reads 4,776
overflow (r31: 5,016), 4,374 of it horizontal: about 2,750 around the
crossbar unit's block and the bank channels below it, 691 at the notch
corner (x = 200 to 225, y = 100 to 125 um), and about 980 at the south edge
under the first two bank pairs, where lane 1's window now lies.

.. image:: r34_place.png

Run r34's placement: the bitmap regfiles at the east end of the notch's
south edge, the crossbar unit's block above the bank rows.

With ten extra iterations (about a minute each on 4 threads) the same route
reads 1,696 (M2 530, M6 518, M4 341): 574 at the notch corner, about 540
around the unit's block and about 360 at the south edge under the first
bank pair. The notch corner is the part that the iterations hardly move. The
core's notch edge lies 4.4 um east of bank 7, so the M2 and M4 wires between
the arms pass through that gap or over the banks on M6. Of the 701 nets in
the overflowed cells there (x = 198 to 215, y = 98 to 122 um), 400 join the
north arm and the east arm directly. Lanes 2 and 3's windows lie in the east
arm (x = 217 to 305 um) and lane 3's decoder reaches x = 315 um, while the
crossbar unit, the decoders' buffers and the ingress are in the north arm,
so the corner carries the lanes' traffic. Keeping those two windows and
decoder out of the east arm is the next change to try.

The clock tree stage's first global route now stops after ten congestion
iterations and lets congestion through, since balancing needs only the clock
routes' lengths and the routing stage routes every net again.

Run r34's clock tree
--------------------

The tree stage's first global route, capped at ten iterations, took 50
minutes, dropping the clock NDR on the crossbar tap's nets and the root to
relieve congestion. Its first balancing round read::

    cts: crossbar tap at (134.4, 132.0) drives 128 leaf drivers
    cts: balance round 0, sinks from 259.4 to 405.1 ps, leaf midpoints from 259.4 to 404.8, target 394.8
    cts: branch to clkbuf_north 181.6, clkbuf_north_1 250.6, clkbuf_north_1_7 326.2, g_lane\[2\].u_lane.u_decoder.g_row\[1\].u_row_gate.u_icg_clone13 403.8
    cts: 548 delay buffers added, 0 removed

The latest sinks, a clock gate of lane 2's decoder under the north tap, come
at 405 ps on global routes, above the insertion limit of 350 ps (r29: 336.7
extracted), so balancing would raise the whole tree to about 395 ps. The
incremental route of that round had not finished when the run was stopped
to close the session, so the stage wrote no database. Insertion is now the
first thing to fix at the tree: the north branch's route to the decoders'
row gates through the congested strip.
