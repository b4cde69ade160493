Global route without overflow
=============================

On the layouts of ``f14d434`` the global route overflowed its reserve at
both levels, and the detailed route then cleared every edge. The top's
route ended at 766 tracks over the reserve before repair and 2,617 after,
the partition's at 639 and 854. Every edge had free tracks. The trials
below ran the flow's stages from placement or from the clock tree on the
netlists of ``9cd6ec6`` (before the RTL fix) and ``d1633ec``, with 4 to 8
threads, and judged each idea at global route. The overflow figures are
tracks over the reserve, as the router reports them, and "after repair" is
the route that the detailed route would start from.

Causes
------

The congestion map of the top put most of the overflow in two places. The
first was the pin edges of the lower banks, where the banks' 270 pins a
macro escape on M4 and turn into the 20 um channels. The second was the
lower half of the crossbar band below the die centre, where nets from one
bank channel to the other cross over the back-to-back macros on M6 (M1 to
M4 are blocked over a ``fakeram_256x128``). The partition's overflow sat
over the south row of depth macros at slices 4 and 5. Its tile port, at
the south end of the pin edge next to that row, pulled the drain's logic
into the south-east, and the slices' read data ran to it over the macros
on M4 and M6.

After the structural changes, a few single-track edges stayed over the
reserve in every trial, always in the gcell beside a macro's pin edge. The
global router's gcells are 0.57 um wide, and the macros' pin edges fell
inside them (at 0.13 um into a gcell for the partition's B macros), so the
gcell at the edge kept only a sliver of its tracks for the pins.

Changes and results
-------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Level
     - Change
     - First route
     - After repair
   * - ``f14d434``
     - top
     - as signed off (band 36 um, reserve 25%)
     - 766
     - 2,617
   * - X1
     - top
     - crossbar band 48 um
     - 323
     - 963
   * - X5
     - top
     - X1, reserve 25% on M2 and M3, 20% on M4 and M5, 15% above, and a
       fresh route of every net after repair
     - 134
     - 264 (899 incremental)
   * - X6
     - top
     - X5 and 8 um between the banks of a row
     - 102
     - 140
   * - t5
     - top
     - the new partition pins, placement density 0.50 (0.65)
     - 1
     - 3 (1 incremental)
   * - y_t
     - top
     - t5 with pin edges and band edges on the gcell grid
     - 4
     - 2 to 3
   * - ``f14d434``
     - partition
     - as signed off
     - 639
     - 854
   * - P6
     - partition
     - reserve as X5, fresh route after repair
     - 171
     - 180
   * - P8
     - partition
     - the tile port next to the fetch port
     - 20
     - 21
   * - r4
     - partition
     - P8 on ``d1633ec``, reserve 20% on M3, 15% on M4 and M5, 10% on M6,
       south row 1.08 um off the die edge
     - 2
     - 1
   * - y_p
     - partition
     - r4 with the pairs' pin edges on the gcell grid
     - 0
     - 0, and 0 router violations

Density 0.42 at the top (y2_t) and 0.66 in the partition, a halo of 2 um
round the depth macros, a 16 um pair channel, routability-driven placement
and more global-route iterations did not help. A top band of 50 um lost
110 ps of setup at global route. Lowering the reserve by five more points
on the last route took the top from 3 edges to 2, and was not kept.

The partition's tile pins now sit between the fetch and record pins, and
the record pins move to the south end of the edge. At the top the record
pins of every partition come nearer the crossbar band, which helped the
top's route too. The reserve is 25% on M2, where the cells' pins are
reached, and lower on the layers above, which carry through wires. Every
trial's detailed route finished without a violation, from routes that had
overflowed the old 25% on every layer by up to 2,617 tracks.

Open
----

The top kept 2 to 3 edges one track over the reserve in its trials, beside
the lower banks' pin edges and in the band. The route stage refuses the
detailed route while an edge stays over, unless ``signoff/pending`` lists
the level's ``route-overflow`` row, which stands for the top with this
reason. The partition needs no row. The figures of the clean build are in
the run record 2026-12-23-signoff-clean.
