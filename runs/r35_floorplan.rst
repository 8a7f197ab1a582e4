Runs r35 to r37: the bank rows on the south edge, the read logic and the channels
================================================================================

Run r34's placement reads -46.9 ps with an ideal clock, but its global
route overflowed by 4,776 after two extra iterations, with 574 of it at the
notch corner, and the clock tree stage's first global route took 50
minutes. These runs changed the floorplan of the bank rows and how placement
treats the banks' read channels. Every global route below is the same probe:
the legalized global placement, the flow's layer adjustments and two extra
iterations.

The notch corner
----------------

Every wire between the north arm and the east arm passes the notch corner.
With the bank rows stacked under the north arm (y = 30.2 to 116.6 um), only
the 4.4 um between bank 7 and the corner were open on every layer, and over
the banks only M6 runs east. Run r34's global placement overflowed there
by 702 in the 25 um cell at x = 200 to 225 um, y = 100 to 125 um, on the nets
of lanes 2 and 3, whose windows placement puts in the east arm.

Run r35 stands the bank rows on the south edge (y = 2.2 to 88.6 um), so that a
band of rows 28 um high runs between their tops and the north arm, and moves
the crossbar unit's block down by the same 28.08 um, which keeps every bank
address pin within the same reach. The control port's pins move to the east
end of the south edge, since the bank rows now cover its west part. The
corner cleared: the cells at x = 200 to 225 um read 0 to 3. The whole
design did not:

.. list-table::
   :header-rows: 1

   * - placement
     - global-route overflow
     - at the notch corner
     - x = 100 to 150 um
   * - r34, timing-driven, banks under the north arm
     - 4,393
     - 702
     - 1,509
   * - r35, timing-driven, banks on the south edge
     - 14,803
     - 0
     - 13,203

The read logic
--------------

The 1,162 nets through the overflowed cells between x = 100 and 150 um and
y = 25 and 88 um were sorted by the units of their driver and loads. 576 of
them, with 7,239 of their 18,516 crossings of those cells, run inside a bank's own read
logic. The bit select of most banks sat in read channel 2 (x = 119 to 135 um),
under the middle of the crossbar unit, which drives it: bank 0's bit select
at x = 124 um, 121 um from its macro, and bank 11's whole read register at
x = 121 um, across bank 12 from its pins at x = 85.5 um. Each such bank's 64
read nets crossed the bank columns on M6, the only free horizontal layer
over a macro.

Holding each bank's 78 read cells (read register, bit index, bit select,
read flag and read gate) beside its pins during global placement, each read
flop level with its read-data pin, did not help alone: a placement by
wirelength then overflowed by 24,893 (21,191 without the hold), because a
lane's window filled read channels 0 and 1 and its nets crossed the banks
the same way.

The channels
------------

A partial placement blockage over each read channel, which lets global
placement use 30% of its sites, kept the windows out: with the hold as
well, the same probe read 3,439, and the channels held only the banks' read
logic. Its timing-driven placement (run r36, 8 threads) then ran 2,700
iterations after its timing repair with the overflow between 0.28 and 0.31
and was stopped. Global placement in this flow ends by going back to its best
snapshot once it sees divergence, as in run r34 and in every probe here,
with or without a blockage::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0558168, HPWL increase: 40.0106%.
    [WARNING GPL-0999] Revert to iter:  357 overflow: 0.232 HPWL: 1226174943

Run r36 never tripped that test. Its cause was not found, so the flow does
not use a partial blockage. Run r37 closes each channel's middle with a
blockage for global placement only and leaves 3.5 um open beside each bank's
pins, where the held read flops and their bit select sit. By wirelength it
reads 4,432, with the channels again holding only the read logic; most of
what is left lies around the crossbar unit's block.

.. list-table::
   :header-rows: 1

   * - placement by wirelength, banks on the south edge
     - global-route overflow
   * - nothing held (r35's floorplan)
     - 21,191
   * - read logic held
     - 24,893
   * - read logic held, channels at 30% of their sites
     - 3,439
   * - read logic held, channels open 3.5 um beside the pins (r37, the flow)
     - 4,432
   * - banks under the north arm (r34's floorplan), for comparison
     - 12,275

Run r37
-------

Run r37 is the committed flow (commit bcfe26d) on 8 threads. Its
timing-driven global placement ended as r34's did, back at its best
snapshot::

    [WARNING GPL-0999] Revert to iter:  360 overflow: 0.226 HPWL: 1156016151

The global route of its legalized global placement::

    M2             1132320        550816           48.64%             6 /  1 / 1596
    M4             1187702        540803           45.53%             4 /  1 / 473
    M6             1129063        401347           35.55%             5 /  0 / 1039
    Total          7310753       2535538           34.68%            16 / 11 / 3159

.. list-table::
   :header-rows: 1

   * - global placement, timing-driven
     - global-route overflow
     - at the notch corner
     - x = 75 to 150 um, y = 50 to 125 um
   * - r34
     - 4,393
     - 702
     - 1,722
   * - r37
     - 3,159
     - 30
     - 2,890

The corner stays clear, and the demand fell by 5% (2,535,538 against
2,665,294 tracks). What is left lies around the crossbar unit's block, now
in the band, and is the next thing to work on. ``r37_global.png`` shows the
global placement: the read channels hold only the strips of read logic
beside the pins, and the unit's held flops stand in the band above the
banks.

After repair and legalization, r37's placement reads -62.0 ps at SS with
the placement's 90 ps of uncertainty (r34: -106.9 ps). With an ideal clock and
the specification's 30 ps it reads -2.0 ps, TNS -2.0 ps, on one endpoint
(r34: -46.9 ps, TNS -0.28 ns, 46 endpoints)::

    1     -2.0  core_rst_n -> list_ready

That path runs through the reset synchronizers' scan bypass, which exists
only because the flow's constraints leave ``scan_mode`` free; the functional
mode holds it at 0. Every path of the core meets at placement.

Not done: no clock tree, route or sign-off has run on the new floorplan.
