r03: first full pass, clock tree to GDS
=======================================

The placement of run r02 (RTL ad9f5ae, flow abef1e7) went through the stages
after placement of flow a30cacc: the clock tree with timing repair, global
routing, detailed routing, the finishing stage and the GDS stream. 8 threads.
Two stages were cut short to reach a routed GDS in one session: global
routing ran without its repair (what ``SKIP_GROUTE_REPAIR=1`` now does, since
the repair had not ended after an hour), and the ECO stage was not run (what
``SKIP_ECO=1`` now does). Timing through the SRAMs rests on their
typical-only Liberty and is an estimate.

Clock tree
----------

The tree builder's own tree, with the delay buffers that it adds for latency
matching taken out, the clock gates resized to ICGx4, a root buffer at the
pin, and one leaf buffer per macro clock pin::

    cts: 24 macro clock pins taken off the tree
    cts: 91 clock gates resized to ICGx4_ASAP7_75t_L
    cts: 52 delay buffers removed
    cts: 24 leaf buffers
    skew         273.4 ps over 14404 pins, target 80: FAIL
    insertion    550.6 ps from port core_clk, target 350: FAIL

The insertion figure of this run counts from the clock edge, so it includes
the outside driver's 45 ps into the pin (commit b4b9c79 counts from the pin).
The tree builder kept the clock gates on a tree of their own and hung two or
three buffer levels under each gate, so gated flops arrived up to 120 ps after
free ones, and each gate's enable lost that delay. Commit e96c8b6 replaces
core_clk's tree with the stage's own (gate clones as leaf drivers, a trunk in
eighths from the pin, balancing by script), which gives 40.5 ps of skew and
345.2 ps of insertion on the same placement with M5 clock wires.

Timing repair after the tree took setup from -256.1 to -150.7 ps and hold
from -97.3 to +3.8 ps with 10,349 hold buffers, 4.6% of cell area::

    worst slack max -150.7
    worst slack min 3.8
    tns max -63993.1
    tns min 0.0

The worst setup paths after repair are clock-gate enables, which start at a
flop deep in the tree and end at a gate near the root.

Global routing
--------------

No overflow, after extra iterations that took most of the 16 minutes::

    Total          7462375       1926467           25.82%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1353020 um

One net of 14,557 pins stood out: ``scan_en``, which the flow's case analysis
had kept from buffering (DR15). With global-route parasitics and no repair,
setup read -390.8 ps (TNS -267.0 ns) and hold -142.8 ps (TNS -101.9 ns), the
hold loss coming from the clock nets' routed resistance against the M5
estimate that the tree was balanced with.

Detailed routing
----------------

Pin access took 10 minutes and the first pass 34 minutes, at 19 GB. Most
markers of the first pass are end-of-line keep-outs, shorts and spacing on
M2 and M3, where the cells' pins sit and M2 carries 41% of its tracks::

    [INFO DRT-0199]   Number of violations = 56850.
    Viol/Layer          M1     M2     V2     M3     V3     M4 ...
    Short                0   4607    149   4445     24    241 ...
    eolKeepOut           0  17280      0   2289      0   1432 ...

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it
     - minutes
   * - 0
     - 56,850
     - 36
   * - 1
     - 12,105
     - 34
   * - 2
     - 10,930
     - 27
   * - 3
     - 650
     - 13
   * - 4
     - 147
     - 5
   * - 5
     - 56
     - 4
   * - 6 to 8
     - 36, 33, 32
     - 2 to 3 each

The markers fell quickly from the third pass on, so the design routes at
this density, and the last few dozen were being worked off one pass at a
time. The router had not ended when the session closed, so this run has no routed
database, GDS, extraction or sign-off run. The next pass routes the frozen
RTL of run r04 with the stage's own clock tree, with the global-route repair
and the ECO stage in, and should start detailed routing early enough in a
session to reach sign-off.

Detailed routing, second attempt
--------------------------------

The next session routed the same global-route database again, with the
stage's cap of twelve passes (commit 53812a7), on 6
threads beside the clock tree and routing of run r05. The passes repeated
the first attempt's markers exactly::

    [INFO DRT-0195] Start 0th optimization iteration. -> 56850
    [INFO DRT-0195] Start 3rd optimization iteration. -> 650
    [INFO DRT-0195] Start 6th guides tiles iteration. -> 36
    [INFO DRT-0195] Start 10th guides tiles iteration. -> 31
    [INFO DRT-0195] Start 11th guides tiles iteration. -> 31

It stood at 31 markers after pass 11 and was stopped in its last pass, since
run r05 had reached the same stage on the frozen RTL and both routers at once
took 38 GB of the 47. This run therefore still has no routed database.
