Global route of the top, third attempt
======================================

The top's global route has kept a few gcell edges one track over its
reserve after repair since the floorplan changes of run record
2026-12-23-route. This run looked for the cause on the release 1.1 top and
changed the floorplan for it. The top was synthesized again from the RTL of
``76f5d48`` (its netlist changed with the synchronizers of release 1.1), and
the partition was taken from the clean build of ``9788b1c``, whose netlist
the new synthesis matched byte for byte. Every layout ran with 4 threads.
"The first build" below is ``make build/cve_top/6_route.odb`` at
``76f5d48``, and "the pairs build" the same command at ``3941d60``. Both
detailed routes ended with 0 violations and 0 wiring faults.

Three attempts
--------------

The first attempt (run record 2026-12-23-route, trials X1 to X6 and t5)
widened the crossbar's band to 48 um, set the reserve by layer with a fresh
route after repair, put 8 um between the banks of a row, moved the
partition's record pins nearer the band and lowered the placement density
to 0.50. That took the route after repair from 2,617 tracks over the
reserve to 3. The second attempt (y_t in the same record) put the macros'
pin edges and the band's edges on the 0.57 um gcell grid. Its trials kept 2
to 3 edges, the clean build of ``cc99e42`` kept 10, and the first build
here kept 3. The third attempt is this one.

Cause
-----

We read the router's congestion reports, OpenROAD's congestion map of the
route after repair (its own global route on the DEF, with the same
layers and reserve) and the route guides, from which we counted the wires
that cross each gcell edge on each layer. On the first build the map was
hottest in the lower half of the band and down bank 2's channel, and the
overflowing edges lay beside the pin edges of the two inner macros of a
row: the R0 macro of bank 2 (x = 188.67 um) and the MY macro of bank 3
(x = 230.28 um). Over the three placements of that floorplan whose reports
we kept (seeds 1, 2 and 6 below), 8 of the 11 edges left after repair lay
there. Their capacity is 1 to 8 tracks, which is M6 alone, since M1 to M4
are obstructed over a ``fakeram_256x128`` and the M6 straps take the
rest::

    Horizontal congestion  capacity:4 usage:5    (229.7100, 85.5000) - (230.2800, 86.0700)
    Horizontal congestion  capacity:17 usage:18  (197.2200, 133.3800) - (197.7900, 133.9500)
    Horizontal congestion  capacity:17 usage:18  (197.7900, 133.3800) - (198.3600, 133.9500)

The guides showed M6 over the inner macros of the lower row nearly full
wherever the macros take write data (y = 70 to 107 um): 347 to 407 wires
crossed each of them there, against about 450 tracks left after the
straps. Of the 390 that crossed bank 3's low half, 80 ran from buffers in
bank 2's channel to bank 3's write pins, 62 from cells in the gap between
the banks to bank 3's high half, and 51 from bank 3's channel to bank 2's
high half. The reason is in the parameter buffer: ``write_data[127:0]``
goes to the low half of every bank and ``write_data[255:128]`` to the high
half. With the two halves of a bank facing each other, bank 2's low-half
pins face bank 2's channel and bank 3's face bank 3's, 62 um apart, so
every write bit joins two channels across two macros. The shortest tree
crosses at the height of the pins, on the one layer that is left, and a
pin, whose gcell lies inside the macro, must leave it on the same tracks.

Moving the pin edges 0.1 um into the channel's gcell, so that each pin
lies in a gcell of the channel, did not help (0, 41 and 5 edges over three
placements with the first build's pairing, 3, 8 and 2 with the new one),
so the pin edges stay on the grid.

Change
------

The macros are now paired by half of the record, not by bank. A row holds
two pairs: the low halves of its two banks face each other across the west
pair channel, and the high halves across the east one. Bank 0 (2) is MY on
the west of each pair and bank 1 (3) R0 on the east, so every macro is
still R0 or MY with its pins facing a channel, and the outline, channels,
band, gap and pin-edge grid are as before. A write bit now reaches both
banks of a row from one channel. The read data of the four banks meet in
the band in front of the channel of their half, where the crossbar
selects them. Only ``flow/floorplan_cve_top.tcl`` and
``flow/config/cve_top.tcl`` changed (``3941d60``).

Results
-------

.. list-table:: Each build on its own placement
   :header-rows: 1

   * - Figure
     - First build
     - Pairs build
   * - First route, demand over capacity before the congestion rounds
     - 13,778 tracks on 9,105 edges
     - 9,608 tracks on 5,887 edges
   * - First route, edges over the reserve
     - 2
     - 0
   * - Incremental route after repair
     - 23 edges
     - 4 edges
   * - Fresh route after repair (the detailed route's start)
     - 3 edges, 1 track each
     - 1 edge, 1 track
   * - Share of the die the router expects detailed routing cannot fill
     - 1.7%
     - 0.3%
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Cells and cell area at the route stage
     - 64,618, 8,800.5 um2
     - 61,182, 8,534.0 um2
   * - Setup at SS and hold at FF, ``6_route.rpt``
     - +11.8 ps, +8.9 ps
     - -4.8 ps (TNS -65.8 ps), +8.9 ps
   * - Setup and hold after the ECO stage, ``6_eco.rpt``
     - +14.6 ps, +7.6 ps
     - +9.4 ps, +5.3 ps

The first build's ECO stage ran on a copy of its routed layout, rebuilt
from its own clock tree stage. The pairs build went on to the finished
database, where the flow gate passed (setup +9.43 ps at SS, hold +5.32 ps
at FF, 0 router violations), and the floorplan check passed.

One placement decides too little here, since a small change moves the last
edges from one gcell to the next. We therefore placed each floorplan six
times, in copies of the flow that gave the first global placement the
placer's seeds 1 (the flow's own) to 6, and ran the route stage up to the
route after repair:

.. list-table:: Edges over the reserve after repair, and setup in ``6_route.rpt``
   :header-rows: 1

   * - Seed
     - First build's floorplan
     - Pairs
   * - 1
     - 3 edges, +11.8 ps
     - 1 edge, -4.8 ps
   * - 2
     - 6 edges, stopped at the global route (-114.0 ps)
     - 0, +3.9 ps
   * - 3
     - 1 edge, +3.4 ps
     - 0, +5.2 ps
   * - 4
     - 2 edges, +16.1 ps
     - 0, +3.3 ps
   * - 5
     - 3 edges, +1.3 ps
     - 0, +15.4 ps
   * - 6
     - 2 edges, not routed
     - 3 edges, not routed

Over these placements the router's share of the die it cannot fill was
1.2% to 2.0% with the first build's pairing and 0.2% to 0.3% with the new
one. The setup slack at the route stage varies more between placements
than between the floorplans, and the build's own placement gives the pairs
their worst figure. Its failing path runs from ``tri_data[152]`` through
four hold buffers into ``u_tri_setup.entry_vertices[136]``, whose clock
arrives 81 ps before the port reference, and does not pass the banks.

Variants of the pairs did worse than the pairs as committed, each over
three placements unless noted: the upper row low-high and the lower row
high-low (4, 5, 5), pair channels of 22.8 um with a 3.6 um gap (1, 3, 1),
channels of 21.66 um (1, 3, 4), gaps of 0.76 um (1, 2, 17) and 11.02 um
(3, 2, 7), a band of 50.7 um (4, 4, 2), and the lower row 1.68 um (4, 1, 8)
or 3.41 um lower (0, 1, 4, 2, 2, 8 over six). A placement blockage of 35%
density over the band in front of each pair channel could not be placed,
since the fixed tap cells under it fail the placement check.

What is left
------------

The edge left on the pairs build lies in the band in front of the low
halves' pair channel, and the three of placement 6 in the same band and in
the mouth of that channel below it::

    Vertical congestion  capacity:30 usage:31  (178.4100, 133.3800) - (178.9800, 133.9500)

There the read data of four banks, the write data on its way to the lower
row and the crossbar's own nets all cross the lower half of the band. The
guides give 223 to 237 wires per 5 um of width on M3, M5 and M7 over that
channel at y = 133.4 um, out of about 263, against about 100 over the gap
between the pairs. The first route of the pairs build was clean; the edge
appears after the route stage's repair, which inserted 4,202 buffers. The row
``cve_top-route-overflow`` stays in ``signoff/pending`` with this figure,
after three attempts.

Not run or not checked: the sign-off (so the static drop with the macros
in their new places, DRC and LVS), equivalence, and the partition, which
is unchanged. The power grid is unchanged. The macro positions in
``doc/memory_change.rst`` and ``doc/integration.rst`` and the plan's
description of the column are now out of date, so ``make
check-memory-change`` fails until the memory change record is written
again from the finished layouts.

On the release 1.2 build
------------------------

The release 1.2 netlist (release 1.1 in the RTL, the flow's restated output
budgets, the top's clock closure and the recovery stage) was placed with
both floorplans by the flow's own seed. With the banks paired by bank the
route after repair kept 2 edges, one track each (the one left in
``6_congestion.rpt``: capacity 8, usage 9, horizontal, at (188.1, 76.4) um
beside the inner pin edge of the lower row's west bank).
With the macros paired by record half it kept 4. The release 1.2 build
therefore keeps the banks as they were, and ``cve_top-route-overflow``
stays in ``signoff/pending`` with 2 edges, after three attempts.

.. list-table::
   :header-rows: 1

   * - Floorplan (release 1.2 netlist, seed 1)
     - Edges after repair
     - Setup at global route after repair
   * - Banks paired by bank (kept)
     - 2
     - +9.4 ps
   * - Macros paired by record half
     - 4
     - +9.1 ps
