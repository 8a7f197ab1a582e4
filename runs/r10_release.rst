Run r10: release 1.0, make signoff from a clean checkout
========================================================

Run r10 is the release run. ``main`` at commit 1caa988 was cloned into a new
folder, its ``build/`` linked to an empty cache folder, and
``make signoff NUM_THREADS=8`` started on 8 pinned cores. While placement ran,
commit 9999a84 added the finish stage's supply connect (DR40) and the pending
rows from r09's sign-off, and the clone was moved to it before the make
reached the finish stage. The two commits differ in no input of an earlier
stage, so the content stamps make r10 the same run as a clean
``make signoff`` of 9999a84. Sign-off ran on 8 cores with ``--record``.

The clone has no locked limits beside it, so sign-off's ``lock`` item reads
N/A in the whole run. ``signoff run --only lock`` was run on the same clone
afterwards with the locked limits in place, and passed (2 of 2 items).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis
     - 7.4
     - 111,540 cells, macros included
   * - floorplan, power grid, scan
     - 2.6
     - 14,483 scan flops
   * - placement
     - 37.4
     - setup -11.0 ps, ideal clocks; 12 chains of 1,206 to 1,207 flops
   * - clock tree
     - 17.0
     - 1,318 delay buffers; setup -301.7 ps before repair, -44.0 after
   * - global route
     - 86.1
     - no overflow; setup -90.7 ps, hold +5.6 ps; sinks 309.3 to 346.0 ps
   * - detailed route
     - 77.4
     - 2 markers after 12 passes
   * - ECO
     - 5.8
     - 849 threshold-voltage swaps; setup -127.9 to -128.0 ps, hold -9.5 ps
   * - finish, GDS
     - 5.7
     - 1,994 do-not-touch cells connected to VDD and VSS

The flow took 4 hours from an empty ``build/``. Every stage up to the finish
stage gave r09's figures, and the final netlist is byte-identical to r09's,
so the detailed route gave the same result at 8 threads as r09's at 10.

Sign-off
--------

The whole run's item lines, from the make log::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 41 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  bench        16 of 16 items passed, 75 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 169 s
    PASS  gatesim      24 of 24 items passed, 535 s
    PASS  rtl          7 of 7 items passed, 895 s
    PASS  mutants      2 of 2 items passed, 911 s
    PASS  grid         7 of 7 items passed, 1241 s
    PASS  placement    4 of 4 items passed, 1288 s
    PASS  lvs          7 of 7 items passed, 1889 s
    PASS  power        4 of 4 items passed, 2008 s
    PASS  crossings    8 of 8 items passed, 2057 s
    OPEN  electrical   7 of 13 items passed, 2311 s
            fail slew/func/SS: 377 pins over; worst _196788_/C 0.3966 ns (at most 0.32), _191281_/C 0.3966 ns (at most 0.32) [open: run r09, whole signoff
            fail slew/func/TT: 52 pins over; worst _175387_/A1 0.3476 ns (at most 0.32), _180864_/A1 0.3464 ns (at most 0.32) [open: run r09, whole signof
            fail slew/func/FF: 87 pins over; worst _196325_/A1 0.3524 ns (at most 0.32), _201085_/B 0.3517 ns (at most 0.32) [open: run r09, whole signoff
            fail slew/shift/SS: 377 pins over; worst _196788_/C 0.3966 ns (at most 0.32), _191281_/C 0.3966 ns (at most 0.32) [open: run r09, whole signof
            fail slew/shift/TT: 52 pins over; worst _175387_/A1 0.3476 ns (at most 0.32), _180864_/A1 0.3464 ns (at most 0.32) [open: run r09, whole signo
            fail slew/shift/FF: 87 pins over; worst _196325_/A1 0.3524 ns (at most 0.32), _201085_/B 0.3517 ns (at most 0.32) [open: run r09, whole signof
    PASS  parasitics   3 of 3 items passed, 2318 s
    OPEN  slack        33 of 36 items passed, 2321 s
            fail setup/func/SS: -0.12798 ns (at least 0), g_lane[2].u_lane.port_request[9]$_SDFFE_PP0P_/QN to g_lane[0].u_lane.u_window.window_valid[3]$_S
            fail hold/func/FF: -0.009489 ns (at least 0), scan_lockup_0/Q to g_lane[0].u_lane.u_window.shadow[8][0]$_DFFE_PP_/SI; 2 of 32267 endpoints mis
            fail hold/shift/FF: -0.003851 ns (at least 0), access_addr[7]$_DFFE_PP_/QN to u_regs.respond_addr[7]$_DFF_P_/D; 4 of 32310 endpoints miss, by 
    PASS  corners      11 of 11 items passed, 2321 s
    PASS  macros       15 of 15 items passed, 2383 s
    PASS  drc          3 of 3 items passed, 2740 s
    PASS  ir           2 of 2 items passed, 3650 s
    PASS  constrained  19 of 19 items passed, 4346 s
    PASS  exceptions   3 of 3 items passed, 4347 s
    PASS  clocks       16 of 16 items passed, 4347 s
    PASS  sdc          21 of 21 items passed, 4347 s
    OPEN  routing      5 of 6 items passed, 5059 s
            fail rules/Metal_Spacing/M3: 2 in /var/cache/bfs_release_build/signoff/full/routing/violations.txt: VSS and net18092 at 80.433 36.696 um, VSS 
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN bfs_checker (not signed off): 24 passed; open: routing, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  clock_skew clock_insertion macro_clock_report

Own checks
----------

``make own-checks`` on the clone's final layout, run beside sign-off with the
same command that ``make signoff`` runs after it::

    PASS  clock_skew clock_insertion macro_clock_report
    FIGURE clock_skew_ps_ss 45.2
    FIGURE clock_insertion_ps_ss 296.5
    PASS  clock_skew clock_insertion macro_clock_report
    FIGURE clock_skew_ps_ff 43.2
    FIGURE clock_insertion_ps_ff 190.0
    PASS  hold_buffer_area slvt_share
    FIGURE hold_buffer_area_pct 2.65
    FIGURE slvt_cell_pct 11.32
    FIGURE utilization_pct 57.61
    PASS  scan_shift_sim
    PASS  four_state_sim
    PASS  four_state_netlist

Hand-off views
--------------

``make handoff`` on the clone's final layout wrote all nine views (bytes)::

    245726366 bfs_checker.gds
    85471 bfs_checker.lef
    15399124 bfs_checker.v
    339293 bfs_checker_ff.lib
    270214257 bfs_checker_ff.spef
    274051 bfs_checker_func.sdc
    258843 bfs_checker_shift.sdc
    340315 bfs_checker_ss.lib
    270214257 bfs_checker_ss.spef

Not run or not met
------------------

- Setup at SS, slew at SS, TT and FF, and the two router markers stay open
  (``signoff/pending``). Hold misses at FF by under 10 ps on 6 endpoints.
- ``lock`` was compared in a separate run, as above.
- The worst slew misses are weak drivers on nets of 45 to 85 um (r09's final
  layout, which r10 repeats): a BUFx2 driving 8 pins over 82.8 um of
  half-perimeter (396.6 ps), a port_row flop's SDFHx1 output over 64.8 um to
  3 pins (381.6 ps), a port_bit flop over 46.4 um to 5 pins (377.2 ps) and a
  BUFx3 driving 15 pins over 51.9 um (375.1 ps). The global route's repair
  passed them on its own estimate, which the extracted slews exceed by up to
  24%, so its slew repair needs that margin.
- No ECO beyond the threshold-voltage swaps was made, since the stage cannot
  reroute (DR39).
