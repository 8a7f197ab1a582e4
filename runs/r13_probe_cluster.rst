Run r13: the grant loop's registers held in one cluster at placement
====================================================================

Every failing setup path of run r10 starts at a lane's ``port_request``
flops, runs through the bank arbiters and ends in the ports and window state
of a lane, often another lane's. Global placement puts the four lanes in three
places (lane 0's window under the bank rows, lane 1's above them, lanes 2
and 3 in the east arm) and the arbiters' state at x = 214 um, so the loop
carries up to about 200 um of wire each way and the skew between the lanes'
leaves. The plan puts the windows and probe ports along the north arm's south
strip, with the arbiters in its middle. Run r13 tried to make placement keep
that cluster. Every variant started from run r09's scan database (identical to
r12's), ran the placement script of commit 1077b05 on 4 threads with one
addition, and was stopped once its result was clear. None of them changed the
flow.

.. list-table:: r13 variants against r11 (placement, SS, 90 ps setup uncertainty)
   :header-rows: 1

   * - variant
     - what was held, and where
     - global placement
     - setup after the first repair pass
   * - r11 (reference)
     - nothing
     - converged
     - -57.3 ps, 1,886 endpoints
   * - r13a
     - 1,296 flops (each lane's ports, candidates, valid and held state, and
       the arbiters' state) fixed in five blocks of 16 x 16 um at
       x = 65 to 145 um, y = 120 to 136 um, during global placement only
     - diverged (GPL-0324, HPWL up 29%), reverted to overflow 0.137
     - -332.2 ps, 4,797 endpoints
   * - r13b
     - 4,404 flops (windows, ports, arbiters' state) in an inclusive region of
       the north arm's south strip (y = 118.8 to 168 um)
     - region's target density read as -0.44, overflow stuck at 4.1 and
       HPWL 20 times the normal one after 3,650 iterations
     - not reached
   * - r13c
     - 4,404 flops (whole windows and ports, arbiters' state) fixed in five
       blocks of 34 x 31 um at x = 20 to 190 um, y = 119.5 to 150.5 um
     - diverged (GPL-0324, HPWL up 37%), reverted to overflow 0.248
     - -164.5 ps, 4,562 endpoints

In r13a the windows stayed where they were (lane 0's at a median y of
20.6 um, lanes 2 and 3 at x = 231 and 289 um), pulled by the decoders, the
banks' return path and the collector, so the loop flops moved and the
window's own paths to them grew. In r13c the whole windows moved, but a fixed
grid in name order broke up the window's pick logic, and its worst path is
inside the window (``g_entry[11].id`` of lane 3). Fixed cells in the middle
of the spread made global placement diverge in both. The placer's region
support does not serve this L-shaped core.

Nothing of r13 went into the flow. The grant loop stays open with the
placement of r11 and r12. A cluster needs either a placer whose regions work
on this core, or a hand-placed arrangement of the window's pick logic with
the ports, which is a floorplan of its own.
