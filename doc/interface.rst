Interface specification
=======================

``bfs_checker`` checks one 4,096-vertex destination range of a bottom-up BFS
level. Software loads the range's visited bitmap and starts a pass. The block
then fetches the current frontier from the router stop, asks the router for the
in-neighbor list of every unvisited vertex of the range, and probes each
in-neighbor against the frontier. The first in-neighbor found in the frontier
becomes the vertex's parent. The block reports the vertex and its parent, and
sets the vertex's visited and next-frontier bits.

This document gives what is seen at the ports and registers. It is the source
for the testbench and the reference model. Times are in cycles of the named
clock. All multi-byte fields are little-endian.

Ports
-----

Every port is synchronous to the clock given, except the two resets.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - main clock, 1.0 GHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - control-port clock, 250 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - control-port reset, active low
   * - ``list_valid``
     - in
     - 1
     - core
     - inbound beat valid
   * - ``list_ready``
     - out
     - 1
     - core
     - inbound beat accepted when both are 1 at a rising edge
   * - ``list_data``
     - in
     - 256
     - core
     - beat payload, byte ``i`` on bits ``8i+7:8i``
   * - ``list_kind``
     - in
     - 1
     - core
     - 1 for a frontier beat, 0 for a list beat
   * - ``list_tag``
     - in
     - 14
     - core
     - pass number and word index (frontier) or pass, lane and slot (list)
   * - ``list_last``
     - in
     - 1
     - core
     - last beat of a list, ignored on frontier beats
   * - ``req_valid``
     - out
     - 1
     - core
     - request valid
   * - ``req_ready``
     - in
     - 1
     - core
     - request accepted when both are 1 at a rising edge
   * - ``req_data``
     - out
     - 64
     - core
     - request word
   * - ``res_valid``
     - out
     - 1
     - core
     - result valid
   * - ``res_ready``
     - in
     - 1
     - core
     - result accepted when both are 1 at a rising edge
   * - ``res_data``
     - out
     - 64
     - core
     - result word
   * - ``csr_req``
     - in
     - 1
     - cfg
     - control access request, 4-phase
   * - ``csr_write``
     - in
     - 1
     - cfg
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 8
     - cfg
     - byte address, a multiple of 4
   * - ``csr_wdata``
     - in
     - 32
     - cfg
     - write data
   * - ``csr_ack``
     - out
     - 1
     - cfg
     - control access acknowledge, 4-phase
   * - ``csr_rdata``
     - out
     - 32
     - cfg
     - read data, valid while ``csr_ack`` is 1
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     - both
     - scan test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 12
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - both
     - scan chain outputs, 0 in functional use

The three core-side streams use valid/ready. Once ``list_valid``,
``req_valid`` or ``res_valid`` is 1, the sender holds it and the payload
until the transfer completes. The block's ``list_ready`` does not depend on
``list_valid`` or on the beat's payload.

The block has one parameter, ``LANES`` (3 to 5, 4 by default). Throughput
figures in this document are for 4 lanes. At 5 lanes the block does not reach
2.25 probes per lane per cycle on the workload below.

Pass
----

A pass runs in four phases.

1. Idle. Software writes ``RANGE_BASE`` and the visited bitmap (see
   `Bitmap access`_), then sets ``BITMAP_VALID`` by writing 1 to
   ``CONTROL.bitmap_valid``.
2. Frontier load. Software writes ``CONTROL.start`` with a pass number. The
   block sends one frontier request and accepts the 1,024 frontier beats of
   that pass. In the same phase it clears all 64 words of the next-frontier
   bitmap.
3. Check. The block scans the visited bitmap and sends one list request for
   each vertex whose visited bit is 0. Each list is decoded and its neighbors
   are probed against the frontier.
4. Drain. This phase begins when the scan has read the last word of the
   visited bitmap and queued its last list request, so up to two requests,
   one on the request port and one behind it, may not have been sent yet.
   When every list request has been sent and has had its list, every lane is
   empty and every result has left on the result port, ``STATUS.done`` is set
   and the block is idle again.

A start is refused, and ``ERROR.start_refused`` is set, when the block is not
idle or ``BITMAP_VALID`` is 0.

Vertex numbering
~~~~~~~~~~~~~~~~

Destination vertex ``v`` of the range has offset ``v - RANGE_BASE``, from 0 to
4,095. Its visited and next-frontier bits are bit ``offset[5:0]`` of word
``offset[11:6]`` of the two bitmaps. Source vertices (the in-neighbors) have
18-bit IDs, 0 to 262,143, and the frontier holds one bit for each of them.

Request word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - frontier request
     - list request
   * - 63:62
     - kind
     - ``2'b10``
     - ``2'b01``
   * - 61:58
     - pass number
     - pass number
     - pass number
   * - 57:55
     - lane
     - 0
     - lane, 0 to ``LANES`` - 1
   * - 54:53
     - slot
     - 0
     - vertex slot, 0 to 3
   * - 52:32
     - reserved
     - 0
     - 0
   * - 31:0
     - vertex
     - 0
     - destination vertex ID, ``RANGE_BASE`` + offset

The frontier request is the first request of a pass. The router answers it
with the frontier beats. It answers each list request with exactly one list.

Frontier beats
~~~~~~~~~~~~~~

A frontier beat has ``list_kind`` = 1, ``list_tag[13:10]`` = pass number and
``list_tag[9:0]`` = beat index ``b`` (0 to 1,023). It carries frontier words
``4b`` to ``4b+3``, word ``4b+k`` on ``list_data[64k+63:64k]``. Frontier word
``w`` holds the bits of source vertices ``64w`` to ``64w+63``, vertex ``u`` on
bit ``u[5:0]``. Each beat index of the pass is sent exactly once, in any order.
The load ends when 1,024 beats of the current pass have been accepted.

Frontier beats are accepted and dropped when the block is idle, when they are
not in the frontier-load phase, or when their pass number is not the current
one. ``list_last`` is ignored on frontier beats.

Lists
~~~~~

A list beat has ``list_kind`` = 0 and ``list_tag`` = {pass number, 5'b0,
lane, slot}, that is pass number on bits 13:10, lane on bits 4:2 and slot on
bits 1:0, copied from the list request. A list is a byte stream sent in beats
of 32 bytes. Byte ``i`` of the stream is byte ``i mod 32`` of beat ``i / 32``.
``list_last`` is 1 on the list's last beat and 0 on the others. Beats of one
list arrive in order. Lists for different lanes may interleave beat by beat.
Lists for one lane arrive one after another, never interleaved, in any order of
slot.

A request is open from its transfer on the request port until its
``list_last`` beat. The router sends no beat for a request that it has not
accepted.

.. list-table::
   :header-rows: 1

   * - bytes
     - content
   * - 1:0
     - neighbor count ``n``, 0 to 65,535
   * - 3:2
     - reserved, ignored
   * - 4 onward
     - ``ceil(n/4)`` groups, then padding up to the end of the last beat

A group is a tag byte followed by four deltas. Bits ``2j+1:2j`` of the tag
byte give the length of delta ``j`` minus 1, so each delta is 1 to 4 bytes. The
deltas follow the tag byte in order, each little-endian. The neighbors are the
running sums of the deltas, starting from 0. Neighbor 0 is therefore delta 0,
and a list's neighbors are sorted. In the last group, deltas past the count are
not neighbors and their bytes may be absent. Bytes after the last counted delta
are padding and are ignored.

The stream is well formed when ``list_last`` is on the beat that holds the last
byte of the last counted delta (the beat with byte 3 when ``n`` is 0) and every
neighbor is below 2\ :sup:`18`.

Malformed lists
~~~~~~~~~~~~~~~

``list_last`` is authoritative. The lane ends a list at its count or at its
last beat, whichever comes first.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``list_last`` before the counted deltas end
     - ``ERROR.list_count`` set, the vertex ends unreported
   * - counted deltas end before ``list_last``
     - ``ERROR.list_count`` set, the vertex ends unreported, its beats up to
       ``list_last`` are dropped
   * - a neighbor at or above 2\ :sup:`18`
     - ``ERROR.list_id`` set, the vertex ends unreported, its beats up to
       ``list_last`` are dropped
   * - list beat whose pass, lane and slot match no open request
     - ``ERROR.list_tag`` set, the beat is dropped
   * - list beat of another pass number, whatever ``list_tag[9:5]`` holds
     - dropped without an error
   * - list beat of the current pass with ``list_tag[9:5]`` not zero
     - ``ERROR.list_tag`` set, the beat is dropped
   * - list beat while idle after a pass, with that pass's number
     - ``ERROR.list_tag`` set, the beat is dropped
   * - list beat after a core reset and before the first start, whatever
       ``list_tag[9:5]`` holds
     - dropped without an error

Once a vertex is reported, the rest of its list is dropped unchecked. An error
found before that ends the vertex unreported, and its probes in flight are
dropped. When a malformed list also holds a frontier neighbor ahead of the
fault, the vertex may be reported or end unreported, and the error bit may or
may not be set.

A list fault sets its ``ERROR`` bit before ``STATUS.done`` of its pass. A beat
that sets ``ERROR.list_tag`` does so at the second ``core_clk`` edge after its
transfer. When ``list_ready`` is 0 in the cycle after the transfer, the beat
waits behind a beat for a lane whose buffer is full, and the bit is set at the
second edge after ``list_ready`` returns to 1.

Results
~~~~~~~

A vertex is reported when one of its neighbors is in the frontier. The result
word is {parent, vertex}: ``res_data[63:32]`` is the parent's source vertex
ID (below 2\ :sup:`18`) and ``res_data[31:0]`` is the destination vertex ID.
Any neighbor that is in the frontier is a valid parent, and the block reports
the first one that it finds. Results come in any order. A vertex with no
neighbor in the frontier, including one with an empty list, is not reported.

When a vertex is reported, the block has set its visited bit and its
next-frontier bit. Every vertex is reported at most once in a pass.

Control port
------------

Handshake
~~~~~~~~~

The control port is a 4-phase request/acknowledge port on ``cfg_clk``. The
master raises ``csr_req`` with ``csr_write``, ``csr_addr`` and ``csr_wdata``
stable. The block raises ``csr_ack`` when the access is done, with read data on
``csr_rdata``. The master then drops ``csr_req`` and the block drops
``csr_ack``. The master holds its signals stable while ``csr_req`` is 1, and
raises ``csr_req`` again only after ``csr_ack`` is 0. Since the registers are
in the core clock domain, ``csr_ack`` rises at the fifth or sixth ``cfg_clk``
edge after ``csr_req`` rises, and at the first or second for ``BRIDGE`` and for
an access that starts while the core is in reset. An access ended by a core
reset in flight is also acknowledged within six edges.
``csr_rdata`` is 0 when ``csr_ack`` is 0 and after a write, and holds its
value while ``csr_ack`` is 1.

Registers
~~~~~~~~~

Unlisted addresses read as 0 and ignore writes. RW1C bits are cleared by
writing 1. Reserved bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - address
     - register
     - access
     - content
   * - 0x00
     - ``ID``
     - RO
     - ``0xBF5C_0000`` plus ``LANES`` on bits 3:0
   * - 0x04
     - ``CONTROL``
     - WO
     - bit 0 ``start``, bits 7:4 pass number for the start, bit 8
       ``bitmap_valid`` (writing 1 sets ``STATUS.bitmap_valid``); reads as 0
   * - 0x08
     - ``STATUS``
     - RO
     - bit 0 ``busy``, bit 1 ``done`` (set at the end of a pass, cleared by a
       start), bit 2 ``bitmap_valid``, bits 5:4 phase (0 idle, 1 frontier
       load, 2 check, 3 drain), bits 11:8 current pass number
   * - 0x0C
     - ``ERROR``
     - RW1C
     - bit 0 ``list_count``, bit 1 ``list_tag``, bit 2 ``list_id``, bit 3
       ``start_refused``, bit 4 ``bitmap_busy``
   * - 0x10
     - ``RANGE_BASE``
     - RW
     - destination range base; bits 11:0 read as 0. Writes while busy are
       ignored and set ``ERROR.bitmap_busy``
   * - 0x14
     - ``BITMAP_INDEX``
     - RW
     - bits 5:0 word index, bit 8 bitmap select (0 visited, 1 next frontier)
   * - 0x18
     - ``BITMAP_LO``
     - RW
     - bits 31:0 of the bitmap word (see `Bitmap access`_)
   * - 0x1C
     - ``BITMAP_HI``
     - RW
     - bits 63:32 of the bitmap word
   * - 0x20
     - ``PROBE_COUNT``
     - RO
     - probes granted to the frontier banks since the last start. A read also
       copies ``CYCLE_COUNT`` into ``CYCLE_SNAPSHOT`` in the same cycle
   * - 0x24
     - ``CYCLE_SNAPSHOT``
     - RO
     - ``CYCLE_COUNT`` at the last read of ``PROBE_COUNT``
   * - 0x28
     - ``CYCLE_COUNT``
     - RO
     - core cycles since the last start, stops at the end of the pass
   * - 0x2C
     - ``PEAK_PROBES``
     - RO
     - the most probes granted in one cycle since the last start, 0 to 16
   * - 0x30
     - ``FOUND_COUNT``
     - RO
     - results accepted on the result port since the last start
   * - 0x34
     - ``REQUEST_COUNT``
     - RO
     - list requests sent since the last start
   * - 0xFC
     - ``BRIDGE``
     - RW1C
     - bit 0 ``aborted`` (an access was ended by a core reset), bit 1
       ``core_reset`` (RO, the core is in reset). Served on the ``cfg_clk``
       side, so it answers while the core is in reset

The counters are 32 bits and wrap. A start clears every counter except
``CYCLE_SNAPSHOT``, which changes only at a ``PROBE_COUNT`` read and at a core
reset, and ``ERROR`` keeps its bits. A core reset clears all of them, the pass
number and ``CYCLE_COUNT`` included. ``STATUS.bitmap_valid`` stays 1 from one
completed pass to the next. The counters may lag the events that they count
by up to two cycles, and ``CYCLE_SNAPSHOT`` is copied in the cycle in which the
``PROBE_COUNT`` read is carried out. A ``CONTROL`` write with both ``start``
and ``bitmap_valid`` set starts the pass.

Bitmap access
~~~~~~~~~~~~~

The two bitmaps are read and written through ``BITMAP_INDEX``, ``BITMAP_LO``
and ``BITMAP_HI`` while the block is idle.

* Write: write ``BITMAP_LO``, then ``BITMAP_HI``. The write of ``BITMAP_HI``
  writes the whole 64-bit word at ``BITMAP_INDEX``.
* Read: read ``BITMAP_LO``, then ``BITMAP_HI``. The read of ``BITMAP_LO``
  reads the word at ``BITMAP_INDEX`` and holds its upper half for the read of
  ``BITMAP_HI``.

While the block is busy, accesses to ``BITMAP_LO`` and ``BITMAP_HI`` do not
touch the bitmaps, reads return 0 and ``ERROR.bitmap_busy`` is set. A refused
access leaves the staged low half and the held high half as they were.
``BITMAP_INDEX`` can be written at any time. A read of ``BITMAP_HI`` returns the
half held by the last read of ``BITMAP_LO``, even when ``BITMAP_INDEX`` has
changed since. Reading back a word written before gives the written value.
A core reset does not clear the staged low half and may change it, so a write
of ``BITMAP_HI`` after a core reset must follow a write of ``BITMAP_LO``.

Resets
------

Each reset is active low and asynchronous at the port. Each is synchronized in
its own clock domain by two flops, so the block acts on it two edges after the
port changes, both at assertion and at release. Both clocks must run during a
reset. A reset must be held low for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles, and 40 ns
     - every core-side register but the staged low half of a bitmap write:
       the pass (aborted), lanes, queues, counters, ``RANGE_BASE``,
       ``ERROR``, ``STATUS.bitmap_valid``
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - the control port's ``cfg_clk`` side and ``BRIDGE``
   * - both at once
     - both of the above
     - everything; the two may be asserted and released in any order

From the edge at which a domain sees its reset until the edge at which it
sees the release, ``list_ready``, ``req_valid`` and ``res_valid`` are 0 for
the core reset and ``csr_ack`` is 0 for the cfg reset, and no transfer
completes on those ports. A beat, request or result that is in flight at the
first of those edges is lost. In the first cycle in which a port shows ready
or valid again after the release, it works normally.

Core reset alone
~~~~~~~~~~~~~~~~

* The pass in progress is aborted. No result is sent for it after the reset.
* The SRAM contents are kept but are no longer trusted. ``STATUS.bitmap_valid``
  is 0 after a core reset, so software must reload the visited bitmap before
  the next start. This covers vertices whose visited bit was set while their
  result was still in the result queue.
* The next pass must use a new pass number. Frontier beats and list beats of
  the aborted pass that arrive afterwards are dropped by pass number. A number
  may be used again once the router holds no beat of the pass that last used
  it.
* The ``cfg_clk`` side sees the core reset through its own synchronizer and
  acts on it at a ``cfg_clk`` edge two to three cycles after ``core_rst_n``
  falls. An access whose ``csr_ack`` has not risen before that edge, or one
  that starts while the core is in reset, is aborted: it is ended with
  ``csr_ack`` and ``csr_rdata`` = 0 and sets ``BRIDGE.aborted``. An aborted
  access may have been carried out before the reset. The reset clears what it
  wrote to the registers, but a bitmap write may have reached the SRAM and a
  ``BITMAP_LO`` write the staged low half. An access whose ``csr_ack`` rose
  before that edge completes normally. After an abort the block takes a new
  access only once ``csr_req`` has fallen, so an access is never carried out
  twice.
* The ``cfg_clk`` side takes the core as in reset until its own synchronizer
  sees the release, two to three ``cfg_clk`` cycles after ``core_rst_n`` rises.
  An access in that window is aborted in the same way, and software retries
  it. Accesses to ``BRIDGE`` are served during a core reset and never set
  ``aborted``.

Control reset alone
~~~~~~~~~~~~~~~~~~~

* The pass goes on, and the core-side registers keep their values.
* An access in flight is abandoned. A write in flight may or may not have been
  carried out. The first access after the release starts only once the core
  side has ended the abandoned one.
* The master drops ``csr_req`` before ``cfg_rst_n`` is released, since a
  ``csr_req`` still at 1 after the release is taken as a new access.

Concurrency
-----------

Where requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - probes of two lanes on one frontier bank in one cycle
     - one is granted, round-robin over the probe ports per bank; the other
       waits on its port. Order is free, every probe is granted in time
   * - a vertex is reported or fails while probes of it wait or are granted
     - its waiting probes are dropped. A probe of it granted in the cycle
       after the hit or the fault counts in ``PROBE_COUNT``, and its result
       is ignored
   * - two vertices complete in one cycle (different lanes)
     - both are reported, in either order, one result per cycle
   * - a hit and the end of the same vertex's list in one cycle
     - the vertex is reported
   * - two hits of one vertex
     - one result, the parent from the earliest cycle, lowest probe port first
   * - a visited-bit write and the scan's read of the same word
     - cannot meet. The scan reads each word once per pass, and a vertex is
       written only after the scan has passed its word
   * - a result write and the next-frontier clear
     - cannot meet. The clear ends before the first list request
   * - a control access during a pass
     - registers other than the bitmap window work as usual; bitmap accesses
       and ``RANGE_BASE`` writes are refused with ``ERROR.bitmap_busy``
   * - a start during a pass
     - refused with ``ERROR.start_refused``; the pass goes on
   * - an error bit set in the cycle that software clears it
     - the bit stays set

Throughput
----------

On the workload below, a pass probes at least 9 neighbors per cycle, measured
with ``PROBE_COUNT`` and ``CYCLE_SNAPSHOT`` over a steady-state window of the
check phase, and ``PEAK_PROBES`` reaches 16 on the peak case.

* Workload: 4 lanes, one vertex in four of the range unvisited at the start
  (chosen at random), each vertex has 32 to 96 neighbors (uniform), neighbor IDs uniform over the 2\ :sup:`18` sources
  without repeats, and a frontier of 1 source in 256 (each bit set with
  probability 1/256). The router answers each list request after 20 cycles
  and keeps ``list_valid`` up while it has beats; ``req_ready`` and
  ``res_ready`` stay 1.
* Peak: 4 lanes, each lane's lists hold only neighbors in banks
  ``4 x lane`` to ``4 x lane + 3`` (bank = ID bits 9:6), and each group of
  four neighbors holds one neighbor in each of the lane's four banks, so that
  the 16 probe ports can address 16 different banks.
