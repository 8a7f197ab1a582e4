Run r12: hold and slew margins at global route, stopped by congestion
=====================================================================

Run r10's sign-off left, beside the grant loop's setup, three hold misses and
377 slew pins. Two of the hold misses were on paths that carry nothing in
their mode: a lockup latch's SI path in functional mode (-9.5 ps) and the
control bridge's held address in shift mode (-3.9 ps). The third was one
segment-buffer data input (-0.9 ps at FF), and the slew pins were weak drivers
on 45 to 85 um nets that the global route's repair had passed on its own
estimate, which extraction read up to 24% higher. Commit 95dceb4 gave the
modes their exceptions (DR42), raised the hold margin of the global route's
repair from 10 to 15 ps, and had its slew and capacitance repair aim 20% under
the limits.

Run r12 is ``make gds NUM_THREADS=8`` on a clean clone of 95dceb4, moved to
489ec3b (32 router passes) before any stage that it changes. Synthesis gave a
netlist byte-identical to r09's, and placement and the clock tree gave r11's
figures, since r11 ran the same placement script from the same scan database.

.. list-table:: r11 against r12 at global route (SS setup, FF hold, ps)
   :header-rows: 1

   * - step
     - r11 (10 ps hold margin, no slew margin)
     - r12 (15 ps, 20%)
   * - slew and capacitance repair
     - 44 slew and 2 capacitance misses, 85 buffers in 44 nets
     - 193 slew and 5 capacitance misses, 357 buffers in 192 nets
   * - setup after repair
     - -49.0, TNS -3.3 ns
     - -36.3, TNS -2.2 ns
   * - hold repair
     - 3,325 endpoints, 5,095 buffers (+1.1% area)
     - 6,505 endpoints, 8,592 buffers (+1.8% area)
   * - global route after repair
     - no overflow
     - ``[ERROR GRT-0116] Global routing finished with congestion``

The hold repair took about 100 minutes and 3,497 more buffers than r11's,
since many scan and macro paths sit between 10 and 15 ps of hold slack. The
incremental global route after it then stopped with congestion, and the stage
failed before writing its database. The flow went back to 10 ps of hold margin
(edc60ae), and the 0.9 ps macro input stays open. The slew margin and the mode
exceptions stay.

The new constraints were also read on r09's final layout
(``signoff run --only slack,constrained,exceptions``, 6 cores): hold reads
-0.9 ps in both modes, on the segment-buffer input alone, and the lockup and
held-word paths no longer miss. Setup is unchanged at -128.0 ps. The first
version of the functional mode's lockup exception was a false path, which
sign-off's constraint check rejects as an unbounded crossing; CI's early
sign-off found it, and it is now a one-period bound without clock latency
with no hold check (8946330).

Run r14: the slew margin alone
------------------------------

Run r14 ran the global route stage of commit edc60ae (10 ps hold margin, the
20% slew and capacitance margin) on r12's tree database, on 8 threads,
outside make. The slew repair gave r12's figures (357 buffers in 192 nets,
setup -36.3 ps after repair), and the hold repair fixed 3,323 endpoints with
5,101 buffers, as r11's did with 5,095. The incremental global route after
it again stopped with ``[ERROR GRT-0116] Global routing finished with
congestion``. r11 differs from r14 only in the slew margin and passed, so the
272 further buffers of the margin are taken as the cause, and the margin was
taken out. The flow's global route stage is now r11's, with the mode
exceptions, which remove hold repair from the lockup latch's path only. The
congested regions were not read, since the stage failed before its reports.
