Runs r38 and r39: the crossbar unit's block
===========================================

Run r37 left 3,159 of global-route overflow, nearly all of it around the
crossbar unit's block in the band of rows above the bank rows. Run r38
rebuilt the committed flow (commit c9cebc7) from an empty build folder on 8
threads and reproduced r37's placement: -62.0 ps with the 90 ps placement
margin, -2.0 ps on ``list_ready`` with an ideal clock and 30 ps of
uncertainty, hold -12.0 ps at FF, design area 37,663 um2. The global route
below is the same probe as in ``r35_floorplan.rst``, on the placed
database (``5_place.odb``) this time: the flow's layer adjustments and two
extra iterations.

Cause
-----

In r38, 2,961 of the 3,271 lie in x = 75 to 150 um, y = 50 to 125 um,
which is the block and the bank channels below it, and 1,688 of the 1,730
congested cells are horizontal. On the wirelength placement that CI builds,
24,881 of the 27,208 net crossings counted in the cells of x = 75 to 150 um,
y = 75 to 125 um belong to nets inside the crossbar unit, with each
unnamed cell given the unit of its named neighbours. So the unit's own logic
is too dense, and the bank, lane and window nets only pass by.

The 2,229 held flops fill 0.45 of the 70 x 27 um block, and the placer
counts them as fixed. It then fills the rest of the block to its target
density of 0.62 with the unit's arbiters and selects, which gives about
0.8 overall. In 5 um bins r38's block reads 0.75 to 0.94 against 0.5 to
0.65 around it.

Probes by wirelength
--------------------

Each probe changed one thing in a copy of the flow and placed by wirelength
(the CI placement), then ran the same global route on the legalized result.

.. list-table::
   :header-rows: 1

   * - placement by wirelength
     - overflow
     - note
   * - committed flow (CI's placement)
     - 4,432
     - 
   * - ``-routability_driven``
     - 4,622
     - the placer inflated 0.2% of the cell area in four rounds and
       reverted with "could not reach target"
   * - target density 0.58 instead of 0.62
     - 5,217
     - 1,169 back at the notch corner
   * - block of 78 x 37 um (x = 70 to 148 um, y = 91 to 128 um)
     - 3,235
     - flops fill 0.30 of it; reach 156.0 um

The larger block reaches 10 um into the north arm. Its centre moves up by
4.6 um, which the forward budget allows: the floorplan check reads 156.0 um
from the centre to the farthest address pin (limit 160) and an extent of
73.6 x 36.4 um (limit 80).

Run r39
-------

Run r39 placed with the larger block and the committed flow otherwise
(commit c27449a, whose place.tcl differs from r39's only in comments), 8
threads, timing-driven:

.. list-table::
   :header-rows: 1

   * - 
     - r38 (block 70 x 27 um)
     - r39 (block 78 x 37 um)
   * - global-route overflow (M2 / M4 / M6)
     - 3,271 (1,619 / 468 / 1,122)
     - 2,300 (1,290 / 341 / 576)
   * - global-route wirelength
     - 1,780,806 um
     - 1,722,467 um
   * - density in the block, 5 um bins
     - 0.75 to 0.94
     - 0.58 to 0.73, and 0.83 to 0.97 in two columns of taps
   * - worst setup, ideal clock, 30 ps
     - -2.0 ps, 1 endpoint (``list_ready``)
     - -41.3 ps, 2 endpoints, TNS -50.1 ps
   * - forward path to the bank address pins
     - +44.5 ps
     - +89.5 ps
   * - grant loop inside the unit
     - +34.4 ps
     - +147.6 ps
   * - worst lane path
     - +9.3 ps (lane 1 decoder)
     - -8.8 ps (lane 0 decoder, ``extract_bytes[113]``)
   * - hold at FF before the tree
     - -12.0 ps
     - -11.7 ps
   * - design area, macros included
     - 37,663 um2
     - 37,557 um2

The worst endpoint of both runs is ``list_ready`` from ``core_rst_n``
through the reset synchronizers' scan bypass, a path that only the flow's
constraints have, since they leave ``scan_mode`` free. It moved from -2.0
to -41.3 ps. The lane 0 decoder path misses by 8.8 ps on one endpoint.
Both are left for the global route's repair. The block goes into the flow.

.. figure:: r39_place.png

   Run r39's placement. The crossbar unit's held flops show as the columns
   in the band of rows above the bank rows.

The clock tree
--------------

The clock tree stage ran on r38's placement and was stopped in its first
balancing round, when r39 replaced it. On global routes the sinks arrived
between 265.2 and 412.0 ps::

    cts: balance round 0, sinks from 265.2 to 412.0 ps, leaf midpoints from 265.6 to 412.0, target 402.0

The same stage on r39's placement reached its first balancing round with
the sinks between 260.9 and 446.6 ps. Its latest branch runs from the banks'
tap at (183.9, 97.4) um, by the notch corner, west along the bank rows to
bank 10's read gate, and its first buffer stage alone takes 155 ps on a
global route that lost its wide clock rule to congestion::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_banks
    cts: balance round 0, sinks from 260.9 to 446.6 ps, leaf midpoints from 261.0 to 439.2, target 429.2
    cts: branch to clkbuf_banks 155.1, clkbuf_banks_0 309.9, clkbuf_banks_0_1 394.0, g_bank\[10\].u_bank.u_read_gate.u_icg_clone2 438.3

Insertion is limited to 350 ps, so the tree misses by 60 to 100 ps on this
floorplan, as on r34's (405 ps). A tap for the bank rows nearer their middle,
or repeaters on that branch, is the next change to try.

Not run
-------

No global route with repair, detailed route or sign-off has run on r38 or
r39.
