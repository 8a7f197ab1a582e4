Run r09: held-state lookup, midpoint balancing, swap-only ECO
=============================================================

Run r09 took RTL a0e2643 from synthesis to a routed, ECO'd layout on flow
d5a53a5 (the clock tree script of 8c202de), through make, at 8 threads up to
global route and 10 threads from the detailed route on. It carries three
fixes from run r08: the window's held-state lookup (DR37), the clock
balancing on leaf midpoints with a last measuring round (DR38), and an ECO
stage that only swaps threshold voltages (DR39).

Held-state lookup
-----------------

Run r08's worst path ran from a probe-port request through the crossbar's
arbitration into another lane's ``held_entry``, and missed by -81.7 ps with
ideal clocks after placement. After the grant it went through a 16:1 select
per entry by the entry's bank. The window now looks up, per entry and port,
whether the entry's bank is one that the port holds when refused, from
registered state only, so the grant meets the lookup in one AND-OR. The
change is logic only. The old and new windows were proven equivalent with
Yosys (``read_slang`` of both, ``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2``, ``equiv_status -assert``: 2,315 of 2,315 cells
proven), and the same proof failed on 12 cells of a copy whose grant term
was removed. The clock gate was given a behavioural model for the proof.

.. list-table:: Placement, ideal clocks, SS
   :header-rows: 1

   * - figure
     - r08 (b1bfaee)
     - r09 (a0e2643)
   * - cells after synthesis
     - 105,923
     - 111,562
   * - setup WNS after placement
     - -81.7 ps
     - -11.0 ps

The worst placed paths are now spread over the grant loop's other endpoints
(candidate load, port requests, bank address, bank read bit), each near
-10 ps.

Clock tree
----------

The balancing now balances each leaf driver on the midpoint of its earliest
and latest sinks, and its seventh round only measures::

    cts: balance round 0, sinks from 252.1 to 343.4 ps, leaf midpoints from 252.7 to 343.4, target 333.4
    cts: balance round 5, sinks from 310.9 to 349.9 ps, leaf midpoints from 311.1 to 349.1, target 333.4
    cts: 32 delay buffers added, 4 removed
    cts: balance round 6, sinks from 318.2 to 348.5 ps, leaf midpoints from 320.3 to 347.8, target 333.4
    cts: 1318 delay buffers

The stage's repair on the placement estimate took setup from -301.7 to
-44.0 ps. On the global-route stage's own routes every flop lay between 309.3
and 346.0 ps (r08: 263.6 to 362.2)::

    groute: core_clk at 14420 sinks from 309.3 to 346.0 ps, skew 36.7

A test of the same script on r08's placement, with a fresh global route of
the balanced tree instead of the stage's incremental one, read 324.6 to
397.9 ps, so the routes that the balancing sees still move the latest sinks
by about 15 ps.

Global and detailed route
-------------------------

Global routing ended with no overflow (1,347,597 um). Slew repair buffered
44 nets, setup repair from the worst endpoint took -212.1 to -84.6 ps, and
hold repair put 5,999 buffers on 3,291 endpoints (+1.3% area). The stage
ended at -90.7 ps setup and +5.6 ps hold. The stage took about 70 minutes,
most of it in hold repair.

The detailed router (10 threads) took 50 minutes and left 2 markers, both M3
spacing between ``net18092`` and VSS at (80.4, 36.7) and (80.5, 38.8) um. It
found no antenna violation.

ECO
---

Tests on r08's routed database showed why the earlier ECO could not work:

* A full global route before the incremental one did not help: the setup
  repair stopped with GRT-0703 again, at its first buffer removal.
* Without the incremental route, fresh guides for every net made the
  detailed router route the whole design again over the old wires (1.98
  million markers at 40% of its first pass). The run was stopped.
* A detailed route of the unchanged database kept its wires (3 markers after
  70% of the first pass), so the router does keep wires that match their
  guides. That run stopped with DRT-1231 (no access point on a flop's scan
  enable).
* ``-match_cell_footprint`` still sized cells up, since the kit's libraries
  carry no footprint attribute, and a move list of ``vt_swap`` alone still
  sized up and swapped pins in the last passes. The stage's own check
  stopped both runs.
* Swaps alone crashed in the global router's callback (signal 11) until a
  global route gave the router routes to update.

The ECO stage now swaps threshold voltages only, which changes no wire and
needs no reroute, and checks that no instance was added, removed or given
another footprint. Its first run on r09 read -74.5 ps after the swaps, but
sign-off's LVS then found 2,257 nets open: the global router's callback had
taken the wires off every net of a swapped cell, and the stage had extracted
the layout without them. The same had happened in the tests on r08. The
stage now makes the swaps again on a copy of the routed database read on its
own, which keeps its wires and fillers, and fails on a net without wires. On
r09::

    worst slack max -127.9
    worst slack min -9.5
    eco: 849 cells swapped to another threshold voltage (0 of 849 taken back for hold), no net rerouted
    worst slack max -128.0
    worst slack min -9.5

The swaps took the failing endpoints in the repair's count from 830 to 594
but not the worst path, which is set by its wire and the clock skew below.
Slew repair buffers and stays out of the stage, so the routed slew misses
remain.

The worst path runs from lane 2's probe-port request through arbitration and
the port's grant into lane 0's ``window_valid``, and the capture clock is
earlier than the launch clock on the extracted routes (see the sign-off
section).

Sign-off
--------

The whole ``signoff run`` on r09's first ECO was stopped once LVS had found
the open nets. After the fix, one whole run was made on the final layout (8
cores, ``--record``, 80 minutes)::

    FAIL  grid         pins: 2636 supply pins are on no net of their kind (global_connect ties cells that were added late): clkdelay_148/VDD, ...
    ERROR ir           run: the current of clkdelay_148, clkdelay_143, clkdelay_147 and 1315 more cannot be counted, since their supply pins are on no supply net
    OPEN  routing      rules/Metal_Spacing/M3: 2 ... VSS and net18092 at 80.433 36.696 um, VSS and net18092 at 80.469 38.856 um
    OPEN  slack        setup/func/SS: -0.12798 ns ... g_lane[2].u_lane.port_request[9]$_SDFFE_PP0P_/QN to g_lane[0].u_lane.u_window.window_valid[3]$_SDFF_PP0_/D; 594 of 32310 endpoints miss, by 25.14 ns in all
    OPEN  slack        hold/func/FF: -0.009489 ns ... scan_lockup_0/Q to g_lane[0].u_lane.u_window.shadow[8][0]$_DFFE_PP_/SI; 2 of 32267 endpoints miss
    OPEN  slack        hold/shift/FF: -0.003851 ns ... access_addr[7]$_DFFE_PP_/QN to u_regs.respond_addr[7]$_DFF_P_/D; 4 of 32310 endpoints miss
    OPEN  electrical   slew/func/SS: 377 pins over; worst _196788_/C 0.3966 ns (at most 0.32)
    FAIL  clocks       pending/*: nothing fails under the pending row bfs_checker:clocks: remove the row
    FAIL  record       pending/*: nothing fails under the pending row bfs_checker:record: remove the row

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, power (154.8 mW,
an estimate), drc, lvs, corners, parasitics, sdc, constrained, exceptions and
goals. Sign-off's timing agrees with the flow's extracted report to 0.1 ps on
the worst setup and hold paths. Clock slew at TT now passes (41.6 ps, limit
60), as does the skew at the port registers (20.0 ps at SS, limit 50), so
``bfs_checker:clocks`` and ``bfs_checker:record`` left ``signoff/pending``.

The grid failure is new. The tree stage marks its cells do-not-touch before
its last ``global_connect``, which passes over such cells, so the 1,318 delay
buffers added by balancing kept their supply pins off VDD and VSS through
every later stage (the same query finds 2,636 loose pins in r09's tree,
global-route, route and ECO databases). The finish stage now releases every
cell for one more connect and fails on a supply pin left on no net. On r09's
ECO database it connected all 1,994 do-not-touch cells and left no loose pin,
with the same timing (-128.0 and -9.5 ps).

The grant loop misses on both of its halves, so no single register can be
clocked later to close it. On r09's extracted parasitics the worst paths into
the probe-port registers (port_request, port_row, port_bit) miss by 86 to
121 ps, those into ``window_valid`` by 128 ps, and those out of the crossbar's
priority masks into the windows' held entries by 88 ps. The lanes' port
registers sit around x = 128 um (lanes 0 and 1) and x = 235 um (lanes 2 and
3), and the arbiters' flops around x = 214 um, so the loop carries about
200 um of wire each way. Launch and capture clocks differ by 63 ps with OCV
(326.6 against 263.9 ps), of which CRPR gives back 11.5 ps.

The project's own checks (``scripts/own_checks.sh`` on ``build/r09``) pass:

.. list-table::
   :header-rows: 1

   * - check
     - r08 (extracted, no ECO)
     - r09 (extracted, ECO)
     - target
   * - skew, SS / FF
     - 93.9 / 64.8 ps
     - 45.2 / 43.2 ps
     - 80 ps
   * - insertion, SS / FF
     - 300.9 / 193.3 ps
     - 296.5 / 190.0 ps
     - 350 ps
   * - macro pins within 80 ps of their flops, SS / FF
     - 24 / 24 of 24
     - 24 / 24 of 24
     - 24
   * - hold buffers
     - 2.34% of cell area
     - 2.65%
     - 10%
   * - SLVT share
     - 12.56%
     - 11.32%
     - 25%
   * - utilization, routed
     - 57.2%
     - 57.6%
     - 
   * - scan shift, four-state (RTL and netlist)
     - pass
     - pass
     - pass

.. image:: r09_final.png

Run r09's final layout (``flow/picture.tcl`` on ``6_final``).

Not run on r09: ``make signoff`` from a clean checkout. The routed slew misses
are not repaired, since the ECO stage no longer buffers.
