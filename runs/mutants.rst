Mutation test of the bench
==========================

We ran the sign-off command's mutation test on the frozen RTL (b1bfaee)
before and after the bench changes below. It draws 30 mutants over all
modules and 20 more in control logic. The draw follows the RTL's own text, so
both runs judged the same 50 mutants. Each run was::

    signoff run signoff/bfs_checker.toml --only bench,coverage,mutants --out build/verif_mutants

.. list-table::
   :header-rows: 1

   * - bench
     - runs
     - lines, branches
     - all modules
     - control logic
   * - commit d9d899e
     - 12 pass
     - 100%, 99.4%
     - 28 of 30
     - 17 of 20
   * - with the changes below
     - 12 pass
     - 100%, 99.4%
     - 29 of 30
     - 17 of 20

The bars are 26 of 30 and 14 of 20. One survivor is now caught. The other
four change nothing that the interface specification defines, and no test
written from it can catch them. The reasons follow, one mutant at a time.

After the window change of commit a0e2643 (DR37) the draw moved with the
text. On that commit, with the same bench, the run gave 100% of lines and
99.4% of branches, every bench run passing, 28 of 30 and 17 of 20. The survivors are 20, 25, 96, 97
and 105; mutant 25 is the former mutant 24 (the same expression, 13 lines
lower), and mutant 20 is new.

Mutant 20, held state never set
-------------------------------

``rtl/probe_window.sv:152`` is ``port_valid[k] && !port_grant[k]``, the
refused port that holds its bank. Stuck at 0, no entry is ever held, so the
pick may offer an entry of a bank that a refused port of the same lane still
waits on. That candidate's port then requests the same bank as the refused
one, and the bank's arbiter grants one of them per cycle. Every neighbor is
still probed once and a hit still ends its vertex, so the outputs stay within
the specification and only the probe rate can change. The bench has no
figure for the rate of this mutant, since it was not run alone; a rate test
tighter than the specification's 9,000 would be a test of the pick rule, not
of the interface.

Mutant 1, caught
----------------

``rtl/collector.sv:190`` is the enable of the clock gate of result-queue
entry 2, ``entry_load[e] | rst``. Inverted, entry 2 loads in every cycle in
which it should hold and holds in the cycle in which it should load. A result
pushed into entry 2 therefore leaves with the parent and offset that stood at
the queue's input one cycle earlier. Entry 2 is used only when three results
wait. The reset test that stops ``res_ready`` drops the queue with a core
reset, and the other runs never let three results pile up.

The backpressure test now holds ``res_ready`` low for 400 cycles once 40 list
requests have gone out, which fills all eight entries, and then drains them.
Both backpressure runs fail on the mutant::

    test=backpressure,seed=12  ERROR second result for vertex 0xbed297db
    test=backpressure,seed=2   ERROR result for vertex 0x91e76000, visited at the start

Mutant 97, no output can change
-------------------------------

``rtl/csr_regs.sv:244`` is ``request_count <= request_count +
32'(request_counted)``, and the mutant holds bit 31 of the sum at 0.

* The counter is cleared by the core reset and by every start (the
  ``rst || pass_start`` arm above it).
* It counts list requests only. ``request_sent`` in the dispatcher excludes
  the frontier request, and the dispatcher takes a vertex only in the check
  phase, once for each vertex whose visited bit is 0.
* A pass therefore sends at most 4,096 list requests, and none go out between
  passes.

``REQUEST_COUNT`` never exceeds 4,096, so bit 31 of the sum is never 1 and
the mutant changes no register. The proof gave up because the bound comes
from the dispatcher's scan, not from the counter.

Mutant 96, arbitration order only
---------------------------------

``rtl/probe_crossbar.sv:64`` is ``end else if (|request[b]) begin``, the
condition under which bank ``b`` moves its round-robin pointer. Held at 1,
the pointer is also written in a cycle in which no port asks for the bank,
and it then takes ``below(grant[b])``, which is 0.

* While a probe waits on the bank, the bank has a request in every cycle. The
  pointer moves after each grant as in the RTL, so a waiting probe is granted
  within 15 grants of its bank.
* Only after a cycle in which nobody asked for the bank does the mutant
  differ. The first grant then goes to the lowest requesting port instead of
  the first one after the last grant.

The interface specification (Concurrency) leaves the order of probes on one
bank free and asks only that every probe is granted in time, and any frontier
neighbor is a valid parent. The mutant meets both, so it can change the
timing of results and the choice of parent, but nothing that the
specification defines. The peak test's four lanes on one bank keep the bank
busy in every cycle and see the RTL's rotation. The workload measured 9,490
probes per 1,000 cycles against 9,508.

Mutants 24 and 105, probe order within a lane
---------------------------------------------

``shadow[i][j]`` in ``rtl/probe_window.sv`` holds entry ``j`` back while
entry ``i``, which is older and in the same bank, is still in the window. A
lane thus probes each bank's neighbors oldest first.

* Mutant 24, line 297, lane 3, entries 2 and 5. When both enter in one cycle,
  the bit is set for different banks instead of the same bank.
* Mutant 105, line 295, lane 2, entries 2 and 9. The arm that clears the bit
  when entry 2 enters is enabled when entry 2 does not enter (the mutated
  netlist shows the inverted ``insert[2]`` in that arm's enable). The bit is
  then cleared in every cycle in which neither entry enters, so it lasts one
  cycle.

Both only add or remove a hold of a younger entry behind an older one. A
hold never points from a younger entry to an older one, so the window cannot
lock, and ``window_valid`` and ``taken`` are untouched, so every neighbor is
still probed once. What changes is the order of probes within one lane and
the probe rate. Results come in any order and any frontier neighbor is a
valid parent, so the outputs stay within the specification. The workload
measured 9,513 (mutant 24) and 9,477 (mutant 105) probes per 1,000 cycles
against 9,508, and the peak stayed at 16. A scratch run that gave every lane
lists of about 2,000 neighbors in a single bank finished in the same cycle
count with either mutant as with the RTL.

Bench changes in the same run
-----------------------------

* The workload run fails below 9,000 probes per 1,000 cycles and the peak run
  below 16 in one cycle, the specification's figures. Neither catches
  mutants 24, 96 or 105, whose rates stay above 9,400.
* The macro models start from contents drawn from ``+seed``, and the bench
  fails a run without it. The two-passes test reads the next-frontier bitmap
  before its first start and fails if it is all zero, since the read-back
  after the pass then tests the clear.
* Both resets start every run at their minimum lengths, and the reset sweep
  adds both resets at their minimum lengths in mid-traffic in three orders,
  then a whole pass, and each reset alone and both together in each cycle of
  a control write.

Not checked
-----------

The order of probes within a lane and of grants on an idle bank are not
checked, because the specification leaves them free.

The stay arm of ``CORE_WAIT_LOW`` in ``rtl/csr_bridge.sv:152`` is never
reached. The request synchronizer is reset with the state, so in the one
cycle that the core side spends in ``CORE_WAIT_LOW`` after a core reset,
``request_seen`` is always 0. That an access is never carried out twice rests
instead on the control side, which drops its request within three control
cycles of seeing the core reset, well inside the reset's minimum length of
64 ns. The reset sweep's writes, with ``csr_req`` held past the release in
every third one, confirm it.

Crossbar unit
-------------

The crossbar unit (commit 4d4f59a, DR48) changed the text of the probe
window and replaced the crossbar, so the draw moved again. We ran the same
check, with ``-j 4``, before and after the bench's ``queues`` run and its
merged ``backpressure`` run (commit 81b5709).

.. list-table::
   :header-rows: 1

   * - bench
     - runs
     - lines, branches
     - all modules
     - control logic
   * - commit 4d4f59a
     - 16 items pass
     - 100%, 99.4%
     - 25 of 30 (fails the bar of 26)
     - 17 of 20
   * - commit 81b5709
     - 16 items pass
     - 100%, 99.4%
     - 27 of 30
     - 17 of 20

The new run caught mutant 2 (a probe in a port's second queue place that
survives its vertex's drop) and mutant 27 (a window's pick of a bank that
another of its ports holds), both through the exact ``PROBE_COUNT`` of lists
in one bank. These survive:

* Mutants 0, 25 and 107 change the window's age and same-bank matrices for
  one pair of entries. The per-bank order of the one-bank and two-bank lists
  in ``test=queues`` did not show them, so the pairs they touch are not
  reached with the order mattering. They can lower the rate only.
* Mutant 19 inverts the second queue place's valid bit in the per-slot
  report. The short lists that ``test=queues`` queues behind long ones aim at
  it, and did not show it: a slot ends early only when its last probe waits
  in the second place behind two probes of other slots, with none of it in
  the window. We have not analysed further whether the bench reaches that
  state.
* Mutant 97 updates a bank's round-robin mask in cycles without a request to
  that bank. It moves one grant by one cycle at most after an idle cycle,
  and the specification leaves the order of grants free.
* Mutant 99 holds bit 31 of ``REQUEST_COUNT`` at 0, which needs 2\ :sup:`31`
  list requests.

Window pick
-----------

The shallower pick (DR56) changed the window's text again. The same check
on the new RTL, with ``-j 3``, gave 100% of lines, 99.4% of branches, 27 of
30 (one more proved equivalent) and 18 of 20 (two more proved equivalent),
with every bench run passing. The survivors:

* Mutant 0 is the former mutant 0 (an age bit of one pair of entries).
* Mutant 21 is the former mutant 19 (the second queue place's valid bit in
  the per-slot report). The ``queues`` run's new ``eight banks`` phase
  catches it (below).
* Mutant 24 holds at 0 one bit of ``own_leader[k] & older_than[i]``, so a
  port that holds two banks may take the leaders of both in one cycle when
  the older one is entry 10 of lane 2. The push then carries the OR of two
  IDs. A probe of a wrong vertex ID would miss or hit wrongly and show as a
  wrong result, so the bench never met this state: it needs one port of lane
  2 holding two banks, the leaders of both in the window, and entry 10 the
  older. The ``eight banks`` phase below makes that state common, but not
  at this one pair of entries, and the mutant still survives.
* Mutants 97 and 99 are the former mutants 97 and 99.

The ``queues`` run then gained an ``eight banks`` phase: all four lanes send
long lists over the same eight banks, so that each port queues probes of two
or three banks while the window holds the oldest entries of several of them,
and ``PROBE_COUNT`` must come out exact (6,571). With every lane's mutant of
the own-pick line (one older entry ignored), the phase alone reads 125
probes short, against 12 and 16 for the earlier exact phases. The same check
then gave 100%, 99.4%, 28 of 30 and 18 of 20; mutant 21 is caught by
``test=queues``, and mutants 0, 24, 97 and 99 survive as above.

