Shebelle-CVE integration notes
==============================

The engine is one hard block, ``cve_top``, of 390 x 260 um on ASAP7, which
holds four hardened copies of the cascade partition. It sits after the
binner in the shadow pipeline, takes triangles and tile commands on its north
edge, returns finished tiles on its south edge and is set up over APB on its
west edge. Every port, word format and register is specified in the
Shebelle-CVE interface. These notes say what the block expects of the logic
and software around it.

Port timing
-----------

Each core-clock budget below is the time that the logic and wires outside the
block may take, in both directions, out of the 0.740 ns period. It counts
from the mean clock arrival at the block's port registers, which is built to
640 ps from the ``clk`` pin (see Clocks and resets).

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Budget outside the block
   * - ``tri_*``
     - north
     - ``clk``
     - 400 ps
   * - ``cmd_*``
     - north
     - ``clk``
     - 330 ps
   * - ``drain_*``
     - south
     - ``clk``
     - 370 ps
   * - ``apb_*``
     - west
     - ``pclk``
     - 4 ns
   * - ``scan_*``
     - south
     - every clock at 10 ns in shift
     - set for shift only

The block was timed with every input driven by ``BUFx4_ASAP7_75t_L`` and
every output loading 10 fF. A stronger load or a weaker driver needs a new
timing run.

Binner
------

Triangles may come every cycle, and the block takes at most one per 4
cycles. ``tri_ready`` also falls while a triangle waits for older fetches of
its slot (below).

Tile commands form tiles for each cascade: one TILE, any number of RECORDs
and one END. Commands for different cascades may be interleaved freely, and
they should be, because a full command FIFO of one cascade holds
``cmd_ready`` low for all four. A RECORD or END outside a tile and a command
of kind 3 are discarded.

Passes follow two rules:

- Every cascade gets a TILE with ``pass_start`` set in every pass.
- The pass-start command of pass p+1 for any cascade is sent only after the
  pass-start commands of pass p for all four.

The block orders reuse of parameter-buffer slots itself. A RECORD command
names the content that the last triangle accepted for that slot wrote before
the command was accepted, and a triangle and a command accepted in the same
cycle count with the command first. The binner may therefore write a slot
again as soon as it has sent every command that names the old content.

The configured rate holds in steady state only within three bounds, each
counted at 16 samples per cycle:

.. list-table::
   :header-rows: 1

   * - Bound
     - Each tile, triangle or record must give
   * - Drain port
     - at least 384 cycles of raster work per tile (six layers of 64 blocks)
   * - Triangle rate
     - at least 16 blocks per triangle over all tiles and cascades
   * - Command rate
     - at least 4 blocks per RECORD command

The binner resets its interface state with ``rst_n``, which it shares with
the block. While ``rst_n`` is asserted, and until the block has loaded its
configuration after it, ``cmd_ready`` is low. ``tri_ready`` does not wait for
the configuration.

Drain receiver
--------------

A tile leaves as 96 beats of 256 bits, with ``drain_last`` on the last and
``drain_cascade`` constant over the tile. Each cascade's tiles leave in the
order of their END commands, and tiles of different cascades leave whole, in
rotation among those that are finished. The receiver should keep
``drain_ready`` high, because the port is busy most of the time at the full
rate and every stalled cycle lowers it. The receiver resets its interface
state with ``rst_n``, and a tile cut short by ``rst_n`` is never continued.

Software
--------

After ``preset_n`` and ``rst_n`` the block loads the APB reset values into
every cascade by itself. ``STATUS.core_wait`` is set while the core is in
reset or waits for its configuration.

To set up a pass:

1. Write ``STEP[c]``, ``INV_STEP[c]`` and ``ORIGIN[c]`` for each cascade and
   ``CLEAR_DEPTH``. ``INV_STEP[c]`` must be ``round(2^24 / step)`` or larger,
   or covered samples at the edge of a bounding box are not drawn.
2. Write ``CTRL`` with ``commit`` set.
3. Wait for ``STATUS.busy`` to clear. A write to ``CTRL`` while it is set
   waits in its access phase.

The committed set takes effect at the next pass. The first pass-start
command of a pass fixes the most recent commit for all four cascades, and a
commit made during a pass waits for the pass after it. A new clear depth
applies, like the rest of the set, from the pass-start TILE, and a tile begun
before it keeps the clear depth it started with.

``EVAL[c]`` and ``SPAN[c]`` count from the end of ``rst_n`` and are copied to
APB at the end of each transfer. Writing ``CTRL`` with ``snapshot`` set
refreshes them without a commit. The sustained rate of cascade c is
``SAMPLES x EVAL[c] / SPAN[c]``, and both counters stop at 2^32 - 1.

``preset_n`` alone returns the APB registers to their reset values, while
the core goes on with the sets it already holds. Software should write and
commit its set again, since a later ``rst_n`` would load the reset values.

Clocks and resets
-----------------

``clk`` enters at the middle of the north edge and ``pclk`` (100 MHz,
asynchronous) on the west edge. The block's tree is built to a target
insertion delay of 640 ps at SS at its port registers, between 610 and 640
ps, to match the neighbouring raster clusters, with at most 640 ps and 120 ps
of skew over every sink. The binner's and the drain receiver's port
registers must be clocked at the same 640 ps for the budgets above to hold.
Hold is checked at FF with the same tree.

The block gates its own clock at each partition's clock entry and at each top
unit, so ``clk`` may run between passes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n`` alone
     - 40 ns and 16 ``clk`` cycles
   * - ``preset_n`` alone
     - 40 ns
   * - both
     - 40 ns and 16 ``clk`` cycles, overlapping by as much

Both resets are asserted asynchronously, at any time and in any order, with
both clocks running. The Shebelle-CVE plan (section Resets) derives these
lengths.

Scan
----

There are 40 chains of at most 1,500 flops. Bits 8c to 8c+7 of ``scan_in``
and ``scan_out`` belong to cascade c, and bits 32 to 39 to the top. In shift
mode every clock runs at 10 ns and ``scan_en`` is 1, which also holds every
clock gate open. ``scan_en`` must be 0 in functional mode. Only shift is
timed, and the block comes with no capture mode or test patterns. Chain
lengths are read from the delivered netlist.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. M8 and M9 carry only its power
mesh, so no chip wire may cross the block above M7. The mesh is fed from bump
sites on M9 of 16 x 16 um, on a 60 um grid for each rail, with the ``VSS``
grid offset by half a pitch in both directions, about 28 sites a rail. The
static drop budget of 3% per rail (1.0% inside a partition, 2.0% at the top)
counts from these sites, so the chip must bring the supply to them at its
nominal value.

At full load the block is estimated at about 240 mW, 0.34 A at 0.70 V and
about 15 mA a site. The SRAM models carry no power, so these figures use 1.5
mW for each 64x64 register file and 4 mW for each 256x128 SRAM, and they are
estimates. Standard-cell power in idle is held to 15% of full load.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. None is kept in the
repository.

.. list-table::
   :header-rows: 1

   * - View
     - Scope
   * - GDS
     - ``cve_top`` with the partitions merged in, and ``cve_cascade``
   * - LEF
     - abstract of ``cve_top`` for placement, and of ``cve_cascade``
   * - Liberty
     - ``cve_top`` at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - Netlist
     - final Verilog of each level, with the scan chains
   * - SPEF
     - each level
   * - SDC
     - ``func`` and ``shift``

The kit's views of both SRAMs are typical only, so every delay in the
Liberty views that passes through an SRAM is an estimate, derated by 10%.

The withdrawn 128x64 register file and the instances that replace it are
listed in the Shebelle-CVE plan, section Memory change record.
