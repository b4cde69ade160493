Shebelle-CVE integration notes
==============================

The engine is one hard block, ``cve_top``, on ASAP7. It holds four copies of
the hardened cascade partition ``cve_cascade`` at its corners and the shared
units and parameter buffer in a column between them. It sits after the
binner in the shadow pipeline, takes triangles and tile commands on its north
edge, returns finished tiles on its south edge and is set up over APB on its
west edge. Every port, word format and register is specified in the
Shebelle-CVE interface. These notes say what the block is as built and what
it expects of the chip, the logic and the software around it.

Every figure below comes from the clean build of commit ``76c74ad`` and its
``make signoff`` (run record 2026-12-23-signoff-release). In that run both
levels gave SIGNOFF PASS (the partition on 29 checks, the top on 30), and
the hierarchy clock, flat timing, idle-power, Vt, utilization, scan shift
and reset-from-X checks all passed, each with its broken case failing as it
must. Both release runs and ``make handoff`` followed on the same layouts.
Each table names the check or file that gave it.

Outline and pins
----------------

.. list-table:: Outlines, from the sign-off of each level (2026-12-23-signoff-release)
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Layers
   * - ``cve_top``
     - 418.176 x 278.760 um
     - 414.072 x 274.590 um
     - signals M1 to M7, power mesh on M8 and M9
   * - ``cve_cascade``
     - 136.512 x 133.380 um
     - the whole die
     - signals and power M1 to M6

The block uses every layer from M1 to M9, so no chip wire may cross it. The
partitions are placed with their origins at (0, 145.344) as R0
(``u_cascade0``), (281.664, 145.344) as MY (``u_cascade1``), (0, 0.036) as MX
(``u_cascade2``) and (281.664, 0.036) as R180 (``u_cascade3``), so every
partition's pin edge faces the column. The column holds the eight
parameter-buffer macros (``fakeram_256x128``, 16.72 x 84 um) in two rows at
y = 31.152 and 163.632 um, which leaves a band of 48.48 um across the die
centre for the crossbar. The two macros of a bank stand 20.52 um apart and
the two banks of a row 8.17 um apart, from x = 151.43 to 267.52 um.

The top has 751 signal pins. Pins on the north and south edges alternate
between M5 (0.024 x 0.24 um) and M7 (0.032 x 0.32 um), and those on the west
edge between M4 (0.24 x 0.024 um) and M6 (0.32 x 0.032 um). Spans are
between the outermost pin centres, measured from the die's south-west
corner along the edge. The east edge has no pins.

.. list-table:: Top pins, from the finished layout of ``76c74ad`` (7_final.def)
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Span
   * - north
     - ``tri_valid``, ``tri_ready``, ``tri_data``
     - 258
     - x 149.6 to 208.5 um
   * - north
     - ``clk``, ``rst_n`` (M5)
     - 2
     - x 209.1 um, the middle of the edge
   * - north
     - ``cmd_valid``, ``cmd_ready``, ``cmd_data``
     - 66
     - x 210.0 to 268.2 um
   * - south
     - ``drain_valid``, ``drain_ready``, ``drain_cascade``, ``drain_last``,
       ``drain_data``
     - 261
     - x 149.7 to 240.3 um
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 81
     - x 240.6 to 268.5 um
   * - west
     - ``apb_*``, ``pclk``, ``preset_n``
     - 83
     - y 134.5 to 144.3 um, in the channel between ``u_cascade2`` and
       ``u_cascade0``

The north and south pins lie between the partitions, whose edges facing the
column are at x = 136.5 and 281.7 um. The west pins lie in the 11.93 um
channel from y = 133.416 to 145.344 um.

In its own frame the partition has all 665 signal pins on its east edge on
M4 (0.24 x 0.024 um), with ``clk`` at y = 66.7 um, the middle of the edge.
South of the clock pin come the fetch, tile, record and scan pins, in that
order.

.. list-table:: Partition pins, east edge, from the finished layout of ``76c74ad`` (7_final.def)
   :header-rows: 1

   * - Interface
     - Pins
     - Span
   * - ``tcmd_*``
     - 19
     - y 122.3 to 132.1 um
   * - ``cfg_*``
     - 97
     - y 69.1 to 121.7 um
   * - ``stat_*``
     - 2
     - y 68.0 to 68.6 um
   * - ``rst_n``
     - 1
     - y 67.5 um
   * - ``clk``
     - 1
     - y 66.7 um
   * - ``fetch_*``
     - 12
     - y 64.8 to 66.1 um
   * - ``tile_*``
     - 259
     - y 33.9 to 64.7 um
   * - ``record_*``
     - 257
     - y 3.1 to 33.7 um
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - y 1.1 to 3.0 um

Clocks
------

``clk`` is the core clock (0.740 ns, 1.35 GHz at SS) and ``pclk`` the APB
clock (10 ns, asynchronous). The specification asks for an insertion delay of
640 ps through the hierarchy and at most 120 ps of skew, to match the
neighbouring raster clusters, and the plan asks for our port registers at
610 to 640 ps at SS for that reason. The tree is built to that window. A
common delay of six ``BUFx4`` stages between the ``clk`` port and the root
buffer carries every sink of the engine, and the ECO stage trims the top's
own clock buffers and those stages on the routed extraction (see the
Shebelle-CVE plan, section Clocks). The figures below are arrival times from
the ``clk`` or ``pclk`` pin, in ps.

.. list-table:: Clock insertion of ``76c74ad`` (2026-12-23-signoff-release)
   :header-rows: 1

   * - Point
     - SS
     - TT
     - FF
     - Source
   * - ``clk`` port registers of the top, mean (482 registers)
     - 577.5
     - 430.3
     - 345.9
     - top sign-off, ``clock_arrival_clk_func_*``
   * - largest distance of one of them from that mean
     - 7.6
     - 7.6
     - 7.8
     - top sign-off, clocks, ``port_skew/func/*/clk``
   * - ``pclk`` port registers, mean (887 registers)
     - 159.5
     - 120.1
     - 97.8
     - top sign-off, ``clock_arrival_pclk_func_*``
   * - ``clk`` port registers, flat through the hierarchy (468 registers)
     - 611.3 to 622.8, mean 616.1
     - not measured
     - not measured
     - hierarchy clock check, port registers
   * - partition clock pins
     - 300.9 to 326.4
     - not measured
     - not measured
     - hierarchy clock check, partition-pin
   * - partition pin to the partition's own port registers, mean (714 registers)
     - 260.6
     - 192.1
     - 154.0
     - partition sign-off, ``clock_arrival_clk_func_*``
   * - partition pin to its latest sink
     - 297.0 to 299.3
     - not measured
     - not measured
     - hierarchy clock check, partition-insertion
   * - latest sink of the engine
     - 634.5
     - not measured
     - not measured
     - hierarchy clock check, insertion
   * - spread over all 42,379 sinks of the engine
     - 69.6
     - not measured
     - not measured
     - hierarchy clock check, skew

The hierarchy clock check passed every row, including the port-register
window (0 of 468 outside 610 to 640 ps). It runs in functional mode at SS
only, so no log of this run has the flat arrivals, the partition pins or the
engine's spread at TT or FF. It takes the late arrival with the 5% derate,
over a slightly different set of port registers (468 against 482), so its
figures lie above the sign-off's. The window is judged on the hierarchy
check's arrivals. The sign-off's own mean (577.5 ps at SS) is not held to
it.

The block gates its own clock at each partition's clock pin and at each top
unit, so ``clk`` may run between passes. Both clocks must run while either
reset is asserted.

Port timing
-----------

Each budget is the time that the logic and wires outside the block may take
out of the cycle, before an input reaches its pin or after an output leaves
it. It counts from the mean clock arrival at the top's own port registers
of that clock, at each corner (577.5 ps for ``clk`` at SS in the top's
sign-off, see Clocks), and not from the clock pin. The partitions' registers
are left out of that mean, in the top's sign-off, where the partitions are
macros, and in the flat timing check alike. The minimum is 0 for every
port, so hold is checked with no time outside the block. The budgets are set
in ``constraints/cve_top.func.sdc`` and ``constraints/cve_top.shift.sdc``.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - ``tri_*``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``cmd_*``
     - ``clk``
     - 330 ps
     - 330 ps
   * - ``drain_*``
     - ``clk``
     - 370 ps
     - 370 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 4 ns
   * - ``scan_in[38:0]``, ``scan_out[38:0]``
     - ``clk``
     - 100 ps
     - 3 ns
   * - ``scan_in[39]``, ``scan_out[39]``
     - ``pclk``
     - 100 ps
     - 3 ns

``rst_n`` and ``preset_n`` are asynchronous, and inside the block each path
from them is bounded to one core period. ``scan_en`` is held constant in each
mode. The block was timed with every input driven by ``BUFx4_ASAP7_75t_L``
and every output loading 10 fF. A weaker driver or a larger load needs a new
timing run.

Every mode and corner passed in this run, in both sign-offs and flat, so
every port meets its budget. The least setup margin of the top at SS is on
the triangle port, where its sign-off reads +16.9 ps from ``tri_data[23]``
into ``u_tri_setup.entry_vertices[7]``. Over the whole engine the flat
timing check reads +15.57 ps at SS. The least hold margin is at FF, +8.1 ps
in the top's sign-off and +8.14 ps flat.

.. list-table:: Timing of ``76c74ad`` (2026-12-23-signoff-release), worst slack in ps
   :header-rows: 1

   * - Check
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - top sign-off, functional
     - +16.9
     - +21.0
     - +153.9
     - +8.1
   * - top sign-off, shift
     - +199.0
     - +21.0
     - +465.2
     - +8.1
   * - partition sign-off, functional
     - +15.9
     - +19.5
     - +193.2
     - +8.6
   * - flat timing, functional
     - +15.57
     - +19.52
     - +153.97
     - +8.14
   * - flat timing, shift
     - +198.52
     - +19.52
     - +465.01
     - +8.14

These budgets hold only where the neighbours' port registers are clocked at
the same time as ours. The raster clusters are clocked at 640 ps at SS, and
through the hierarchy our port registers arrive at 611.3 to 622.8 ps (mean
616.1 ps), 23.9 ps earlier on the mean. Fed from the same point of the chip's
tree, a neighbour will launch into our inputs up to 28.7 ps late, which comes
out of its budget, and capture our outputs as late, which comes out of its
hold margin. Both lie inside the 30 ps of the 610 to 640 ps window, so the
chip's tree can feed our ``clk`` pin from the same point as the neighbours'
clock pins. Their arrivals at TT and FF are not known here.

Resets
------

``rst_n`` resets the core and ``preset_n`` the APB registers. Both may be
asserted at any time, asynchronously and in any order, with both clocks
running, and each must be held for at least its minimum length. With a
``clk`` period above 2.3 ns, ``preset_n`` is asserted only together with
``rst_n``, because a configuration load already under way in the core can
then end after the ``pclk`` edge at which ``preset_n`` resets the committed
set.

.. list-table:: Reset lengths, from the Shebelle-CVE plan (section Resets)
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - 40 ns and 16 ``clk`` cycles
     - all core work and both tile buffers of every cascade, the counters,
       the pass state and the core side of each crossing
     - the APB registers and the records in the parameter buffer (a
       triangle in setup when ``rst_n`` falls may or may not be written)
   * - ``preset_n`` alone
     - 40 ns
     - the APB registers and the APB side of each crossing
     - the configuration that the core holds and all core work
   * - both
     - 40 ns and 16 ``clk`` cycles, overlapping by as much
     - all of the above
     -

At power-up both resets are asserted together for that length and released
in either order. While ``rst_n`` is asserted, and until its release has been
synchronized, ``tri_ready``, ``cmd_ready`` and ``drain_valid`` are low, and
``apb_ready`` is low while ``preset_n`` is asserted. After ``rst_n`` the core
asks the APB side for its committed set and loads it into every cascade.
``cmd_ready`` stays low and ``STATUS.core_wait`` stays set until that load is
done, while ``tri_ready`` does not wait for it. After ``preset_n`` the set is
the reset values.

The testbench's reset run (``test=reset``) applies ``rst_n`` alone and
``preset_n`` alone in mid-traffic, both together at their minimum length,
and each at every point of a commit's transfer. It passed in both sign-offs
of ``76c74ad`` on the RTL and on the synthesized and finished netlists.

The binner and the drain receiver share ``rst_n`` and reset their own
interface state with it. A tile cut short at the drain port by ``rst_n`` is
never continued. ``preset_n`` alone returns the APB registers to their reset
values while the core goes on with the set it holds, so software should
write and commit its set again, since a later ``rst_n`` would load the reset
values.

Binner
------

Triangles may be offered every cycle. An entry register holds one triangle
ahead of the setup, which starts one every 4 cycles, so two triangles can be
accepted 3 cycles apart, and any m+1 take at least 4m-1 cycles.
``tri_ready`` also falls while a triangle waits for an older fetch of its
slot (below).

Tile commands form tiles for each cascade: one TILE, any number of RECORDs
and one END. Commands for different cascades may be interleaved freely, and
they should be, because a full command FIFO of one cascade holds
``cmd_ready`` low for all four. A RECORD or END outside a tile and a command
of kind 3 are discarded.

The binner must keep two pass rules:

- Every cascade gets a TILE with ``pass_start`` set in every pass.
- The pass-start command of pass p+1 for any cascade is sent only after the
  pass-start commands of pass p for all four.

The block orders the reuse of parameter-buffer slots itself. A RECORD
command names the content that the last triangle accepted for that slot
wrote before the command was accepted, and a triangle and a command accepted
in the same cycle count with the command first. The binner may therefore
write a slot again as soon as it has sent every command that names the old
content.

The configured rate holds in steady state only within three bounds, set by
the drain port and the two input ports. A block of 16 samples takes
16 / ``SAMPLES`` cycles, and the ``SAMPLES`` register reads 4 in this build.

.. list-table:: Workload bounds
   :header-rows: 1

   * - Bound
     - Each tile, triangle or record must give
     - At ``SAMPLES`` = 4
   * - Drain port
     - 384 cycles of raster work per tile, or 24 x ``SAMPLES`` blocks
     - 96 blocks per tile (1.5 layers of 64 blocks)
   * - Triangle rate
     - ``SAMPLES`` blocks per triangle, over all tiles and cascades
     - 4 blocks
   * - Command rate
     - ``SAMPLES`` / 4 blocks per RECORD command
     - 1 block

The top's sign-off of ``76c74ad`` ran the sustained workload at 4.0 of 4
samples per cycle in every cascade (``EVAL`` and ``SPAN`` both 14,336 in
each, sustained-rate goal with sustained fraction 1.0).

Drain receiver
--------------

A tile leaves as 96 beats of 256 bits, with ``drain_last`` on the last and
``drain_cascade`` constant over the tile. Each cascade's tiles leave in the
order of their END commands, and tiles of different cascades leave whole, in
rotation among those that are finished. The receiver should keep
``drain_ready`` high, because the port is busy most of the time at the full
rate and every stalled cycle lowers it.

Software
--------

After both resets the block loads the APB reset values into every cascade by
itself. To set up a pass:

1. Write ``STEP[c]``, ``INV_STEP[c]`` and ``ORIGIN[c]`` for each cascade and
   ``CLEAR_DEPTH``. Software must give ``INV_STEP[c]`` as
   ``round(2^24 / step)``, or covered samples can be left undrawn.
2. Write ``CTRL`` with ``commit`` set.
3. Wait for ``STATUS.busy`` to clear. A write to ``CTRL`` while it is set
   waits in its access phase.

The testbench sets up every pass with these three steps, and all ten of its
runs passed in both sign-offs of ``76c74ad``.

The committed set takes effect at the next pass. The first pass-start
command of a pass fixes the most recent commit for all four cascades, and a
commit made during a pass waits for the pass after it. A new clear depth
applies from the pass-start TILE like the rest of the set, and a tile begun
before it keeps the clear depth it started with.

``EVAL[c]`` and ``SPAN[c]`` count from the end of ``rst_n`` and are copied to
APB at the end of each transfer. Writing ``CTRL`` with ``snapshot`` set
refreshes them without a commit. The sustained rate of cascade c is
``SAMPLES x EVAL[c] / SPAN[c]``, and both counters stop at 2^32 - 1.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.70 V typical. It takes
it from bump sites of 16 x 16 um on M9, where each site is a set of pins on
its own rail's M9 straps within the footprint. The sites stand on a 40 um
grid for each rail, and the ``VSS`` grid is offset by 20 um in both
directions.

.. list-table:: Bump sites, from the top's power grid stage and 7_final.def of ``76c74ad``
   :header-rows: 1

   * - Rail
     - Sites
     - Centres
   * - ``VDD``
     - 77 (147 pin shapes)
     - x = 9.1 + 40i um for i = 0 to 10, y = 9.4 + 40j um for j = 0 to 6
   * - ``VSS``
     - 70 (140 pin shapes)
     - x = 29.1 + 40i um for i = 0 to 9, y = 29.4 + 40j um for j = 0 to 6

The currents below are the measured power at TT divided by 0.70 V, and the
same current flows in each rail. The sign-off's full-load figure covers the
whole workload run and adds the specification's full-load estimates for the
memories (1.5 mW for each 64x64 register file and 4 mW for each 256x128
SRAM) to the power of the kit's memory views, so it is an estimate. The idle
figure comes from the workload's idle window, with the clock running and no
work, and its memory part is the kit views' leakage alone.

.. list-table:: Supply current of ``76c74ad`` (2026-12-23-signoff-release)
   :header-rows: 1

   * - Load
     - Power
     - Current per rail
     - Per site
     - Source
   * - full load, engine
     - 478.2 mW
     - 683 mA
     - 8.9 mA (``VDD``), 9.8 mA (``VSS``)
     - top sign-off, power (``power_mw``)
   * - full load, each partition
     - 108.4 mW (97.6 mW in its memories)
     - 155 mA
     - through 75 pin shapes a rail on M6
     - partition sign-off, power (``power_mw``, ``macro_power_mw``)
   * - idle, engine
     - 10.6 mW (3.3 mW in standard cells)
     - 15 mA
     - 0.2 mA
     - idle-power check

The idle-power check passed with 3.33 mW of standard-cell power idle against
57.07 mW busy, 5.84% against the limit of 15%.

The static drop limit of 3% per rail is shared between the levels, because
their drops add. It counts from the bump sites, so the chip must bring the
supply to them at its nominal value.

.. list-table:: Static drop at full load, TT, of ``76c74ad``
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Source
   * - ``cve_cascade``, from its M6 pins
     - 1.0% (7 mV)
     - 0.65% (4.52 mV)
     - 0.63% (4.43 mV)
     - partition sign-off, ir
   * - ``cve_top``, from the bump sites to the partition pins and the top's
       own cells
     - 2.0% (14 mV)
     - 1.45% (10.2 mV)
     - 0.77% (5.37 mV)
     - top sign-off, ir

Scan
----

There are 40 chains. Bits 8c to 8c+7 of ``scan_in`` and ``scan_out`` belong
to cascade c, bits 32 to 38 to the top's ``clk`` flops and bit 39 to the
APB registers, which shift on ``pclk``, so that no chain changes clock. Every
flop except the reset synchronizers is on a chain.

.. list-table:: Chain lengths, from 4_place.chains of each level of ``76c74ad``
   :header-rows: 1

   * - Bits
     - Clock
     - Length in flops
   * - 8c to 8c+6 (each partition)
     - ``clk``
     - 1,044
   * - 8c+7 (each partition)
     - ``clk``
     - 1,043
   * - 32 to 37
     - ``clk``
     - 1,267
   * - 38
     - ``clk``
     - 1,265
   * - 39
     - ``pclk``
     - 888

In shift mode both clocks run at 10 ns (100 MHz) and ``scan_en`` is 1, which
also holds every clock gate open. ``scan_en`` must be 0 in functional mode.
Only shift is timed, and the block comes with no capture mode or test
patterns.

Hand-off views
--------------

Each level's hand-off is written by ``make handoff`` from the layouts and
sign-off of the last ``make signoff``, into ``BUILD/handoff/LEVEL``, and
none is kept in the repository. It rebuilds nothing. Every file is listed
with its size and SHA-256 in ``MANIFEST.json``, together with the commit and
the sign-off run, and the target fails when a file differs from what the
sign-off and the flat timing, clock and idle-power checks read.

.. list-table::
   :header-rows: 1

   * - View
     - Serves
     - File in ``BUILD/handoff/LEVEL``
   * - layout database (ODB)
     - ECOs and new views in the project's own layout flow (the Tools
       document, section Versions, names the tool that reads it)
     - ``LEVEL.odb``
   * - DEF
     - chip floorplan and any tool that reads the placed and routed layout
     - ``LEVEL.def``
   * - GDS, the top's with the partitions merged in
     - chip assembly, DRC and LVS
     - ``LEVEL.gds``
   * - LEF abstract
     - chip floorplan and routing around the block
     - ``abstract/LEVEL.lef``
   * - Liberty at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
     - chip synthesis and timing (setup at SS, hold at FF, power at TT)
     - ``abstract/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - Verilog netlist without power pins
     - chip timing, gate-level simulation and equivalence
     - ``LEVEL.v``, the sign-off's netlist
   * - Verilog netlist with power pins
     - chip LVS with the GDS, and supply connection checks
     - ``LEVEL.pg.v``
   * - SPEF for each corner
     - flat chip timing with the block's wires
     - ``spef/LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``, the sign-off's
       extraction
   * - SDC for each mode (``func``, ``shift``)
     - the block's clocks, budgets and exceptions in chip timing
     - ``sdc/LEVEL.MODE.sdc`` as read, and ``sdc/effective/`` as resolved by
       the sign-off's timer at each corner
   * - manifest
     - proof that the views come from one build and its sign-off
     - ``MANIFEST.json``

``make signoff`` does not run ``make handoff``. On the build of ``76c74ad``
it ran after both record runs and wrote 21 files for the partition and 20
for the top. Every file matched its manifest, and every read of those files
by the sign-off runs and the flat timing check had the same hash (run record
2026-12-23-signoff-release). The top's Liberty is written
one corner a session without drivers, and no sign-off reads it, because no
level stands above the top.

Release 1.1 has a hand-off of its own, since only the top changes. ``make
handoff-eco`` writes it into ``BUILD/handoff/cve_top_eco`` from the ECO'd
layout in ``BUILD/eco/cve_top`` and the run of ``signoff/cve_top_eco.toml``
in ``BUILD/signoff/cve_top_eco``. It holds the same files as the top of
release 1.0, named ``cve_top`` as before, and the views are written in the
same way. The scan chains of the ECO'd top are handed off as well
(``cve_top.chains``), because the new synchronizer flops lie on one of the
``pclk`` chains. The partitions stay as release 1.0 handed them off. The
manifest makes the same checks as release 1.0's, so the target fails until
a sign-off has judged the ECO'd layout in the build. No sign-off reads the
chain list, so the manifest ties it only to the file in the layout folder
that the scan shift check reads. ``make handoff-eco-bad`` shows the check
failing on a copy with a tampered SDC.

ASAP7 has one set of extraction rules, so the SPEF of every corner carries
the same wires (74.8 pF of wire capacitance in the partition and 135.8 pF in
the top at SS, TT and FF, by each level's sign-off of ``76c74ad``). The
kit's memory views are typical only and their memories have no layout, so
their cells are empty in the GDS. Every delay through them is an estimate,
and the SDC derates them by 10%, twice the derate of the cells.

The withdrawn 128x64 register file and the instances that replace it are
listed in the Shebelle-CVE plan, section Memory change record.

Release 1.1
-----------

Release 1.1 adds ``STATUS`` bits 7:4, one for each cascade, which show
whether the cascade's partition holds work (the interface, section Cascade
status). It is a functional ECO on the finished top of release 1.0, and the
partition is unchanged. The power manager can end a shadow pass once bits
7:4 read 0 in a read made after the binner sent its last command, every
command has been accepted and ``drain_valid`` has fallen after the last
``drain_last``. A bit may read the old value up to three ``pclk`` edges
after its cascade changes, and the four bits are sampled independently.

To software the rest of the register map is as before. Bits 3:2 and 31:8
of ``STATUS`` read 0, as in release 1.0, and a driver that masks bits 1:0
sees no change.

The eight new flops sit on the ``pclk`` chain, ``scan_in[39]`` to
``scan_out[39]``, which grows from 888 to 896 flops. Every other chain is
as in release 1.0. The flow's chain list of release 1.1 is
``BUILD/eco/cve_top/cve_top.chains``.

The outline, the pins and their order, and the place of every release 1.0
cell are unchanged (sign-off check ``frozen`` of ``signoff/cve_top_eco.toml``).
A chip floorplan built on the release 1.0 LEF therefore holds. The top's
Liberty views are written again from the ECO'd layout, since the read path
of ``apb_rdata`` has changed, and replace release 1.0's in chip timing.

``make handoff-eco`` writes the hand-off of the ECO'd top into
``BUILD/handoff/cve_top_eco`` with the same views and manifest as for
release 1.0 (see Hand-off views), from the layout in ``BUILD/eco/cve_top``
and the sign-off run of ``signoff/cve_top_eco.toml``, and adds the chain
list. The partition's hand-off is release 1.0's.
In the clean build of ``9788b1c`` (run record 2026-12-23-eco-status) it
wrote 21 files, and the 18 reads of them by the ECO's sign-off and the own
checks had the same hashes as the manifest.

Release 1.2
-----------

Release 1.2 lays out both levels again from the RTL of release 1.1, with
clock gates added inside the partition, the standard cells' power and
area recovered, and the dispatch's pass handling mended (run records
2026-12-24-release-1.2, 2026-12-24-hold-floor, 2026-12-24-small-cells,
2026-12-25-pass-start and 2026-12-25-port-window). Its figures come from
the layouts of ``8b456a9`` and their sign-off runs.

What the chip sees unchanged:

- The outline, the pins, their order and their shapes: the ``DIEAREA`` and
  the 753 pin entries of the top's ``7_final.def`` equal release 1.1's, and
  so do the partition's 667 (compared on the DEFs of release 1.1's build
  and of ``f1e7f75``'s; no later commit changes the floorplan stage or its
  pin settings).
- The bump sites, the supply and the static drop share of each level.
- The port budgets, the clocks and the modes, and both SDCs.
- The scan chains' ports, clocks and lengths (1,044 and 1,043 flops in each
  partition, 1,267 and 1,265 on the top's ``clk`` chains and 896 on the
  ``pclk`` chain). The order of the flops on each chain follows the new
  placement, so the chain list of the hand-off replaces release 1.1's.
- The clock's window at the ports: the registers at the top's ports at
  614.7 to 629.0 ps from ``clk``, inside the specification's 610 to
  640 ps; latest sink 632.8 ps, engine skew 38.8 ps, partitions' clock
  pins 318.3 to 322.1 ps and their own insertion 297.8 to 299.0 ps (the
  clock check through the hierarchy on the sign-off's layouts).

What changes:

- Every view of both levels (Liberty, LEF, netlists, SPEF, GDS), since
  every cell moved. The Liberty views are written from the new layouts one
  corner a session, and replace release 1.1's in chip timing.
- Power and supply current, below.

.. list-table:: Supply current of release 1.2 (layouts of ``8b456a9``, sign-off runs)
   :header-rows: 1

   * - Load
     - Power
     - Current per rail
     - Source
   * - full load, engine
     - 466.3 mW (478.2 mW in release 1.0)
     - 666 mA
     - top sign-off, power (``power_mw``)
   * - full load, each partition
     - 105.4 mW (97.6 mW in its memories)
     - 151 mA, through 75 pin shapes a rail on M6
     - partition sign-off, power (``power_mw``, ``macro_power_mw``)
   * - idle, engine
     - 10.3 mW (3.13 mW in standard cells)
     - 15 mA
     - idle-power check

The current through each bump site was not computed again on these
layouts; release 1.2's full-load current is within 0.1% of the figure for
which it was given (8.7 mA on ``VDD`` and 9.5 mA on ``VSS`` at 466.7 mW,
layouts of ``8e36e88``).

.. list-table:: Static drop at full load, TT, of release 1.2
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Source
   * - ``cve_cascade``, from its M6 pins
     - 1.0% (7 mV)
     - 0.60% (4.22 mV)
     - 0.58% (4.04 mV)
     - partition sign-off, ir
   * - ``cve_top``, from the bump sites
     - 2.0% (14 mV)
     - 1.41% (9.88 mV)
     - 0.865% (6.05 mV)
     - top sign-off, ir

Most of the full-load figure is the specification's estimates for the
memories, which did not change. The engine's standard cells at TT on the
idle-power check's workload fell from 57.20 mW to 43.43 mW at full load,
and their leakage from 1.276 to 0.955 mW (``make power-report``).
