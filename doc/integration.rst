Integration notes
=================

``bfs_checker`` sits in each traversal tile as an L around the tile's router
stop. It is one flat block with one supply pair (VDD, VSS) and two clocks.
This note gives what the tile needs to place, connect and time it, and the
views that we hand off.

Hand-off views
--------------

``make handoff`` builds every view from the final layout (``6_final.odb`` of
``make finish``) into ``build/flow/handoff/``. A view is made again when the
content of its inputs changes, whatever their dates. A session that fails, or
ends without writing its views, fails the target and leaves none of its views
behind. ``make views`` builds only the timing models and the abstract.

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 38

   * - view
     - file
     - made by
     - rests on
   * - layout
     - ``bfs_checker.gds``
     - ``make gds`` (KLayout), copied
     - the final DEF and the kit's cell GDS. The SRAM cells are empty, since
       the kit's fakeram and fakeregfile abstracts have no layout
   * - abstract
     - ``bfs_checker.lef``
     - ``flow/handoff_layout.tcl``
     - ``write_abstract_lef``, every occupied layer blocked, redrawn as the L
   * - netlist
     - ``bfs_checker.v``
     - ``flow/handoff_layout.tcl``
     - the final database, without fillers, taps and supply pins
   * - parasitics
     - ``bfs_checker_ss.spef``, ``bfs_checker_ff.spef``
     - ``flow/handoff_layout.tcl``
     - OpenRCX with the kit's one rule set, so the same at both corners
   * - timing models
     - ``bfs_checker_ss.lib``, ``bfs_checker_ff.lib``
     - ``flow/views.tcl``, one session a corner
     - the functional mode on that corner's parasitics, an estimate wherever
       a path passes an SRAM
   * - constraints
     - ``bfs_checker_func.sdc``, ``bfs_checker_shift.sdc``
     - ``flow/handoff_sdc.tcl``, one session a mode
     - the mode files in ``constraints/``, read on the final layout and
       written back by ``write_sdc``

Netlist
~~~~~~~

We leave fillers and taps out of the hand-off netlist, as the flow's final
netlist does. They have no signal pins, so they add nothing to timing,
simulation or an equivalence check, and the GDS holds them for the layout
checks. An LVS at the tile that flattens the block needs a netlist with supply
pins and physical cells, which ``write_verilog -include_pwr_gnd`` writes from
the final database. We don't hand one off.

Parasitics
~~~~~~~~~~

The kit gives one extraction rule file (``rcx_patterns.rules``, with one
density model and no corner tables). We therefore extract once and write the
same nominal parasitics for SS and for FF, and sign-off times both corners on
that same set. Coupling capacitances below 0.1 fF are grounded, the
extractor's default.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that holds only its own corner, because
with both corners loaded the fast model takes the slow corner's clock to
output, which would hide hold misses at the tile. The constraints are read
without ``set_driving_cell``, since the model writer would add the port
driver's delay to every arc, and the tile models its own drivers. The writer
also sets the port delays, loads and derates of the constraints aside, so the
tile applies its own OCV.

The models hold the setup and hold of every input against its clock, the
clock to output of every output, and the insertion delay of both clocks. They
are of the functional mode. ``scan_en`` and ``scan_mode`` are held at 0, so
the scan ports have no arcs, and the tile times shift mode from the netlist,
the parasitics and the shift constraints. The SRAMs have only typical-corner
Liberty, so every timing figure through a macro, including the latency at its
clock pins, is an estimate at both corners.

Constraints
~~~~~~~~~~~

The mode files source the sign-off command's port-budget script, which the
tile will not have. We read each mode on the final layout, with the
parasitics of both corners loaded and the tree taken as built, and write it
back with ``write_sdc``. The result is plain SDC that stands alone. Each
budget refers to one register clock pin (``-reference_pin``), the one nearest
the clock's mean arrival at both corners, where sign-off chooses one at each
corner. Times are in ps and capacitances in fF, the units of the kit's
Liberty, and the file has no ``set_units`` line. ``write_sdc`` drops the
comments, so the reason for each exception stays in the mode files.

In OpenSTA a clock gate whose test enable is held at 1 passes no clock edge.
In shift mode the registers behind the clock gates are therefore left
untimed there, with the mode files as with the hand-off constraints, while
sign-off times them.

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
   * - south edge, east end
     - ``csr_*``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n``
     - M5
   * - west edge
     - ``scan_*``
     - M4

Signals use M1 to M7. M8 and M9 carry the block's power straps.

The abstract's ``SIZE`` is the bounding box, since LEF gives a macro no other
outline. Its obstructions cover the L on the base layers and on M1 to M9, and
leave the notch free on every layer and the Pad layer free over the whole
block. A placer that reads only the size takes the notch as occupied, so the
tile places its router stop there itself.

Power grid
----------

The block has one supply pair, and its pins are the M9 straps.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - where
   * - M1, M2
     - rails 18 nm wide along every row
     - standard-cell rows
   * - M2 to M9
     - via stacks from each rail to each M9 strap of its net, at most 4 cuts
       wide at 0.114 um pitch
     - standard-cell rows
   * - M5
     - straps 0.12 um wide at 2.16 um pitch, on the macros' M4 supply bars
     - over the macros
   * - M8
     - horizontal straps 1.6 um wide at 10.8 um pitch
     - over the macros only, since elsewhere they would block the rails'
       stacks
   * - M9
     - vertical straps 1.6 um wide, each net at 10.8 um pitch, VDD and VSS
       5.4 um apart, with the pins ``VDD`` and ``VSS``
     - the whole L

M3 to M8 carry no straps over the standard cells, so they stay free for
signals and the clock. The tile joins the M9 straps from the Pad layer, which
the abstract leaves free.

The static IR-drop limit is 3% per rail, the block's share of the tile's
budget. Sign-off analyses it with 2.5 mW per frontier bank, 3.5 mW per segment
buffer and 1.0 mW per regfile, and the power comes from the bench's workload
run. Neither the drop nor the power has been measured yet.

Clock
-----

``core_clk`` enters on M5 at the notch's inner corner, and ``cfg_clk`` on M5
at the east end of the south edge. The block builds both trees itself.
``core_clk`` runs from a root buffer beside the pin through three taps and 96
branch buffers to the clock gates and leaf buffers, with a leaf buffer of its
own for each of the 24 macro clock pins (the implementation plan, Clocks and
resets). The timing models carry each clock's insertion delay, so the tile can
balance its own sinks against the block's.

Insertion is counted from the ``core_clk`` pin, and skew over every flop and
the 24 macro clock pins, by ``scripts/clock_report.py`` (``make own-checks``).
The targets are 350 ps of insertion and 80 ps of skew. On the extracted
parasitics of run r10 (release 1.0), insertion was 296.5 ps at SS and
190.0 ps at FF, and skew 45.2 ps at SS and 43.2 ps at FF, over every flop
and the 24 macro clock pins. Every macro clock pin was within 80 ps of the
flops that launch its address and capture its read data, at both corners.
The mean arrival at the core port registers was 292.3 ps at SS, and every
port register was within 20.0 ps of it. The macros' clock-pin latency comes
from their typical-only models, so every such figure is an estimate.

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

The budgets count from the mean clock arrival at the block's port registers,
as the hand-off constraints give them. ``core_clk`` and ``cfg_clk`` are
asynchronous, and the block crosses between them only in its control bridge
and its reset synchronizers.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the port.
Each is synchronized by two flops in every domain that uses it, so the block
acts on it two edges after the port changes, at assertion and at release.
Both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles, and 40 ns
     - every core-side register but the staged low half of a bitmap write,
       and aborts the pass in progress
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - the control port's ``cfg_clk`` side

From the edge at which a domain sees its reset until the edge at which it sees
the release, ``list_ready``, ``req_valid`` and ``res_valid`` are 0 for the core
reset and ``csr_ack`` is 0 for the control reset, and no transfer completes. A
beat, request or result in flight at the first of those edges is lost. Either
reset may be used alone, and the two may be asserted and released in any
order. The interface specification, Resets, gives the full behaviour,
including the control accesses that a core reset ends.

The constraints bound each reset port to its synchronizers' first stages
within one core period and leave it out of hold analysis. In shift mode the
reset ports reach the registers around the synchronizers.

Scan chains
-----------

The block has 12 scan chains, ``scan_in[k]`` to ``scan_out[k]``, stitched by
location after placement. Runs r04 to r10 gave 14,483 scan flops in chains of
1,206 to 1,207 flops, with one lockup latch. The ``cfg_clk`` flops come first
in the chain order, so only one chain passes from ``cfg_clk`` to ``core_clk``
flops, and a negative-level latch (``DLLx1``) on ``cfg_clk`` holds the data
for half a cycle there. ASAP7's scan flop has only an inverted output, which
feeds the next flop, so the data inverts at every flop. Each ``scan_out`` is
gated with ``scan_en``, so it is 0 outside shift.

.. list-table::
   :header-rows: 1

   * - control
     - functional use
     - shift
   * - ``scan_en``
     - 0
     - 1, the chains shift and the clock gates are open
   * - ``scan_mode``
     - 0
     - 1, the reset ports bypass their synchronizers

In shift both clocks run at 100 MHz from one tester edge and are timed as one
synchronous pair.

What was not checked
--------------------

- The hand-off views were built by ``make handoff`` from run r10's final
  layout, in the clone that made it: all nine were written. Each mode's SDC
  was written by OpenSTA after it had read the netlist, both SPEF files and
  the mode's constraints, but the written files were not read back in this
  run, and the abstract was not read back into OpenROAD.
- The timing models have not been compared with the block's flat timing, and
  the hand-off constraints have not been read by sign-off.
- Static IR drop and power were measured by sign-off on run r10: 1.42% on VDD (9.9 mV) and 1.78% on VSS (12.4 mV)
  against 3%, with ideal supplies at the M9 pin shapes of each rail,
  and 154.8 mW at TT on the workload run, of which 123.5 mW is the
  macros' stated power. Both are estimates, since the SRAMs carry only
  typical Liberty and the stated powers. The tile's own drop adds to the
  block's.
- The GDS holds no SRAM layout, so no layout check sees inside the macros.
- The chain order is written to the build's reports at placement and is not a
  hand-off view, and no test patterns are generated.
