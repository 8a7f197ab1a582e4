Integration notes
=================

``bfs_checker`` sits in each traversal tile as an L around the tile's router
stop. It is one flat block with one supply pair (VDD, VSS) and two clocks.
This note lists what the tile needs to know to place and connect it. The
views for hand-off (GDS, LEF, Liberty, netlist, SPEF) are not built yet, since
the block has not been routed.

Outline and pins
----------------

The die is the bounding box of the L, with the router's notch cut from its
northeast corner (x > 0.6 W, y > 0.55 H). Nothing of the block is in the
notch on any layer. The outline is fixed at RTL freeze (commit b1bfaee): a
box of 349.056 x 218.160 um with the notch corner at (209.088, 118.800), so
the block takes 62,242.8 um2 of the tile.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - notch west edge (x = 0.6 W), facing the router
     - ``list_*``
     - M4
   * - notch south edge (y = 0.55 H), facing the router
     - ``req_*``, and ``core_clk`` at the notch's inner corner
     - M5
   * - south edge, east arm
     - ``res_*``
     - M5
   * - south edge, west end
     - ``csr_*``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     - M5
   * - west edge
     - ``scan_*``
     - M4

Signals use M1 to M7. M8 and M9 carry the block's power straps, which the
tile's grid joins from above.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget outside the block
   * - list in, request out
     - ``core_clk``
     - 400 ps, abutting the router
   * - result out
     - ``core_clk``
     - 500 ps, across the tile to the apply unit
   * - control port
     - ``cfg_clk``
     - 2.2 ns
   * - scan
     - both clocks at 10 ns in shift
     - 40% of the period

The budgets count from the mean clock arrival at the block's port registers.
``core_clk`` and ``cfg_clk`` are asynchronous, and the block crosses between
them only in its control bridge and its reset synchronizers. The resets are
asynchronous at the ports and must meet the minimum lengths of the interface
specification, with both clocks running.

Test
----

``scan_mode`` = 1 bypasses the reset synchronizers, and ``scan_en`` = 1 shifts
the 12 chains (``scan_in[k]`` to ``scan_out[k]``). Both are 0 in functional
use. The chains are stitched by placement, with one lockup latch where the
chain order passes from ``cfg_clk`` flops to ``core_clk`` flops.

Power
-----

The block's static IR-drop limit is 3% per rail, its share of the tile's
budget. The analysis uses 2.5 mW per frontier bank, 3.5 mW per segment buffer
and 1.0 mW per regfile. It has not run yet.
