Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: stale traffic after resets, malformed input, lane counts, memory
models, the stage-2 paths, the clock tree, and the control bridge at a reset.
Each row gives the failing case, its severity, the change made to the plan or
the specification, and the bench run or flow check that covers it. Bench runs
are named by their plusargs. A check marked planned needs a stage of the
flow that has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A core reset alone at frontier beat 500. The router still sends beats
       500 to 1,023, which a restarted block would count as the new pass's
       first words, and an old list could answer a new request that has the
       same lane and slot.
     - high
     - A pass number goes out in every request and comes back on every beat.
       Beats of another pass, and beats while idle, are dropped. A core reset
       aborts the pass.
     - ``test=reset_load``
   * - DR2
     - During a long core reset in the frontier load, ``list_ready`` stays 1
       and beats are accepted and lost. At the asserting edge a handshake
       completes on the edge that clears it.
     - medium
     - Resets act through two-flop synchronizers on a clock edge. The
       synchronized reset forces ``list_ready``, ``req_valid``, ``res_valid``
       and ``csr_ack`` low. The minimum lengths include the synchronizer
       latency.
     - ``test=reset_lists``, ``test=reset_sweep``, ``test=registers``
   * - DR3
     - A result queue whose clock gate opens only on push or pop never sees
       the synchronous reset while ``res_ready`` is low, so ``res_valid`` is
       1 (or X) after the reset.
     - medium
     - Every clock gate's enable includes its domain's synchronized reset.
     - ``test=reset_lists`` (``res_ready`` held low), four-state
       simulation after reset (planned)
   * - DR4
     - A list whose count says 96 ends with ``list_last`` on beat 2. The
       decoder reads on into the lane's next list and may report a parent
       that is no neighbor.
     - medium
     - ``list_last`` is authoritative, with a last flag and slot per buffer
       row. A count mismatch, an unknown tag or an ID at or above 2\
       :sup:`18` sets a sticky error, ends the vertex unreported and drops
       the list.
     - ``test=malformed``
   * - DR5
     - At 3 lanes there are 12 probe ports, so the peak is at most 12 against
       16, and 2.25 per lane is 6.75 against 9. At 5 lanes there are 23
       macros and 166 um of buffers in a 182 um arm.
     - medium
     - The goals scale with the lanes. 4 lanes is planned, and another count
       needs new goals and a new floorplan before the flow goes on.
     - trial synthesis record in ``runs/``
   * - DR6
     - The kit's 256x64 model ORs writes into an array that starts unknown.
       A second pass still holds the first pass's frontier, so a vertex is
       reported with a parent from the old frontier.
     - high
     - Own models of all three macro kinds with overwriting writes and
       defined read data.
     - ``test=two_passes``, gate simulation from
       random memory contents (planned)
   * - DR7
     - The grant loop with arbiters over their banks and a serial pick takes
       about 1,100 ps at SS.
     - high
     - One arbiter block in the middle of the north arm's south strip. A port
       holds its probe until granted and then loads its own candidate,
       picked a cycle earlier from registered state.
     - placed timing of both stage-2 paths in ``runs/``, model throughput
   * - DR8
     - Each regfile has ``rclk`` and ``wclk``, so a report over 22 pins leaves
       the visited regfile's write clock unmeasured.
     - medium
     - Skew, insertion and the per-macro report find clock pins by their
       Liberty clock attribute, 24 pins.
     - per-macro clock report after the clock tree (planned)
   * - DR9
     - A placed trunk with per-gate trees leaves gated branches unbalanced,
       and a macro clock pin on a leaf of 64 flops arrives late, so skew goes
       over 80 ps.
     - high
     - Clock gates at one depth near the trunk taps, every gated net handed
       to the tree builder, a leaf buffer per macro pin, balancing by script
       before timing repair.
     - skew script after the tree and after routing (planned)
   * - DR10
     - An RVT tree from the notch corner to the far southwest corner takes
       about 395 ps against 350, and SLVT flops would need three hold buffers
       per macro input.
     - medium
     - LVT flops and clock cells, clock wires on M5 and above, about two hold
       buffers per macro input.
     - insertion, hold-buffer and SLVT scripts (planned)
   * - DR11
     - Frontier beats carry only a word index. After a core reset in the
       load, old beats are taken as the new pass's words, and nothing tells
       the router when to start sending.
     - high
     - The block sends a frontier request with the pass number at the start,
       and frontier beats carry the pass number beside the word index.
     - ``test=reset_load``
   * - DR12
     - Nothing clears the next-frontier bitmap, so a vertex found in pass 1
       stays in every later frontier, and pass 1 starts from random SRAM
       contents.
     - high
     - The block clears all 64 next-frontier words in the frontier load.
     - ``test=two_passes``, gate simulation from
       random memory contents (planned)
   * - DR13
     - A core reset after a vertex's visited bit is set but before its result
       leaves the queue loses the result. The bitmap skips the vertex in every
       later pass.
     - high
     - A core reset clears ``STATUS.bitmap_valid``, and a start is refused
       until software reloads the visited bitmap.
     - ``test=reset_lists``
   * - DR14
     - A core reset alone clears the core side's acknowledge while the
       control side still requests, so after the release the core carries
       out the same access again, on reset registers.
     - high
     - The control side sees the core reset through its own synchronizer and
       ends the access with ``BRIDGE.aborted``. After its reset the core side
       waits for the request to be low before it carries out any access.
     - ``test=reset_start``, ``test=reset_sweep``
   * - DR15
     - With ``scan_en`` under case analysis in the flow's constraints,
       ``buffer_ports`` and repair left it alone, and the first routing run
       met one net of 14,557 pins. In shift the enable could not switch every
       flop within a cycle, and no sign-off mode times it, since both hold it
       constant.
     - high
     - The flow reads ``constraints/flow.sdc``, which makes ``scan_en`` and
       ``scan_mode`` ``core_clk`` inputs with hold checks and no setup check,
       so repair buffers them for slew and capacitance. Their delay (about
       2.4 ns at SS through a chain of slew buffers) is checked by no mode,
       against a 10 ns shift period.
     - run r04 (global route reports the largest net)
   * - DR16
     - After reset each ``scan_out`` follows the last flop of its chain,
       which no reset reaches, so the port is unknown in functional use and
       toggles with traffic.
     - medium
     - The stitching puts an AND gate with ``scan_en`` before each scan
       output's port buffer.
     - ``scripts/four_state_sim.sh --netlist`` on the final netlist (planned)
   * - DR17
     - The four-state simulation of the RTL passed with the reset of the
       control bridge's acknowledge removed. Icarus takes the else arm of a
       branch whose condition is still unknown, which clears the flop before
       reset acts.
     - medium
     - The reset check also runs on the synthesized and final netlists,
       where the same fault fails.
     - ``scripts/four_state_sim.sh --netlist``
   * - DR18
     - The synthesis script's ABC commands have no delay-target placeholder,
       so ``-D 1000`` is ignored. ABC takes its own slowest path (about
       1,150 ps) as the target and trades every shorter path for area, which
       turns prefix and select trees into chains and takes back part of each
       RTL cut.
     - medium
     - Open. The path that ABC rates at 1,150 ps must be found and the
       target passed to the mapper.
     - none yet
   * - DR19
     - The tree builder kept the clock gates on a tree of their own and
       matched it to the register tree with delay buffers, about 100 ps on
       both, and a gate that drove 260 flops needed a subtree that arrived
       late at them and left its enable path short by that delay.
     - high
     - The clock tree stage builds core_clk's tree by script: each gate is
       cloned for every 20 of its flops so that the gates are leaf drivers,
       a trunk splits in eighths from a root at the pin, and early branches
       are padded with delay buffers.
     - ``scripts/clock_report.py`` after the clock tree stage
   * - DR20
     - Sign-off's proof of the placed netlist against the RTL (run r04,
       ``signoff run --only rtl``) could not pair 1,237 register bits, and
       1,678 of 14,142 registers' next states then differed. Synthesis had
       merged the words of each register array into one wide word before
       mapping it to flops, so that the flops of
       ``u_crossbar.priority_mask`` were named as bits of one 256-bit word 0
       instead of by their word and bit.
     - high
     - The synthesis script maps register arrays to flops word by word right
       after elaboration, so that every flop keeps its word and bit. Run r05
       was synthesized before the fix; the next synthesis carries it.
     - ``signoff run --only rtl`` on the next synthesized netlist
   * - DR21
     - Sign-off's crossing check had never run on a netlist. On the r04
       placement it found 3,675 crossings with no entry: the control
       bridge's held address, write data and direction, read in the core
       domain, and the read data held for the control domain.
     - medium
     - The sign-off configuration lists them as qualified by the bridge's
       request and acknowledge synchronizers. Two register groups sample the
       held data every cycle and use it a cycle later under a qualified
       strobe; the check counts that as scheme other, which it takes on its
       reason alone. That the bridge holds the data from request to
       acknowledge rests on the bridge's code and is not asserted by the
       bench.
     - ``signoff run --only crossings``; the data's stability: none yet
   * - DR22
     - After the clock tree, every flop read a hold miss of up to 190 ps from
       ``scan_en`` (r05's tree on the r04 placement: hold -273.8 ps at FF).
       The flow's budget for the test controls counted from the clock pin,
       while the tree puts about 230 ps before the registers, so hold repair
       would have padded the scan-enable tree at every leaf.
     - high
     - The flow's test-control and reset budgets count from the clock's mean
       arrival at the registers, as every other port's does and as shift
       mode's do.
     - the clock tree stage's hold report
   * - DR23
     - On run r05's final database the flow's final report read setup
       +81.0 ps and hold -103.1 ps, and sign-off read -588.8 ps and
       -153.1 ps. The flow extracted the layout but never read the SPEF
       back, so it timed pin capacitance only.
     - high
     - The final report, the ECO stage and the views read their extraction
       back for each corner. On r05 the flow then reads -588.8 ps setup and
       -153.1 ps hold at FF, as sign-off does.
     - ``runs/r05_correlation.rst``; the final report against sign-off on
       run r06
   * - DR24
     - Run r05's tree was balanced on the placement estimate, which read
       39 ps of wire delay on the trunk where extraction read 129 ps. Routed
       skew was 228.8 ps and insertion 544.4 ps at SS.
     - high
     - The root drives one tap per part of the L on wide M6 and M7 wires,
       the branches split in quarters and eighths, and the tree is balanced
       on global routes, with late branches given larger cells before early
       ones are padded (plan, Clocks and resets).
     - global-route figures of runs r06 and r07 (``runs/r06_tree.rst``);
       ``scripts/clock_report.py`` on an extracted layout: not yet
   * - DR25
     - The held address, data and direction of the control bridge were
       timed as synchronous paths between two unbalanced trees. Sign-off's
       worst hold path on r05 was ``access_wdata[4]`` to
       ``u_regs.low_hold[4]``, -153.1 ps at FF.
     - high
     - Each held word has a 2 ns max delay without clock latency from its
       launching registers, below the three core cycles (or two control
       cycles) between the word settling and its use, and no hold check.
     - sign-off's slack and exceptions checks on run r06; the data's
       stability rests on the bridge's code (DR21)
   * - DR26
     - Nothing repaired the routed wires: r05 skipped the ECO stage, which
       repaired only setup and hold, and 1,708 pins missed the slew limit at
       SS.
     - high
     - The ECO stage repairs slew, capacitance and fanout on the extracted
       parasitics before setup and hold, and reroutes the changed nets.
     - sign-off's electrical check on run r06
   * - DR27
     - Sign-off's DRC on r05 had 113 ``M6.W.2`` and 45 ``V8`` markers, classes
       that a stock block does not have. The macro grid's M5 to M8 stacks
       had one 1.536 um M6 pad per crossing, and rail stacks put V8 cuts
       into the macro straps' arrays where a strap was stretched under an M9
       strap.
     - medium
     - Each M5 to M8 cut gets its own M6 pad, and rail stacks inside a
       same-net macro M8 strap end on it. The 25 ``V8.AUX.1`` markers that
       r05's layout also had (7 vias with cuts 2 nm outside their M9 strap)
       go too: those vias are dropped, since each strap keeps a full array
       at the next M9 strap. The script does not check that a strap keeps
       another via, which holds for this floorplan only.
     - grid-only ``signoff run --only drc`` in ``runs/r05_correlation.rst``;
       sign-off's DRC on run r06
   * - DR28
     - Clock plan review: the insertion budget of 315 ps rests on the
       placement estimate. Global routes read the same tree up to 80 ps
       later, and r05's trunk routed 90 ps over its estimate, so the latest
       sink lands near 395 to 405 ps against 350.
     - high
     - The plan states the expected miss (up to 50 ps) and its cause, leaf
       groups in the bank rows that straddle macros. Keeping those groups
       inside one bank channel is not done yet. The tree is balanced for
       skew first, and the routed, extracted figure decides.
     - ``scripts/clock_report.py`` on run r06's extraction
   * - DR29
     - Clock plan review: a trunk at twice the default width (64 nm) on M6
       and M7 is not in the kit's width table (32, 160, 288 nm and up) and
       fails M6.W.3 and M7.W.3. A 160 nm wire needs 304 nm of clear height
       and cannot pass between the grid's via stacks.
     - high
     - The trunk's rule doubles the spacing only, and its wires keep the
       default width. The trunk is estimated at the mean M6 and M7
       resistance of the default width.
     - sign-off's DRC on run r06
   * - DR30
     - Clock plan review: the lowest branch buffers, counted as 24 (three
       taps by eight), would each drive 26 to 44 leaf drivers (91 to 136 fF)
       and miss the 60 ps clock slew limit at TT.
     - high
     - No change to the tree: there are 96 lowest branch buffers (four
       parts per tap, eight per part) with about 14 leaf drivers and 40 fF
       each. The plan now states the count.
     - sign-off's clock slew check at TT on run r06
   * - DR31
     - Clock plan review: a larger cell gains at most 4.4 ps at these loads
       (BUFx16f to BUFx24 at 40 fF: 42.6 to 46.3 ps), so resizing late
       branches does not pull them in, and a target at the 90th percentile
       leaves the late tail as skew.
     - high
     - Late branches are not resized. The target is 10 ps below the latest
       sink, and early branches are padded to it. Insertion then follows
       the latest branch (DR28).
     - ``scripts/clock_report.py`` on run r06's extraction
   * - DR32
     - Clock plan review: balancing leaf-driver outputs leaves out the leaf
       stage. A macro leaf buffer (27 fF) takes about 38 ps and a clock gate
       with 14 flops about 74 ps, so macro pins would run 26 to 36 ps ahead
       of the flops beside them.
     - medium
     - Each leaf driver is balanced on the arrival of its latest sink,
       macro clock pins included.
     - per-macro clock report (``scripts/clock_report.py``) on run r06
   * - DR33
     - Clock plan review: the plan put the lowest branch nets on the signal
       layers in one section and on M6 and M7 in another.
     - low
     - The plan states each net class's layers once.
     - none needed
   * - DR34
     - Run r06: the bank tap sat at the centre of its leaf drivers, 100 um
       west of a quarter next to the root, so that quarter's clock ran out to
       the tap and back. The latest sink read about 483 ps on global routes,
       and every other branch was padded to it (2,097 BUFx2).
     - high
     - A buffer that drives branches goes to the point nearest its loads'
       centre that lies between its driver and every load. Buffers that
       drive leaf drivers stay at their loads' centre, since at a corner of
       20 loads one net read 307 ps of slew.
     - run r07: latest sink 369.6 ps on global routes
   * - DR35
     - Run r06's trunk rule held no double spacing: ``create_ndr`` takes a
       multiple as ``*2`` and refused ``2*`` with only a warning
       (ODB-1009).
     - low
     - The rule is written as ``*2``.
     - run r07's clock tree stage log (no ODB-1009)

   * - DR36
     - Run r08: the setup repair after the tree moved the root buffer, a tap,
       four branch buffers and 12 delay buffers to SLVT. The leaf drivers'
       latest sinks spread from 328-368 ps to 300-365 ps on global routes,
       and setup read -142.6 ps after global-route repair.
     - high
     - Once balanced, the tree's buffers and the delay chains' nets are
       marked do-not-touch. Clock gates stay open to repair, which must
       buffer their enable and scan-enable nets.
     - run r08b: -120.1 ps after global-route setup repair, from the same
       placement
   * - DR37
     - Run r08: the worst setup path runs from a lane's probe-port request
       through the crossbar's arbitration to another lane's window entry
       (``held_entry``), with about 1,070 ps of cells and wire between the
       flops on global routes. It misses even with ideal clocks after
       placement (-81.7 ps), and repair cannot shorten it further.
     - high
     - After the grant, the held state took a 16:1 select per entry by the
       entry's bank. The window now looks up, per entry and port, whether
       the entry's bank is one that the port would hold, from registered
       state only, and the grant meets that in one AND-OR. The change is
       logic only: the old and new windows were proven equivalent with
       Yosys (``equiv_make``, ``equiv_induct``, 2,315 of 2,315 cells), and
       the proof failed on a copy with the grant term removed. The netlist
       grows by about 5,600 cells.
     - run r09: -11.0 ps after placement with ideal clocks (r08: -81.7)
   * - DR38
     - Run r08: one leaf buffer of 16 crossbar and probe-port flops came out
       60 ps early after balancing, although the last balancing round read
       every leaf driver at 337.5 ps or later. The last round's changes (20
       delay buffers added, 8 removed) are never measured again.
     - medium
     - The last balancing round now only measures, and each leaf driver is
       balanced on the midpoint of its earliest and latest sinks, since
       skew is taken over every sink.
     - run r09: every flop between 318.2 and 348.5 ps after the last round,
       309.3 to 346.0 ps on the global-route stage's routes
   * - DR39
     - Run r08: the ECO stage stopped in its setup repair with GRT-0703 (no
       segment connects to a pin), since the incremental global route cannot
       follow the resizer's changes on a database loaded with detailed
       routes.
     - high
     - On r08's routed database the incremental route failed again after a
       full global route (GRT-0703, on a buffer removal), and fresh guides
       for every net made the detailed router route the whole design again
       over the old wires. The ECO stage now swaps threshold voltages only,
       which changes no wire, and checks that every instance keeps its
       footprint. Slew repair, which buffers, stays out. On r09's first ECO
       the global router's callback took the wires off every net of a
       swapped cell (2,257 nets open in sign-off's LVS), so the swaps are
       made again on a copy of the routed database read on its own, and the
       stage fails on a net without wires.
     - run r09
   * - DR40
     - Run r09's sign-off: 2,636 supply pins on no net (grid), and no IR
       drop (the current of 1,318 cells cannot be counted). The tree stage
       marks its cells do-not-touch before its last ``global_connect``, which
       passes over such cells, so the balancing's delay buffers never reached
       VDD and VSS.
     - high
     - The finish stage releases every cell for one more connect and fails on
       a supply pin left on no net. After the release, the tree stage also
       connects before it marks its cells.
     - finish stage on r09's ECO database: 1,994 cells connected, no loose
       pin; the release run's sign-off
   * - DR41
     - Run r09: setup went from -11.0 ps after placement with ideal clocks to
       -128.0 ps on the extracted routes. Placement and its repair took the
       grant loop to be met, and about 50 ps of the loss is the loop's clock
       (skew between the lanes' leaves, with 5% OCV), which they cannot see.
     - high
     - Placement reads the core clock's setup uncertainty as 90 ps instead
       of 30, and the later stages read 30 again.
     - run r11 to global route: -50.3 ps against r09's -90.7, TNS -3.4
       against -20.6 ns; run r15 routed it: -72.9 ps against r10's -128.0,
       skew 72.5 ps and insertion 333.8 ps at SS
   * - DR42
     - Run r10's sign-off: hold misses in paths that carry nothing in their
       mode. A lockup latch's SI path into a ``core_clk`` flop in functional
       mode (-9.5 ps, timed from ``cfg_clk``'s falling edge) and the control
       bridge's held address into ``u_regs`` in shift mode (-3.9 ps). One
       segment-buffer data input missed by 0.9 ps at FF, and 377 pins missed
       the slew limit at SS after repair to the global route's estimate.
     - medium
     - Functional mode bounds the lockup latches' crossing to one period
       without clock latency and drops its hold check (``scan_en`` is 0
       there), and shift mode drops hold on the held words, as the functional
       mode does. A 15 ps hold margin and a 20% slew and capacitance margin at
       global route both left the global route in congestion (runs r12 and
       r14) and were taken back, so the macro input and the slew pins stay
       open.
     - r09's layout with the new modes: only the macro input misses hold
       (-0.9 ps); run r15: hold -0.075 ps on one scan path
   * - DR43
     - Run r15's sign-off: 370 pins on 48 nets over the 320 ps slew limit at
       SS, after the global route's repair had passed them on its estimate.
       Extraction reads their slew 1.30 times the estimate on average and up
       to 2.84 times: the wire capacitance 12 to 26% higher on weak drivers,
       and on buffers with a dozen loads the routed wire's resistance (routes
       about twice the half-perimeter, with many vias).
     - medium
     - None landed. A 20% margin at global route (r17) repeats r14's
       congestion after hold repair, now let through, and still misses the
       resistive nets; a full global route afterwards clears the overflow but
       moves the nets (-156.3 ps on its estimate). Buffering on the routed
       database (r19) makes the detailed router take the whole design again
       (DR39).
     - runs r17 and r19 (``r17_probes.rst``); the slew class stays open
   * - DR44
     - Run r15: the global route's estimate reads every ``core_clk`` leaf
       driver 14 to 21 ps later than the extraction, by part of the L (north
       arm -14.3, bank rows -20.6, east arm -16.7 ps), so the balancing on the
       estimate leaves the bank rows about 6 ps early and their leaves spread
       from 306 to 378 ps extracted against 333 to 382 ps estimated. On the
       worst setup path the capture clock (bank 9's macro) arrives 60.3 ps
       before the launch clock (east arm).
     - medium
     - None landed. A correction of the balancing by part of the L, and a
       shorter latest branch (lane 2's ``u_hold_gate`` clones, 370 to 382
       ps), are the next changes to the tree; neither has run.
     - reading of r15 (``r17_probes.rst``); open
   * - DR45
     - Run r15, timed again with the core clock ideal: setup -26.5 ps and
       46 endpoints against -72.9 ps and 174 propagated. The tree costs 20
       to 55 ps on the grant loop: 18.8 ps of offset between the lanes'
       leaves and the early and late spread of about 250 ps of unshared
       clock under 5% OCV. The loop's two directions between lanes 2 and 0
       hold 17.7 ps of ideal slack together, so no skew between the lanes
       closes both.
     - high
     - None landed. Setup needs a shorter unshared clock path for the
       loop's flops (lower insertion or a deeper common branch) and about
       27 ps from the data paths; stronger placement weights made them worse
       (r18).
     - reading of r15 and run r18 (``r17_probes.rst``); open
   * - DR46
     - Run r16: the detailed router ends at 2 M3 spacing markers between VSS
       and two scan-enable nets, against the M3 pads of the power grid's via
       stack under the M9 strap at x = 210 um, after 32 passes; the release
       run ended at 2 against another stack at x = 80.4 um, and r15 at zero.
     - medium
     - None landed. Taking the two nets' wires off and routing again on the
       routed database stops the router on DRT-1231, a pin of another net
       without an access point, also with the stored pin access (r22).
       Taking off the wires of each net so named too and routing again (r26)
       stopped twice more, each time on another untouched scan-enable net's
       pin far from the markers, about ten minutes a try. Taking the two
       stacks' M3-padded vias off (r28) cut 301 VSS pins off the grid, since
       they are the only stacks on their rail segments between bank 7's
       macro and the next-frontier regfile, and was taken back. Narrower stacks are a change to the power
       grid stage.
     - runs r21 and r22 (``r17_probes.rst``), r26 and r28
       (``r23_route_repair.rst``); open
   * - DR47
     - Runs r23 and r24: no repair that buffers or sizes works on the routed
       database. In the detailed router's own session, ``repair_design``
       stopped on RSZ-0074 (the global routes of ``net4909`` reached one of
       its five pins), and on a small test design the same error stopped the
       setup repair's buffering in a session of its own, whose router then
       crashed on guides that miss pins.
     - medium
     - The ECO stage swaps the driver of each net over the slew limit to the
       fastest flavour of its cell, after the setup repair (its timer stopped
       on EST-0104 with the swaps first). On r16's layout the 46 swaps took
       the slow corner's slew misses from 350 to 103 pins with setup and hold
       unchanged (r24). The 18 nets left need larger drivers. A hold miss
       left after the swaps gets one cell of its data path at a slower
       flavour, where the cell has 100 ps of setup slack (r27).
     - runs r23 to r29 (``r23_route_repair.rst``); the slew class stays open
   * - DR48
     - Run r29: setup -79.4 ps at SS on 178 endpoints. The grant loop (166
       flop endpoints, -51.3 ps) ran from the port registers in the windows
       to the arbiters and back, about 200 um each way, with its flops on
       different clock leaves, and the forward path to the far banks'
       address pins (12 endpoints) ran from arbiters at x = 214 um.
     - high
     - Every flop that a grant updates moves into one crossbar unit: the
       probe ports, a two-entry queue per port, the arbiters and the probes
       in flight. The windows see grants one cycle late, through registered
       counts and banks. The reference model gives 10.19, 10.16 and 10.13
       probes a cycle on seeds 1 to 3 (old rule 10.43), peak 16. The unit
       is placed in the middle of the banks' address pins and fed from a
       clock tap of its own.
     - every bench run; ``test=queues``; the floorplan check's
       crossbar reach and extent; run r30
   * - DR49
     - The last probe of a list moves from the window's push register into
       an empty port in the cycle in which the list ends. Neither the
       window's entries nor the unit's ports hold it at that edge, so the
       slot could end with the probe in flight and its hit lost.
     - high
     - The unit's per-slot report counts the push it takes in that cycle,
       and a slot ends only when the report, the window's entries and its
       push registers hold none of the slot.
     - ``test=queues``
   * - DR50
     - A pick of a vertex made in the cycle of its hit is pushed in the
       next cycle, after the unit has dropped the vertex, and is then
       issued as a stale probe.
     - medium
     - The window does not push a pick of a vertex that drops in that
       cycle, and the unit's drop also covers a push arriving in its cycle.
     - ``test=queues``, ``test=workload``
   * - DR51
     - Two probes of one vertex granted one cycle apart both hit. The second
       hit arrives after the vertex has ended and merges into whatever the
       slot holds next.
     - medium
     - The window ignores hits of a slot in the cycle after that slot
       dropped. The second probe counts in ``PROBE_COUNT``.
     - ``test=queues``
   * - DR52
     - The model's five-lane rate (11.12, 11.18 and 11.15 on seeds 1 to 3)
       falls short of the 11.25 probes a cycle that five lanes must carry.
     - medium
     - The plan states it. A five-lane build needs five places per port
       (11.28 in the model). The released build has four lanes.
     - reference model only; no five-lane build was run
   * - DR53
     - Queue flops behind a clock gate whose enable opens only on a push or
       a pop keep their valid bits through a core reset, so a stale probe
       is issued in the next pass.
     - medium
     - The crossbar unit has no clock gates, and the core reset clears
       every valid bit, count and status flop in it.
     - ``test=queues``, four-state simulation after reset
   * - DR54
     - The window's age order was kept per bank only, so the oldest free
       leader across banks could not be found.
     - low
     - The window keeps a full age matrix over its 12 entries as well as the
       same-bank matrix.
     - ``test=workload`` (rate), ``test=queues``
   * - DR55
     - The model's view of the unit's banks differed from the plan's
       registered view, so the model's rate might not be the design's.
     - low
     - The model reads the banks of the current and the last cycle, which is
       exactly the registered start-of-cycle view of the RTL. The plan
       states the view.
     - reference model's self-test; ``test=workload`` rate against the
       model
   * - DR56
     - Run r30b, the crossbar unit placed as planned: setup -122.0 ps at SS
       with an ideal clock. The window's pick loop (a push register's bank,
       the held banks, the leaders, the free ranks and the pick mux back into
       the push registers) is 30 cells and 1,056 ps placed, 756 ps without
       wires, and the unit's grant loop 22 cells and 1,044 ps placed. The
       pick loop is the mapper's critical path, and the mapper relaxes the
       grant loop towards it.
     - high
     - The window keeps per entry and port whether the unit's banks (a
       cycle later than before) and the last two pushes hold the entry's
       bank, so the pick reads flops and decodes no bank. Free ranks count
       to four, and each port's own pick and each free rank are read out
       before the port's choice between them. The model's rate moves from
       10.19 to 10.14 probes per cycle (seed 1), the bench's from 9,863 to
       9,853. Synthesis maps the crossbar unit and each lane as modules of
       their own. Without wires the window's longest path is 770 ps
       and the grant loop 444 ps (was 781 and 745).
     - bench (16 of 16), model (seeds 1 to 3, peak), mutants; runs r32 to
       r34 (``r32_mapping.rst``); placed setup open
   * - DR57
     - Run r30b: with the unit's 2,192 flops held in 50 x 22 um, global
       routing of the placement overflows by 7,084 after two extra
       iterations, about two thirds of it around the block and down the
       bank channels below it, and the clock tree stage's first global route
       had not ended after 60 minutes.
     - medium
     - The block is widened to 70 x 27 um (run r31). The unit is a wiring
       hub for 16 banks and 16 ports, so a lower density inside it is the
       remedy that keeps the reach under 160 um.
     - runs r30b and r31 (``r30_crossbar.rst``); open
   * - DR58
     - Run r31, a global route of the placement: 5,016 overflow, nearly all
       horizontal. About 1,650 of it lies over and beside the two bitmap
       regfiles under the notch's south edge, where the regfiles block M2
       to M4 for 28 um of height, next to the notch corner through which
       every wire between the north arm and the east arm passes. Lanes 2
       and 3's windows sit in the east arm and talk to the crossbar unit in
       the north arm across it.
     - medium
     - The regfiles move to the east end of the notch's south edge, still by
       the request pins. Under the notch's south edge, from x = 212 to
       275 um, run r32's global route reads 9 overflow (r31: 1,648).
     - runs r31 and r32 (``r32_mapping.rst``)
   * - DR59
     - Run r32: mapped as a module of its own, the crossbar unit's registers
       towards the windows take the unit's names, so placement held 2,853
       flops in the unit's block (2,192 before). Global routing around the
       block overflowed by about 4,150, repair put chains of 20 buffers on
       the registers' long nets, and the floorplan check lost scan chain 7
       in such a chain (it follows 16 buffers).
     - medium
     - Placement holds, and the clock tree taps, only the unit's cells that
       are not its registers towards the windows (the settings name them).
       The floorplan check measures the same set.
     - run r34 (``r32_mapping.rst``)
   * - DR60
     - Run r34: global routing of the placement overflows by 702 in the
       25 um cell at the notch corner. Every wire between the north arm and
       the east arm passes that corner, and with the bank rows stacked
       under the north arm only the 4.4 um between bank 7 and the corner
       are open on every layer, while over the banks only M6 runs east.
       Lanes 2 and 3's windows sit in the east arm and talk to their
       decoders and the crossbar unit in the north arm.
     - medium
     - The bank rows stand on the south edge, which opens a band of rows
       28 um high between their tops and the north arm, and the crossbar
       unit's block moves down with them, so its reach to the address pins
       is unchanged. The control port's pins move to the east end of the
       south edge. The corner's cells read 0 to 3 (run r35).
     - runs r35 and r37 (``r35_floorplan.rst``); floorplan check in CI
   * - DR61
     - Run r35: 14,803 overflow, 13,203 of it between x = 100 and 150 um.
       576 of the 1,162 nets through those cells run inside a bank's read
       logic: the bit selects of most banks sat in the channel under the
       crossbar unit's middle, which drives them, and each such bank's 64
       read nets crossed the bank columns on M6. A lane's window filled the
       western channels in the same way.
     - medium
     - Placement holds each bank's 78 read cells beside its pins, each
       read flop level with its read-data pin, and closes the middle of
       every read channel during global placement, leaving 3.5 um open
       beside each bank's pins. By wirelength the probe reads 4,432 against
       21,191, and run r37's timing-driven global placement 3,159 against
       r34's 4,393.
     - runs r35 to r37 (``r35_floorplan.rst``); r37's placement reads
       -2.0 ps with an ideal clock, on a reset-bypass path only
   * - DR62
     - Run r38: 3,271 overflow, 2,961 of it in and below the crossbar
       unit's block, nearly all horizontal and on the unit's own nets. The
       held flops fill 0.45 of the 70 x 27 um block as fixed cells, and the
       placer fills the rest to its target density, so the block's rows
       reach about 0.8.
     - medium
     - The block grows to 78 x 37 um, 10 um into the north arm, so the
       flops fill 0.30 of it. The reach to the farthest address pin grows
       from 153.1 to 156.0 um, inside 160. Run r39 reads 2,300, and its
       forward path and grant loop gain 45 and 113 ps with an ideal clock.
     - runs r38 and r39 (``r38_crossbar_block.rst``); floorplan check in
       CI
   * - DR63
     - A clean checkout of a38a2b5: ``make signoff`` stopped in the clock
       tree stage with GRT-0232 (congestion too high), so no sign-off ran.
       The stage's first global route runs 10 congestion iterations and
       accepts the overflow that they leave, which is some on run r39's
       placement; the first balancing round's incremental route did not
       accept it. With the router's full 50 iterations the same placement
       routes with no overflow.
     - high
     - The balancing rounds' incremental routes accept overflow, as the
       stage's first route does, since balancing needs only the clock
       routes' lengths. So does the ECO stage's route, whose guides go
       unused. The routing stage runs the full iterations and goes on with
       any overflow that they leave, which its log gives, and the detailed
       router and sign-off's routing check judge the routes.
     - run r40 from an empty build folder (``r40_whole_run.rst``): the tree
       stage through its six balancing rounds, and the routing stage's
       first route with no overflow after 17 extra iterations
   * - DR64
     - Run r40's routed database: the ECO stage aborted with signal 6 in
       the timer's path properties during its hold swaps, so no final
       layout or sign-off followed. The hold loop read the path objects of
       one path search one at a time, with swaps and slack queries in
       between, and a path object read after them is no longer valid.
     - high
     - The stage reads every failing hold path into endpoint and cell
       names before its first swap, and the swaps and slack queries work
       on the names alone. The search takes up to 1,000 paths a group.
     - run r40's ECO stage and both of its ``make signoff`` runs
       (``r40_whole_run.rst``)
