Workload at 5 lanes
===================

The interface accepts 3 to 5 lanes, and the sustained goal scales at 2.25
probes per lane per cycle, which is 11,250 per 1,000 cycles at 5 lanes. Until
this run only the reference model had been measured at that count (11.12,
11.18 and 11.15 probes per cycle at seeds 1 to 3, already short of the goal).

``make lanes5-workload`` on commit 223272b builds a copy of the top with
``LANES`` = 5 and the bench with ``BENCH_LANES`` = 5 under Verilator, and runs
the bench's workload at seeds 1 to 8. The workload is the specification's:
one vertex in four unvisited, 32 to 96 random neighbors each, a frontier of 1
source in 256, each list 20 cycles after its request with its beats back to
back, and both ready inputs held at 1. The rate is the change of
``PROBE_COUNT`` over that of ``CYCLE_SNAPSHOT`` from an eighth to three
quarters of the list requests. Every pass ran to ``STATUS.done`` with every
result checked, so each seed fails only on the rate::

    seed 1: FIGURE probes_per_kcycle 11124 BENCH FAIL: 11124 probes per 1,000 cycles, below the specification's 11250
    seed 6: FIGURE probes_per_kcycle 11053 BENCH FAIL: 11053 probes per 1,000 cycles, below the specification's 11250

.. list-table::
   :header-rows: 1

   * - seed
     - probes per 1,000 cycles, 5 lanes
   * - 1
     - 11,124
   * - 2
     - 11,132
   * - 3
     - 11,096
   * - 4
     - 11,092
   * - 5
     - 11,059
   * - 6
     - 11,053
   * - 7
     - 11,127
   * - 8
     - 11,075

The 4-lane build reads 9,853 on the same bench at seed 1 (sign-off ``bench``,
``test=workload,seed=1``), 2.46 per lane against 2.21 to 2.23 here. The
fifth lane adds four probe ports but no bank, so more ports wait on a bank
that another lane won. In the model, five places per port instead of three
give 11.28 at seed 1, and a window of 16 entries does not help.

The RTL is not changed. The design that is laid out has 4 lanes, and a
deeper port queue in the crossbar unit would reach it and need a new layout
run. A 5-lane build therefore misses the specification's sustained rate. The
miss stands in ``signoff/pending`` under ``lanes5_workload``, and the target
fails until a 5-lane build meets 11,250.
