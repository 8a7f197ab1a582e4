Implementation plan
===================

``bfs_checker`` is one traversal tile's bottom-up BFS frontier checker. For
every unvisited vertex of a 4,096-vertex destination range it fetches the
vertex's in-neighbor list from the router stop, probes each in-neighbor against
the current frontier (256K source vertices in 16 SRAM banks), and reports the
vertex with the first in-neighbor found in the frontier as its parent. We build
it flat in ASAP7 at 1.0 GHz, with about 106,000 standard cells and 22 SRAM
macros, on an L-shaped outline that wraps the tile's router stop.

What is seen at the ports and registers is in the interface specification.
This note covers how the block is built, its floorplan and clocking, and the
budgets that the implementation is held to.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock
     - 1.0 GHz at SS, 0.63 V, 100 C; setup uncertainty 30 ps, hold 8 ps;
       hold also closed at FF
   * - control clock
     - 250 MHz, asynchronous to the core clock
   * - modes
     - functional, and scan shift at 100 MHz on both clocks
   * - size
     - about 106,000 cells (first estimate 50,000; at most 212,000), 22
       macros at 4 lanes
   * - sustained probe rate
     - 9 probes per cycle (2.25 per lane) on the specification's workload
   * - peak probe rate
     - 16 probes in one cycle
   * - port budgets
     - list in and request out 400 ps, result out 500 ps, control port
       2.2 ns on the control clock
   * - clock tree
     - skew at most 80 ps over all flops and the 24 macro clock pins,
       insertion at most 350 ps from the ``core_clk`` pin
   * - hold buffers
     - at most 10% of cell area
   * - SLVT cells
     - at most 25% of cells
   * - scan
     - 12 chains balanced to within one flop, clock gating throughout
   * - IR drop
     - static, at most 3% per rail
   * - routing layers
     - signals on M1 to M7, M8 and M9 for power

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - unit
     - function
   * - ``list_ingress``
     - input register and skid, steers frontier beats to the bank write
       pipeline and list beats to the addressed lane's buffer, drops stale
       and finished traffic
   * - ``segment_buffer``
     - one per lane, the 64x256 macro as a ring of list segments, with a last
       flag and a slot per row in flops
   * - ``lane_decoder``
     - one per lane, decodes one group-varint group (four neighbors) per cycle
   * - ``probe_window``
     - one per lane, 12 decoded neighbors, the pick and four push registers,
       hit merge
   * - ``probe_crossbar``
     - the crossbar unit: the 4 x ``LANES`` probe ports with a two-entry queue
       each, 16 round-robin arbiters, forward select of row and bit, probes in
       flight and return select of hit bits
   * - ``frontier_bank``
     - 16 instances, macro, write port, read register and 64:1 bit select
   * - ``collector``
     - hit merge, completion of each vertex, visited and next-frontier writes,
       result queue
   * - ``dispatcher``
     - visited bitmap scan, lane and slot choice, request queue
   * - ``csr_bridge``, ``csr_regs``
     - control port on ``cfg_clk``, registers on ``core_clk``
   * - wrappers
     - ``sram_frontier``, ``sram_segment``, ``sram_bitmap``, ``clock_gate``,
       ``sync_2ff``, ``reset_sync``

The lane count is the parameter ``LANES``. Segment buffers, decoders, windows
and probe ports scale with it, and the probe goals scale at 2.25 sustained and
4 peak per lane, at most 16. At 3 lanes the peak can reach only 12, so a lane
count other than 4 needs new goals before the flow goes on.

Probe pipeline
~~~~~~~~~~~~~~

A probe is issued in the first cycle in which it requests its bank from its
port register. Without contention it is granted in that cycle and its hit is
merged three cycles later, inside the six cycles that the specification
allows.

1. Lane register. The probe sits in its port register in the crossbar unit.
2. Arbitration and select. The probe's bank (ID bits 9:6) goes to the bank's
   arbiter. The grant returns to the port in the same cycle, and the granted
   row (bits 17:10) and bit (bits 5:0) go on to the bank's address pins. An
   ungranted probe stays on its port.
3. SRAM read, captured at once in 64 flops at the bank.
4. Return select. The bit is selected at the bank, and each port takes the hit
   of the bank that granted it.
5. Hit merge. The first hit of a vertex ends it, and the lowest-numbered port
   gives the parent when several hit in one cycle.

Every flop that a grant updates in the cycle of the grant is in the crossbar
unit: the port registers and their one-hot requests, the queues, the arbiters'
priority masks, the probes in flight and the port counts. The windows and the
crossbar unit exchange registered signals only, so the grant loop stays inside
one unit that is placed in one piece. The unit has no clock gates, and the
core reset clears every valid bit, count and status flop in it.

Each probe port has three places in the crossbar unit: the port register and a
two-entry queue behind it. A port that is empty, granted or dropped loads the
oldest waiting probe, from its queue or from the window's push register, and
the rest close up in the queue. Each cycle the unit sends every window two
registered figures per port:

* the number of places taken after the cycle's moves, exact, and
* the banks of the port register, the queue and the incoming push at the start
  of the cycle, so that a bank which has just left may still be named.

The window holds 12 decoded neighbors and keeps two matrices in flops, written
as neighbors enter: the order of every entry against every other, and whether
two entries share a bank. Each cycle the window takes the oldest entry of each
bank. A bank is held by a port when the unit's registered banks of the last
cycle name it, or the window's push register for that port holds it or held it
a cycle ago. The window keeps these three facts per entry and port in flops,
written as the entry enters and as each pick is made, so that the pick reads no
bank decode. The oldest entry of a held bank
may go to that port only, and a port with several such entries takes the
oldest. The oldest entries of the other banks are free, and they go oldest
first to the ports that have a place and no entry of their own, lowest port
first. A port has a place when its count and its push register together are
below three. So the lane's ports never wait on one bank, and the window sees
grants only through the counts, one cycle late. The pick reads only flops and
the unit's registered figures, which cross up to about 100 um, and its budget
is the cycle less that wire, about 800 ps.

When a vertex hits or its list fails, the window drops its entries in the same
cycle and does not push a pick of that vertex. The crossbar unit drops the
vertex's waiting probes, port probe and probes in flight one cycle later, from
the window's registered drop notice, which also covers a push that arrives in
that cycle. A port probe of the vertex may still be granted in the cycle after
the hit. It counts in ``PROBE_COUNT``. Every probe of the vertex that was
granted before the drop returns by the cycle after the hit, and the window
ignores hits of a slot in the cycle after that slot dropped. The crossbar unit
also reports, per vertex slot, whether it held a probe of the slot at the
start of the last cycle, counting the push that it took in that cycle. A slot
ends only when that report, the window's entries and the window's push
registers all hold none of it.

When a port loads a probe it also registers the probe's bank as a one-hot
request, so the 16 arbiters start stage 2 from flops. Each arbiter is a
round-robin find-first over the 4 x ``LANES`` ports, built as a parallel
prefix.

Throughput
~~~~~~~~~~

Sixteen ports into sixteen banks with strict order per port saturate near 9.6
probes per cycle, which leaves too little margin over 9. Picking distinct
banks out of the window entries of a lane removes the conflicts inside a
lane, and what is left are conflicts between lanes. The list stream carries 32 bytes per cycle, about 13 neighbors at
2.3 bytes each, and the tail of a list that has hit still uses it. The
specification's workload therefore has random neighbor IDs, lists of 32 to
96 and a sparse frontier, so that the probe engine and not the stream limits
the rate. The bench reads the rate from ``PROBE_COUNT`` and ``CYCLE_SNAPSHOT``.

The reference model (``model/bfs_model.py --throughput`` and ``--peak``)
measured the pick rules below on that workload. Its steady-state window runs
from the 10% point of the list requests to the last request. These are model
figures, not RTL figures.

.. list-table::
   :header-rows: 1

   * - pick rule, 4 lanes, seed 1
     - sustained probes per cycle
     - peak
   * - shared candidates, excluding the banks of occupied ports, window 8
     - 9.09
     - 10
   * - the same, window 12
     - 10.30
     - 11
   * - excluding only ports not granted in the last cycle
     - 9.89
     - 14
   * - per-port candidates, window 8
     - 10.14
     - 16

With shared candidates the peak case fails at any depth. Each lane's lists
then hold only four banks, and once the four ports are full every bank is
excluded, so the ports drain before they are refilled. With per-port
candidates the model gives 8.58, 10.14 and 11.25 probes per cycle at 3, 4 and
5 lanes (seed 1). At 4 lanes, 29.7% of port-cycles hold a probe that lost
arbitration to another lane, and that is the limit. The stream runs at 0.85
beats per cycle, and list latency (0 to 40 cycles) and slot count (3 to 8)
move the rate by less than 2%. At 5 lanes that rule gave 11.25 with a window
of 8 and 11.47 with 12.

Through release 1.0 the RTL held a bank only while a port of it was refused,
which the model did not try, and measured 9.0 probes per cycle with 8 window
entries and about 9.5 with 12 in the bench's workload run. Excluding the banks
of every occupied port stopped the RTL's peak at 14, as the model predicts for
shared candidates. The bench's figure is the one that the goal is judged on:
``FIGURE probes_per_kcycle 9489`` and ``FIGURE peak_probes 16`` on commit
ad9f5ae.

The crossbar unit's queues and counts put a registered stage between the
window and the grant, so the window sees a grant one cycle later and needs
more probes waiting per port to keep it busy. The model measures the rule of
the probe pipeline above with 12 entries on the same workload, each figure at
seeds 1, 2 and 3:

.. list-table::
   :header-rows: 1

   * - pick rule, 4 lanes
     - sustained probes per cycle
     - peak
   * - per-port candidates in the window, window 12 (release 1.0's model)
     - 10.43, 10.42, 10.45
     - 16
   * - crossbar unit, 2 places per port
     - 8.69
     - 16
   * - crossbar unit, 3 places per port
     - 10.19, 10.16, 10.13
     - 16
   * - the same, with the unit's banks seen a cycle later (the RTL's rule)
     - 10.14, 10.12, 10.16
     - 16
   * - crossbar unit, 4 places per port
     - 10.20
     - 16
   * - crossbar unit, 3 places, port k takes banks k, k + 4, k + 8 and k + 12
     - 9.42
     - 16

The peak column is the peak case, and the workload itself peaks at 14. With
two places a port's count comes back too late to refill it every cycle, and a
fourth place adds nothing, so each port has three. Fixed banks per port leave
ports idle while the window holds entries of other banks. The rule costs about
2.5% against release 1.0's model. Under it 34.5% of port-cycles wait on a bank
that another lane won (32.5% under release 1.0's rule), so conflicts between
lanes remain the limit.

At 5 lanes the model gives 11.12, 11.18 and 11.15 probes per cycle at seeds 1
to 3 under this rule, short of that count's goal of 11.25. A window of 16 does
not help, and five places per port give 11.28 at seed 1.

The RTL misses the 5-lane goal. Built with 5 lanes, the bench's workload run
measures 11,053 to 11,132 probes per 1,000 cycles at seeds 1 to 8 against
11,250 (``make lanes5-workload`` on commit 223272b,
``runs/lanes5_workload.rst``). A 5-lane build would need more places per port
before its goals could be met.

Timing
------

The critical cycle is stage 2, which holds two paths. We budget them at SS with
wire at 0.8 ps/um, 5% OCV and 30 ps of uncertainty.

.. list-table::
   :header-rows: 1

   * - forward path
     - ps
   * - LVT clock to output at the probe port
     - 75
   * - about 30 um to the arbiter, inside the crossbar unit
     - 24
   * - arbiter
     - 200
   * - row and bit select
     - 90
   * - up to 160 um to the farthest bank's address pin
     - 128
   * - macro setup, with its 10% derate
     - 55
   * - OCV on the above, and uncertainty
     - 60
   * - total
     - about 630

Through release 1.0 the ports sat in the windows, 120 um from the arbiters,
and the same path came to about 700 ps. The grant loop runs from the port register through the arbiter and back into
the port's hold-or-load mux, all inside the crossbar unit, so it carries only
the unit's own wire: about 450 ps with 30 um each way. RVT flops would add
25 ps to each path.

Run r30b placed the unit as planned and found both budgets short of the
netlist (DR56). The grant loop came out 22 cells and 1,044 ps placed, not
450, and the window's pick loop, from a push register through the held banks,
the leaders and the free ranks back into the push registers, 30 cells and
1,056 ps. Without wires the pick loop is 756 ps and the longest path of the
core, so the mapper relaxes every other path towards it. The window now
keeps the held banks per entry in flops, counts free ranks only to four and
reads each port's own pick and each free rank out of the window before the
port's choice, and synthesis maps the crossbar unit and each lane as modules
of their own. Without wires the window's longest path is then 770 ps
and the grant loop 444 ps. The decoder's byte-offset loop and its running-ID add are the
next paths to watch, so the decoder keeps only the offset update and one adder
inside single-cycle loops. For every byte of its two held rows it works out,
from flops, where a group starting there would end: the next offset, whether
the group runs into the next row for each count from one to four, and whether
it ends exactly at the row end. The offset loop is then one select by head and
offset, with the group count picking its bit after the select and no add. The
count fault, the list end and the ID fault are registered once before they are
decoded to their slot, so a vertex ends one cycle later inside the block. The
decoder forms the deltas and their prefix sums in two further stages.

The list input's skid entry loads the port's payload in every ready
cycle from a registered enable, so ``list_data`` goes straight into flops and
``list_valid`` reaches only the count, pointer and ready logic.

The crossbar unit sits in the middle of the band of rows between the bank
rows and the north arm. The banks' address pins lie at the top of each bank,
on the side of its read channel, between x = 18.9 and 185.8 um and at about y = 40
and 84 um. Placement holds the unit's 2,229 loop flops in a block at x = 70
to 148 um and y = 91 to 128 um during global placement, in the order that a
placement by wirelength gives them, and frees them for legalization. The
block reaches 10 um into the north arm. From the flops' centre, about (107,
109) um, the farthest pin is 156 um away, inside the 160 um of the forward
budget. The flops fill 0.30 of the block, and the placer fills the rest to
its target density with the unit's logic. A block of 50 x 22 um, at 0.74,
and one of 70 x 27 um, at 0.45, overflowed global routing around them (DR57,
DR62). Left free, the unit went to x = 125 to 250 um, east of every bank,
after the windows (run r30a). The floorplan check in CI holds the unit's
flops to an extent of 80 um and a reach of 160 um. The unit's 624 registers
towards the windows (port banks, return select and slot status) take no
grant, so they are neither held nor fed from the unit's clock tap. Held with
the rest, they doubled the overflow around the block (DR59).

Each bank's read logic (read register, bit index, bit select, read flag and
read gate, 78 cells) is held beside the bank's pins during global placement,
each read flop level with its read-data pin, and the middle of every read
channel is closed to placement then, so that only a strip of 3.5 um beside
each bank's pins stays open. Left free, the bit selects followed the crossbar
unit, which drives them, into the channel under its middle, and a lane's
window filled the western channels. Both sent 64 nets a bank across the bank
columns, where only M6 runs east (DR61).

The plan puts each lane's window between its decoder and the crossbar unit.
Placement does not hold the windows. Their pick logic fills free space, so
lanes 0 and 1 go to the north arm's south part, beside the band, and lanes 2
and 3 to the east arm (run r37, placed by wirelength), and holding their
flops as well made global placement diverge (run r30). The window and the crossbar unit exchange
registered signals only, so this distance costs wire on paths that have a
whole cycle.

Through release 1.0 the strip was not kept: the port registers of lanes 0 and
1 sat around x = 128 um and those of lanes 2 and 3 around x = 235 um, with the
arbiters' flops around x = 214 um, so the grant loop carried about 200 um of
wire each way and its flops hung from different clock leaves (DR45). Holding
those flops together by placement constraints failed (run r13), because each
window's grant-dependent state pulled its ports toward its decoder. The
crossbar unit removes that pull.

Port budgets count from the mean clock arrival at the port registers. List
in and request out abut the router and have 400 ps each, result out crosses
the tile to the apply unit and has 500 ps, and the control port has 2.2 ns on
``cfg_clk``.

Clocks and resets
-----------------

``core_clk`` enters at the notch's inner corner, where a BUFx24 root buffer
sits next to the pin. The root drives three tap buffers, one at the centre of
the leaf drivers of each part of the L: the north arm, the bank rows and the
east arm. Their wires from the notch corner are 130 to 165 um long. Below
each tap the leaf drivers are split by location into four parts, and each part
into eight, each under a BUFx16f branch buffer: 96 branch buffers with about 14
leaf drivers each. Every stage then drives a few loads over short wires, and
every leaf driver sits at the same depth.

The root, tap and upper branch nets route on M6 and M7 at twice the default
spacing. They keep the default width, since the kit's width table allows no
width between 32 and 160 nm on those layers and a 160 nm wire cannot pass
between the power grid's via stacks. The lower branch nets, the nets into the
leaf drivers and the leaf nets route on the signal layers, M2 to M7.

The leaf drivers are the clock gates and leaf buffers. Each clock gate (ICGx4)
is cloned for every 14 of its flops within 40 um, so gated and free flops sit
at the same depth. Free flops hang on BUFx12f leaf buffers by 24 within 50 um,
and each macro clock pin (16 banks, 4 segment buffers, and ``rclk`` and
``wclk`` of both regfiles, 24 pins) gets a leaf buffer of its own, since a pin
loads like about 50 flops.

The tree is balanced on global routes of the whole design, not on the
placement estimate. On run r05 the placement estimate of the trunk read 39 ps
of wire delay where extraction read 129 ps and the global route 153 ps, and a
branch routed at twice its estimated capacitance threw its subtree 223 ps late.
A leaf driver's arrival is the midpoint of its earliest and latest sinks,
macro clock pins included, so the leaf stage is balanced with the rest and
each macro pin stays with the flops that launch its address and capture its
read data (DR38). The target is 10 ps below the latest midpoint, and six
rounds of global routing and timing give every early branch the delay that it
lacks as a chain of BUFx2 at its input. A seventh round only measures, so the
tree that leaves the stage is the one reported. A larger cell would gain at
most 4 ps on a late branch at these loads, so late branches are not resized.
Chains sit at their branch's input and route on the
signal layers. Flops, clock buffers and clock gates are LVT.

.. list-table:: Insertion budget, slow corner
   :header-rows: 1

   * - stage
     - placement estimate, ps
     - global route, ps
   * - clock port and root buffer (BUFx24, 55 fF)
     - 101
     - 101
   * - trunk wire and tap buffer (BUFx24, 40 fF)
     - 52 to 68
     - 80 to 90
   * - upper branch and its wire (BUFx16f)
     - 41 to 50
     - 42 to 87
   * - lower branch and its wire (BUFx16f, about 40 fF)
     - 45 to 53
     - 44 to 67
   * - leaf driver, its wire and the sink (clock gate or BUFx12f)
     - 40 to 50
     - 40 to 75
   * - latest sink, against 350
     - about 320
     - about 400

The figures are those of the tree built on run r05's placement (``flow/cts.tcl``
on r05's ``5_place.odb``). The global route models the trunk's M6 and M7 wires
at their default width and spacing, and reads the same tree up to 80 ps later
than the placement estimate. Most of that is in the bank rows, where leaf
groups chosen by location straddle macros and their wires go round them. So
the tree is expected to miss 350 ps of insertion by up to 50 ps until leaf
groups in the bank rows are kept inside one channel. It is built to meet the
skew target first, and the routed, extracted figure decides.

Every flop uses a synchronous reset, since ASAP7's scan flops have no
asynchronous reset. Each reset is synchronized by two flops in its own domain,
and the core reset has a second synchronizer on ``cfg_clk`` so that the
control side can end an access that the core will not answer. ``scan_mode``
bypasses the synchronizers. The only clock-domain crossings are the control
bridge's request and acknowledge, each through a ``sync_2ff``, the held
address and data words that they qualify, and the resets.

Hold
~~~~

The macros need 50 ps of hold on every input (58 ps with uncertainty) against
about 38 ps of LVT clock to output, so each of the roughly 2,500 macro inputs
driven from a register needs about two hold buffers. With scan shift paths
that comes to about 8% of cell area against the 10% limit, which is why flops
are LVT and not SLVT. SLVT is kept for the worst data paths only.

Scan
~~~~

Flops are replaced by scan flops after synthesis and stitched by placement
into 12 chains balanced to within one flop. A chain that passes between the
clock domains gets a lockup latch, and no chain ends on a synchronizer's first
stage. Clock gates take ``scan_en`` on their test enable.

Floorplan
---------

The die is the bounding box, W x H with W = 1.6 H. The router's notch removes
the northeast corner, x > 0.6 W and y > 0.55 H, and holds no rows, cells or
metal of ours on any layer. The L-shaped core therefore has 0.82 W H of area.

The outline follows from 52% starting utilization, counted as standard cells
plus macros over the L core. The macros take 17,928 um2 at 4 lanes (16 x
16.72 x 42.0, 4 x 33.25 x 46.8 and 2 x 8.36 x 28.0). With the plan's 6,500
um2 of cells that gives an L core of 46,980 um2 and a box of about 303 x 189
um. The outline was recomputed from each synthesized netlist until RTL
freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit b1bfaee. Its netlist has 106,054 cells with the
macros (14,483 flops, 13,222.7 um2 of cells), and 52% starting utilization
gives the outline that the flow now keeps fixed:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die bounding box
     - 349.056 x 218.160 um, 76,150.1 um2
   * - notch corner
     - (209.088, 118.800) um
   * - L-shaped die
     - 62,242.8 um2
   * - L core, inside a 2.16 um margin
     - 59,811.1 um2
   * - starting utilization
     - 52.1% (cells and macros over the L core)

A later RTL change needs a reason from a report, a review finding or a
failing test, and is recorded with it. One has been made since freeze:

* The probe window's held-state update (DR37, run r09). Run r08's worst
  setup path ran from a probe-port request through arbitration to another
  lane's ``held_entry`` and missed with ideal clocks after placement. The
  bank lookup now uses registered state only. The change is logic only and
  was proven equivalent to the frozen window. The netlist grew to 111,562
  cells; the outline stays as frozen.
* The crossbar unit (DR48, run r29). Run r29's setup misses were the grant
  loop (166 flop endpoints, -51.3 ps) and the forward path to the far banks'
  address pins (12 endpoints, -79.4 ps), both set by the distance between the
  ports in the windows and the arbiters. The probe ports, their queues and
  the probes in flight moved from the windows into the crossbar unit, and the
  window's pick changed to the rule above. The fixed latencies and every port
  and register are unchanged; the probe order, and so the cycle of each
  result, differs from release 1.0.

* North arm (x < 0.6 W, y > 0.55 H). The list ingress sits at the notch's west
  edge, where the list beats enter. The segment buffers stand in a row along
  the north edge with their pins facing west, each with its lane's decoder in
  the channel on its pin side. The windows run along the arm's south edge
  and the band below it, each between its decoder and the crossbar unit in
  the band's middle.
* South band, west and middle. The 16 banks stand in two rows of eight on the
  south edge, in facing pairs (MY and R0) around channels that hold each
  bank's read register and bit select. Above them a band of rows, 28 um high,
  joins the north arm to the east arm. Every wire between the arms passes the
  notch corner, and with the bank rows under the north arm only 4.4 um beside
  bank 7 was open on every layer there (DR60).
* East arm (x > 0.6 W, y < 0.55 H). The dispatcher and both regfiles sit at
  the east end of the notch's south edge, where requests leave. Every wire
  between the arms passes the notch corner, so the regfiles, which block M2
  to M4, stay clear of it (DR58). The collector and result queue
  sit at the south edge, where results leave.
* The control port's pins are at the east end of the south edge, since the
  bank rows cover its west part, and the control bridge and the ``cfg_clk``
  logic sit by them. The scan ports are on the west edge.

Macros sit on the placement grid with halos. Rows shorter than 14 um beside a
macro get no taps in ASAP7, so macros stand flush with the core edge or leave
wider channels.

Power
-----

The grid has M1 and M2 rails, straps on M8 and M9 over the whole L, via stacks
between them, and a macro grid to the macros' M4 pins. It stops at the notch.
Static IR drop is held to 3% per rail with 2.5 mW per frontier bank, 3.5 mW
per segment buffer, 1.0 mW per regfile, and the workload's activity for the
cells. The block's share of a chip-level drop budget is that 3%, since drops
of the levels add.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - count
     - macro
     - use
   * - current frontier banks
     - 16
     - fakeram_256x64
     - written in the load phase, read by probes
   * - segment buffers
     - ``LANES``
     - fakeram7_64x256
     - written by the ingress, read by the lane's decoder
   * - visited, next frontier
     - 2
     - fakeregfile_64x64
     - one read and one masked write port, both on ``core_clk``

The kit's simulation models cannot be used (the 256x64 model ORs writes into
an array that starts unknown and reads X when idle, and the others are stubs
or have other ports), so the project has its own model of each macro kind in
``tb/macros``, with overwriting writes and defined read data. Their Liberty is
a typical-only estimate (218 ps clock to output, 50 ps setup and hold), timed
with a 10% derate. Every timing figure through a macro is therefore an
estimate.

Flow
----

The flow is our own Yosys and OpenROAD Tcl, one script per stage, each saving a
checkpoint, driven by make. Synthesis maps flops and clock cells to LVT, keeps
``DFFHQx4`` out (it has no scan twin), and takes clock gates from the
``clock_gate`` wrapper. Constraints are the ``func`` and ``shift`` files in
``constraints/``, arranged by clock and interface.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - checkpoint
   * - synthesis
     - ``synth.tcl``
     - ``1_synth.v``
   * - floorplan, pins, macros, taps
     - ``floorplan.tcl``
     - ``2_floorplan.odb``
   * - power grid
     - ``pdn.tcl``
     - ``3_pdn.odb``
   * - scan flop replacement
     - ``scan.tcl``
     - ``4_scan.odb``
   * - placement, chain stitching, repair
     - ``place.tcl``
     - ``5_1_global.odb``, ``5_place.odb``
   * - clock tree, setup and hold repair
     - ``cts.tcl``
     - ``6_1_tree.odb``, ``6_1_cts.odb``
   * - global route, repair
     - ``groute.tcl``
     - ``6_2_groute.odb``
   * - detailed route, fill
     - ``droute.tcl``
     - ``6_3_route.odb``
   * - ECO on extracted parasitics
     - ``eco.tcl``
     - ``6_4_eco.odb``
   * - final database, DEF, netlist, SPEF, GDS
     - ``finish.tcl``, ``make gds``
     - ``6_final.*``

A stage reruns when the content of its inputs changes. Placement and its
repair read the core clock's setup uncertainty as 90 ps instead of 30, for
the setup that the tree and the routes take later (DR41). A run that stops
after global placement, as CI's does, places by wirelength alone. The clock
tree stage builds core_clk's tree itself, as described under Clocks and
resets, and the tree builder builds only ``cfg_clk``. After balancing, the
clock tree stage repairs slew and capacitance and the worst setup paths on the
placement estimate, with the tree's cells kept out of repair. Setup and hold
are repaired at global route, where the estimate of the clock nets holds,
with 10 ps of hold margin. A larger hold margin or a slew margin there left
the global route in congestion (DR42).
The detailed router gets up to 32 passes and stops by itself at zero
markers. The ECO
stage reads the extracted parasitics of the routed layout and only swaps
threshold voltages, since the three flavours of a cell share its footprint and
no wire changes (DR39). After the setup swaps, the driver of each net over the
slew limit goes to its fastest flavour, and a hold miss gets one cell of its
data path at a slower flavour where setup has 100 ps to spare (DR47). The
stage cannot buffer or size, so the slew misses that need a larger driver
stay. The
finish stage connects the supply pins of every cell, including those marked
do-not-touch, which ``global_connect`` passes over (DR40). Signals route on M2
to M7, and the clock's root, tap and upper branch nets on M6 and
M7. The kit has no antenna rules and no diode cell, so
antennas are only checked. The flow reads ``constraints/flow.sdc``, which
leaves ``scan_en`` and ``scan_mode`` free with hold checks only, so that
repair buffers them and shift paths get hold repair; the sign-off modes hold
them by case analysis.

The block is one flat level, so the sign-off's own timing of the final layout
is the flat timing of the block. The timing models of the hand-off views
(``make handoff``) serve the tile's own timing.
