Shebelle-CVE plan
=================

The engine draws light-view triangles into the depth tiles of four shadow
cascades. Triangles enter at the top of the die, where the setup unit turns
each one into a 256-bit record and writes it into a four-bank parameter
buffer. Four identical cascade partitions fetch the records that their tile
commands name, move them into their cascade, rasterize the current 32x32 tile
and keep the nearest depth of every sample in a double-buffered tile memory.
A finished tile leaves through the shared drain port while the next one is
drawn in the other buffer.

What is seen at the ports and registers is specified in the Shebelle-CVE
interface, which this plan does not repeat. The core clock is 0.740 ns
(1.351 GHz) at the slow corner (SS, 0.63 V, 100 C), and the RTL is sized by
``SAMPLES``, the samples evaluated per cycle in each cascade, 4 after the
first synthesis (see Size and SAMPLES).

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - Top
     - ``cve_top``
     - shared units and eight parameter-buffer SRAMs in a central column,
       four partitions at the corners
   * - Partition
     - ``cve_cascade``
     - one cascade, hardened once and placed four times as ``u_cascade0``
       (NW), ``u_cascade1`` (NE), ``u_cascade2`` (SW) and ``u_cascade3`` (SE)

The partition is instantiated without a parameter override and carries no
cascade number, so the four copies are one layout. All that differs between
cascades arrives on its configuration pins.

Units of the top:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``cve_tri_setup``
     - Holds one triangle in an entry register ahead of the setup, which
       starts one every 4 cycles, so two triangles can be accepted 3 cycles
       apart, and any m+1 take at least 4m-1 cycles. Computes the edges,
       bounding box and depth plane, with the multipliers shared over the
       4-cycle interval, and writes the record to the slot named in the
       triangle word.
   * - ``cve_param_buffer``
     - 1,024 records in four banks (bank = slot[1:0], row = slot[9:2]). A bank
       is two single-port 256x128 SRAMs holding the low and high 128 bits.
   * - ``cve_crossbar``
     - One grant per bank and cycle, from registered requests. The setup
       write wins its bank and the cascades take turns. A grant returns after
       a fixed number of cycles, so each cascade gets its records in the
       order it asked for them. It also keeps the slot ordering of the
       interface.
   * - ``cve_cmd_dispatch``
     - Splits the command stream into four FIFOs of at least 16 commands,
       one for each cascade. A full FIFO, which counts the commands already
       accepted, holds ``cmd_ready`` low for all. ``cmd_ready`` can also be
       low for one cycle after the dispatch has emptied.
   * - ``cve_drain_arb``
     - Moves whole tiles from the partitions to the drain port in rotation,
       skipping a partition with nothing finished, with no idle cycle
       between tiles of different cascades. A cascade's own next tile
       follows after one idle cycle.
   * - ``cve_apb_regs``
     - APB registers, the staging and committed sets, the request and
       acknowledge crossing into ``clk`` and the pass set held there.

Units of a partition, in data-flow order:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``cve_fetch``
     - Turns RECORD commands into fetches, in order. It asks only when the
       record buffer has room for every reply in flight, so returns need no
       back-pressure. It keeps at least 8 fetches in flight, more than the 5
       that cover the return at one record per cycle, and never more than
       16.
   * - ``cve_xform``
     - Applies the cascade's step and origin to edges, bounding box and depth
       plane. About sixteen fixed-point multiplies, one record per cycle.
   * - ``cve_raster``
     - Visits the 4x4 blocks of the bounding box within the tile, one block
       every 16/``SAMPLES`` cycles, with three edge tests and a 24-bit depth
       for each sample.
   * - ``cve_depth``
     - Reads, tests and writes back depth in the active buffer, forwarding
       between blocks in flight.
   * - ``cve_tile_drain``
     - Reads a finished buffer row by row, packs each pair of 384-bit rows
       into three 256-bit beats and clears each row's written flag as it
       reads it.

Reset synchronizers, two-flop synchronizers, clock gates and every SRAM sit
behind the wrappers ``cve_reset_sync``, ``cve_sync``, ``cve_clock_gate`` and
``cve_sram_*``.

The banks are lightly loaded. At the command-rate bound below the four
cascades fetch one record per cycle in all, a quarter of a grant per bank and
cycle, and the setup unit writes at most one bank in four cycles.

Record fetch latency
~~~~~~~~~~~~~~~~~~~~

A record must reach the partition within 5 cycles of its request. Without
contention it arrives in 4, and the fifth is held for one repeater register
on the 256-bit return, which runs from the die centre to a corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register that captures
     - Work in the cycle before it
   * - n
     - request register in ``cve_fetch``
     - choice of the next fetch
   * - n+1
     - skid register at the crossbar
     - route from the partition's pin edge to the column
   * - n+2
     - SRAM address and enable
     - grant of the bank from registered requests, address mux
   * - n+3
     - bank output register
     - SRAM clock-to-output (typical view derated by 10%)
   * - n+4
     - record input register in the partition
     - return mux for the cascade and the route to its corner
   * - n+5
     - (reserve)
     - one repeater stage if the return route needs it

A fetch that loses its bank waits at n+2. The setup write takes a bank at
most one cycle in four.

Depth loop latency
~~~~~~~~~~~~~~~~~~

The read, test and write-back of a block must finish within 5 cycles. The
loop runs on the active buffer's own read and write ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register that captures
     - Work in the cycle before it
   * - n
     - read address at the active buffer
     - row of the block, buffer select
   * - n+1
     - read data
     - SRAM clock-to-output, A/B steering mux
   * - n+2
     - depth result and mask
     - forwarding select, ``SAMPLES`` compares against the block's depths
   * - n+3
     - write data, mask and address at the write port
     - row assembly
   * - n+4
     - (array written)
     - SRAM write

A read at edge n does not see a write made at the same edge, so a block
issued at n needs the results of the blocks issued at n-1 to n-4. The
forwarding select compares buffer and row against those four and takes the
newest match. A block issued at n-5 was written at n-1 and is read from the
array.

With ``SAMPLES`` below 16 a block takes 16/``SAMPLES`` cycles and its row is
written in parts with the macro's write mask. The last part of a tile's last
block reaches the array 4 + 16/``SAMPLES`` cycles after that block's first
cycle (5 at 16, 6 at 8, 8 at 4), and the drain may read the buffer from that
edge on.

Sustained rate
~~~~~~~~~~~~~~

Three bounds apply at ``SAMPLES`` = 16, where each cascade draws one block
per cycle and the four together draw four.

Drain. The port carries one tile of 96 beats per 96 cycles for the whole
engine. With four cascades busy, a cascade can finish one tile per
4 x 96 = 384 cycles, so each tile must give at least 384 cycles of raster
work. A block is one cycle, and a record that covers the whole tile gives 64,
so that is six full layers.

Triangle rate. Triangles arrive at most one per 4 cycles, in which the
cascades draw 16 blocks. Each triangle must therefore give at least 16 blocks
over the four cascades, counting every tile that names it. Records written
before a pass starts do not count against this bound.

Command rate. One command per cycle feeds all four cascades, which draw four
blocks in that cycle. Each RECORD command must therefore give at least 4
blocks, before counting the TILE and END commands.

The sustained workload of the testbench keeps a margin on all three.

.. list-table::
   :header-rows: 1

   * - Bound
     - Needed
     - Sustained workload
     - Margin
   * - Drain
     - 384 raster cycles per tile
     - at least 448 (seven full layers)
     - 448/384 = 1.17, port busy 86% of cycles
   * - Triangle rate
     - 16 blocks per triangle
     - at least 32 (every triangle drawn in all four cascades, at least 8
       blocks in each)
     - 2.0
   * - Command rate
     - 4 blocks per RECORD
     - at least 8
     - 2.0, or 4 x (56 + 2) / 448 = 0.52 commands per cycle with TILE and
       END

Its commands are interleaved by cascade, so no FIFO fills while others run
dry, and ``drain_ready`` stays high. The run also checks that ``drain_valid``
stays high across tile handovers once the engine is in steady state. Below 16
samples a block takes longer, and every bound eases by 16/``SAMPLES``.

The throughput goal is ``SAMPLES x EVAL[c] / SPAN[c]`` of at least 0.99 of
``SAMPLES`` in every cascade. A single idle cycle per handover at six layers
would give 384/388 = 0.9897, hence the handover between cascades without a
gap and the seventh layer.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Organization
   * - Depth tiles, per partition
     - ``fakeregfile_64x64``, two ports, 8.36 x 28 um
     - 12
     - Buffer A is macros 0 to 5, buffer B macros 6 to 11. Row r of a
       buffer holds block r of the tile, 16 samples of 24 bits, 384 bits
       over six macros. Macro k and macro k+6 hold the same 64-bit slice.
   * - Parameter buffer, top
     - ``fakeram_256x128``, single port, 16.72 x 84 um
     - 8
     - four banks of two

Each buffer has its own read and write ports, so the depth loop on one buffer
and the drain of the other never meet. The SRAMs are never cleared by
writing. A written flag for each row (64 a buffer, 128 a partition) is held
in flops and cleared by ``rst_n`` and by the drain as it reads the row,
never by a configuration change. Each buffer latches the cascade's clear
depth when its tile starts, and a row whose flag is clear reads as that
value. The first write to such a row writes all 384 bits. Power-up contents,
a tile cut short by reset, scan shift data and a clear depth applied during
a tile therefore never reach a depth test or the drain port.

The kit's views of both macros are typical only. Sign-off derates them by
10%, and every timing or power figure that rests on them is an estimate.

Memory change record
~~~~~~~~~~~~~~~~~~~~

The architecture held each cascade's depth tiles in six two-port 128x64
register files (``fakeregfile_128x64``), each holding one 64-bit slice of
both buffers. That shape is withdrawn. The technology set-up makes a copy of
the ASAP7 platform outside the repository without its LEF, Liberty and model,
so no step can pick it up, and a CI check fails if any netlist names it.

.. list-table::
   :header-rows: 1

   * - Level
     - Replaced
     - Replacement
   * - each ``cve_cascade`` (four copies)
     - six ``fakeregfile_128x64``, macro k holding bits 64k+63:64k of
       both buffers
     - twelve ``fakeregfile_64x64``, macro k (buffer A) and macro k+6
       (buffer B) holding bits 64k+63:64k
   * - ``cve_top``
     - none
     - eight ``fakeram_256x128``, unchanged

.. include:: memory_change.rst

Clocks
------

One core clock ``clk`` serves the whole engine, and ``pclk`` (10 ns,
asynchronous) serves only the APB registers at the top. Each partition takes
its clock through an integrated clock gate at its clock pin (``u_cg_root``),
which is open while the partition is in reset, is offered a command, has a
fetch outstanding or holds any command, record, block or tile. Each top unit
has its own gate with the same kinds of terms. The enable logic, the reset
synchronizers, the reset pipeline and the two-flop synchronizers run on the
ungated clock. ``scan_en`` is the test enable of every gate.

From release 1.2 the partition also gates the registers that hold their
value in nearly every busy cycle: each row of the fetch unit's tile and
command FIFOs, the record input register (open with ``record_valid``), the
command and configuration input registers (open with ``tcmd_ready``) and
the tile drain's port register (open while a beat waits or arrives). None
of them has a reset. On release 1.1's busy window these registers loaded
in 0 to 3% of cycles and drew 9.8 of the engine's 24.3 mW of register
internal power (run record 2026-12-24-clock-power).

Budgets at SS, counted flat from the ``clk`` pin:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Top
     - Partition
     - Between levels
     - In hand
     - Total
   * - Insertion delay, at most
     - 335 ps (to the partition clock pin)
     - 305 ps (pin to every register and SRAM)
     -
     -
     - 640 ps
   * - Skew, at most
     - 45 ps
     - 45 ps
     - 30 ps
     -
     - 120 ps

The 640 ps is also a target. The neighbouring raster clusters are clocked at
640 ps, and the port budgets count from the mean arrival at our own port
registers, so those registers must sit at that delay for the budgets to mean
what they say. The tree is therefore built so that every register on a port
path arrives between 610 and 640 ps at SS, which keeps them inside the
port-register window of the sign-off clock check.

One common delay sits between the ``clk`` port and the root buffer, ahead of
the first branch: six ``BUFx4`` stages of about 25 ps each at SS. Every sink
of the engine shares it, so the derates on it cancel between launch and
capture of every register-to-register path. The tree stage evens out the
tree, every clock buffer taking the cell that brings its sinks nearest the
mean, and grows the delay until the port registers' mean reaches 618 ps on
placement parasitics. The builder puts the partitions' pins where their
registers line up with the top's, so the delay moves the pins too, and the
split of the 640 ps is 335 ps to a partition pin and 305 ps from the pin to
its sinks (it was 260 and 330 ps with 50 ps in hand, before the delay).
Routing makes the tree about 10 ps faster and spreads the top's sinks, so
the ECO stage sets the window again on the routed extraction: it resizes
the top's own clock buffers to bring the midpoint of each one's sinks to
618 ps and the delay's stages to centre the port registers in the window
(run records 2026-12-23-clock and 2026-12-23-clock-eco). The sign-off's
extraction reads clock arrivals a few picoseconds apart from the flow's, in
either direction, so the flow holds a narrower window on its own
extraction: port registers from 614 ps, the latest sink and port register
by 636 ps and the partitions' pins by 331 ps (``eco_early_allowance`` and
``eco_late_allowance``, 4 ps each). Where the port registers reach from too
early to too late for that room, the ECO stage also lifts the earliest
ones by their own leaf buffers (or the buffers above the leaves), to 617 ps
under 633 ps, and aims the delay again. The recovery stage holds the same
window at its end, and the clock check on the flow's extraction judges
it, so that a window that the sign-off's extraction would miss fails in
CI. Two earlier
attempts are recorded there: separate chains to the partition pins and to
our own sinks, which spread the engine's sinks over 136 ps, and the common
delay alone, which left the port registers at 600 to 624 ps on routed
wires.

The upper banks' macros have their clock pins 60 to 90 um past their read
registers. Hung on a net of the register tree, that wire slowed the whole
branch of the ``bank_data`` registers, and the trim then made it worse by
upsizing the leaves on that net. Each macro's long clock wire now hangs on
a feed buffer of its own beside the feed's driver, the feed chains are
held after the tree is evened out, and the trim passes over a cell that
would make the latest sink on its input net later (run record
2026-12-24-top-clock). In the partition, whose gated registers let the
builder reach a faster tree, one delay stage at the clock pin brings the
mean of its sinks back to release 1.1's 287 ps, so that the top's
partition pins need not move.

The top tree runs from ``clk`` at the middle of the north edge down the
column to the die centre (130 um), then out to the four partition clock
pins, each in the middle of its partition's pin edge, 72 um across and 68 um
up or down from the centre (140 um). The column's northern and southern
registers are as far from the centre, so one balanced tree from the centre
serves all of them. We expect about 150 ps at SS for the 270 um from the pin
to a partition (an estimate), and a partition of this size about 300 ps
inside (an estimate).

Resets
------

``rst_n`` is released through a two-stage synchronizer at the top and then
passes a three-stage reset pipeline to every unit as a synchronous reset.
``preset_n`` has its own synchronizer in ``pclk``. Each crossing's two halves
are also held in reset by the other domain's synchronized reset, with two
exceptions: the synchronizers of the core's configuration request and of the
cascade status (release 1.1) are cleared by the core reset alone, so that
they keep showing the core's state through an APB reset. Flops reset
synchronously, and only the reset synchronizers use an asynchronous reset.

A reset must be held until every flop it clears has seen it at an open clock
edge. The minimum lengths in the interface follow from these counts.

.. list-table::
   :header-rows: 1

   * - Reset
     - Count in its own clock
     - Count in the other clock
     - Minimum
   * - ``rst_n`` alone
     - 1 cycle for the phase of ``rst_n`` against ``clk``, 2 synchronizer
       stages, 3 pipeline stages, 1 cycle for a gate to open, 1 edge to act:
       8 cycles, doubled to 16 so that a pipeline stage added in layout
       changes nothing
     - the APB half of each crossing: 1 ``pclk`` cycle of phase, 2
       synchronizer stages, 1 edge to act, 4 x 10 ns = 40 ns
     - 40 ns and 16 ``clk`` cycles
   * - ``preset_n`` alone
     - 1 cycle of phase, 2 synchronizer stages, 1 edge to act,
       4 x 10 ns = 40 ns
     - the core half of each crossing: 4 ``clk`` cycles, 3 ns
     - 40 ns
   * - both
     - as above
     - as above
     - 40 ns and 16 ``clk`` cycles, overlapping by as much

The synchronizer asserts at once, but its two stages are counted so that the
figure also holds for a synchronizer without asynchronous assertion. At the
functional clock the 40 ns (54 cycles) governs, and the 16 cycles govern when
``clk`` runs slower. After ``rst_n`` ends, the core asks the APB side for
its configuration, and ``cmd_ready`` stays low until every cascade has loaded
it.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
     - Timed
   * - ``func``
     - 0.740 ns
     - 10 ns
     - 0
     - every path, port budgets, crossings bounded by one core period
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - scan chains, with every clock gate held open

Setup uncertainty is 22 ps and hold 8 ps in both modes. Setup is timed at SS
and hold at SS and FF (0.77 V, 0 C), with 5% OCV on cells and nets.

Floorplan
---------

The estimates at ``SAMPLES`` = 16 are about 45,000 synthesized and 55,000
placed cells for a partition, and 40,000 and 50,000 for the top, or 270,000
placed in all. ASAP7 cells average about 0.12 um2. All of these are replaced
by the first synthesis (see Size and SAMPLES).

Partition
~~~~~~~~~

At 62% utilization, counting cells and macros over the core::

    cells   55,000 x 0.12 um2          =  6,600 um2
    macros  12 x 8.36 x 28 um          =  2,809 um2
    core    (6,600 + 2,809) / 0.62     = 15,176 um2, about 123 x 124 um

The height of 124 um is chosen so that two partitions stacked on one side of
the 260 um die leave a channel of 260 - 2 x 124 = 12 um. At 123 x 124 the
utilization is 61.7%.

In the partition's own frame (placed R0), the pins sit on the east edge,
which faces the column in all four placements, with the clock pin in its
middle. The depth macros stand in two rows of three A/B pairs, one along the
north edge and one along the south edge, away from the pins. Macro k of A is
placed MY and macro k of B is placed R0 beside it, so their pin edges face
each other across a pin channel where the A/B steering of slice k sits. The
channel carries 2 x 208 signal pins out to the logic on M3 and M5, whose
48.6 tracks per um need 8.6 um at full use, so we give it 14 um, rounded up
to 14.25 um as laid out (see As laid out). A row is then about
3 x (8.36 + 14.25 + 8.36) = 93 um long. Records come in at the pin edge,
pass transform and raster in the middle of the partition, reach the depth
unit between the two rows and leave through the drain back at the pin edge.
Macros are placed R0 or MY only, so their M4 pins stay horizontal.

The pairs start every 31.35 um, so the back of macro k of B stands
0.38 um from the back of macro k+1 of A. A macro's back carries no signal
pin, and M1 to M4 are blocked over the whole macro. With the pairs abutting,
as in the layout of ``f14d434``, the router's own check noted the four
seams, while its route, the sign-off's DRC and LVS found nothing. The
kit's register file has no layout, so DRC and LVS take each macro as its
LEF, and what a real macro's edge shapes would need between two backs is
unchecked. A register file with a layout would bring its own spacing rule.

The partition routes on M1 to M6. Its 665 signal pins are on M4, on the
east edge. South of the clock pin, toward the die centre in every
placement, come the fetch pins, then the tile pins, then the record pins
and the scan pins at the south end. With the tile pins at the south end,
next to the south row of macros, the drain's wires ran over those macros
and the global route overflowed there (run record 2026-12-23-route).

Top
~~~

The top is a 3:2 rectangle of 390 x 260 um. The partitions sit at the corners,
NW as R0, NE as MY, SW as MX and SE as R180, so every pin edge faces the
column::

    width   2 x 123 (partitions) + 2 x 12 (channels) + 120 (column) = 390 um
    height  2 x 124 (partitions) + 12 (channel)                     = 260 um
    area    4 x 15,252 + 120 x 260 + 2 x 12 x 260 + 2 x 123 x 12 = 101,400 um2

The column is 120 um wide at least, from north to south:

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - North
     - 36 um
     - triangle, command and clock pins, setup and dispatch
   * - Banks 0 and 1
     - 84 um
     - four ``fakeram_256x128`` in a row, 4 x 16.72 = 67 um
   * - Centre
     - 20 um
     - crossbar at the die centre, APB registers at its west end
   * - Banks 2 and 3
     - 84 um
     - four ``fakeram_256x128``
   * - South
     - 36 um
     - drain arbiter, drain and scan pins

The two macros of a bank face each other (MY on the west, R0 on the east)
across a channel of about 20 um that holds the bank's address, grant and
output registers, so a row of two banks takes 2 x (2 x 16.72 + 20) = 107 um
of the 120. As laid out the channel is 20.52 um and the two banks of a row
stand 8.17 um apart, which leaves about 2.5 um at each side of the column
(see As laid out). Every bank takes the same write data, so each write bit
links the two banks of a row across their inner macros on M6, the only
horizontal layer over a macro, and that is where the top's global route
keeps its last overflowing edges. Pairing the macros by record half
instead (the low halves of a row's banks facing each other, and the high
halves) cut the edges left after repair from 1 to 6 to 0 to 3 over six
placements of release 1.1's netlist, but left 4 on the release 1.2 build's
own placement against 2 with the banks as they are, so the banks stay
paired by bank (run record 2026-12-24-route). The logic bands give 92 um of height. The column's cells
(50,000 x 0.12 = 6,000 um2) and macros (11,236 um2) fill 55% of its area.
Channels between partitions and the column, and between the two partitions
of a side, are 12 um. Top signals use M1 to M7, and only M7, which runs
north-south, may cross a partition. M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Placement
   * - North
     - ``tri_*``, ``cmd_*``, ``clk``, ``rst_n``
     - 326
     - in the column's 120 um on M5 and M7, about 0.74 um apart on each
   * - South
     - ``drain_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - 342
     - in the column's 120 um on M5 and M7, about 0.70 um apart on each
   * - West
     - ``apb_*``, ``pclk``, ``preset_n``
     - 83
     - in the 12 um channel between NW and SW on M4 and M6, about 0.29 um
       apart on each
   * - East
     - none
     - 0
     -

The APB pins sit in the channel because no horizontal layer may cross a
partition.

As laid out
~~~~~~~~~~~

The outlines above follow the estimates. The first layout at ``SAMPLES`` =
4 (run record 2026-12-22-place-first) was sized from the synthesized area
instead, and its outlines were frozen with the RTL. The partition's cells
after the scan swap took about 8,500 um2 rather than 6,600, so at 62% its
core grew to 136.512 x 133.380 um (18,208 um2, against a bound of
18,400 um2), and the die grew with it to 418.176 x 278.760 um
(116,571 um2, bound 117,000 um2) to keep the 12 um channels and a column
of at least 120 um. The flow now takes the partition's outline as given,
and the utilization check holds the scan stage to 62% +- 1 point. Later
changes inside the outlines came from the global route (run record
2026-12-23-route).

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - As laid out
   * - Partition outline
     - 123 x 124 um
     - 136.5 x 133.4 um
   * - Top outline
     - 390 x 260 um
     - 418.2 x 278.8 um (3:2)
   * - Column width
     - 120 um or more
     - 122 um
   * - Channels
     - 12 um or less
     - 12.0 um, and 11.928 um between the two partitions of a side (7_final.def)
   * - Crossbar band
     - 20 um
     - 48.5 um, since at 20 um its record buses overflowed 2,354
       global-route edges at placement and at 36 um the route still
       overflowed below the die centre
   * - Parameter-buffer banks
     - back to back, 20 um channels
     - 8.17 um between the banks of a row, 20.52 um channels, pin edges on
       the global router's 0.57 um grid
   * - Depth pairs
     - abutting, 14 um channels
     - 0.38 um apart, 14.25 um channels, pin edges on the 0.57 um grid, the
       south row 1.08 um off the die edge
   * - Partition pin layers
     - M4 and M6
     - M4 only, because in the MX and R180 copies the tracks of both layers
       cannot line up with the pins

Power
-----

Each partition has M1 and M2 rails and straps on M5 and M6, with its supply
pins on M6. The top joins those pins from M7 straps over the partitions, and
carries a mesh on M8 and M9 fed from bump sites on M9. The top's own cells
have the partition's pattern under the M7 straps. The static drop of 3% per
rail is shared between the levels: at most 1.0% inside a partition, from its
M6 pins, and 2.0% at the top, from the bumps to the partition pins and the
top's own cells. At the typical corner of 0.70 V these are 7 mV and 14 mV.

Full-load power, every figure an estimate (the SRAM models carry no power,
and the cell figure of about 0.5 uW per cell at 1.35 GHz stands until the
first power run):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Macros
     - Total
     - Density
   * - Partition
     - 55,000 x 0.5 uW = 27.5 mW
     - 12 x 1.5 mW = 18 mW
     - 45.5 mW
     - 3.0 W/mm2
   * - Column
     - 50,000 x 0.5 uW = 25 mW
     - 8 x 4 mW = 32 mW
     - 57 mW
     - 1.8 W/mm2
   * - Engine
     -
     -
     - 239 mW, 0.34 A at 0.70 V
     - 2.4 W/mm2 on average

The grid is sized for the partitions' 3.0 W/mm2, which is 4.3 uA/um2 at
0.70 V. M8 and M9 carry straps of 1.6 um, VDD and VSS alternating every 4 um,
so each rail covers a fifth of each layer. With M9's 0.4 ohm per square, and
M8 taken as the same, each rail's mesh is about 2 ohm per square. A bump of
footprint b on a square grid of pitch p feeds a disc of radius R = p/sqrt(pi)
from a disc of radius a = b/sqrt(pi), and the drop across the mesh is::

    dV = (Rs * j / 2) * (R^2 * ln(R/a) - (R^2 - a^2) / 2)

.. list-table::
   :header-rows: 1

   * - Pitch per rail
     - 8 um footprint
     - 16 um footprint
   * - 50 um
     - 4.6 mV
     - 2.4 mV
   * - 60 um
     - 7.5 mV
     - 4.2 mV
   * - 70 um
     - 11.2 mV
     - 6.7 mV

At the estimated density 60 um per rail with 16 x 16 um sites would do, the
VSS grid offset by half a pitch in both directions, the mesh taking 4.2 mV
(0.6%) and leaving 9.8 mV (1.4%) of the top's share for the vias down to M7
and M6, the M7 straps and the top cells' rails. At the measured density
below the sites stand 40 um apart, 77 for VDD and 70 for VSS. Sign-off is
given each site as points on its own rail's M9 straps within the footprint,
which is what the formula assumes. A single point per bump would see nearly
twice the drop (compare the 8 um column).

Measured at sign-off, the grid carries more than this. Each partition draws
108.5 mW at TT on the workload run, 97.6 mW of it in the depth macros,
because the kit's register-file view has power of its own (1.345 pJ on each
edge of ``rclk`` and ``wclk``, 6.6 mW a macro at 1.35 GHz) and the sign-off
adds the 1.5 mW above to it. That is 6.0 W/mm2 in the partition, twice the
density the grid was sized for, and the engine draws 479 mW. The grids were
therefore made denser where the first sign-off runs showed the drop:

.. list-table::
   :header-rows: 1

   * - Level
     - Change
     - Worst drop before
     - After
   * - Partition
     - M5 straps every 1.08 um over each depth macro
     - 1.79% at a macro's pins
     - 1.16% at a row end
   * - Partition
     - core M5 straps every 2.7 um
     - 1.16%
     - 0.60%
   * - Top
     - bump sites every 40 um per rail
     - 3.88% (VDD), 4.24% (VSS)
     - 2.83%, 2.64%
   * - Top
     - M7 straps every 2.7 um over the partitions
     - 2.83%
     - 1.45% (VDD), 0.73% (VSS)

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT may be used without limit. SLVT is kept for paths that need it, at most
35% of the cells of each level and of the engine as a whole.

Idle power
~~~~~~~~~~

Standard-cell power must stay at or below 15% of its full-load value while the
clock runs with no work, as it does between shadow passes. Most of the clock
power lies in the partition trees, below the partitions' clock pins. With
the gate at each partition's clock entry, that whole tree and its registers
stop when the partition is idle. A gate placed deeper would leave the upper
tree switching, and that part grows as the tree is built out to 640 ps.
What runs in idle is the top trunk (about 690 um of wire and its buffers),
the gate enables, synchronizers and reset pipeline, the APB side on ``pclk``,
and leakage. We expect that to be a few percent of full load (an estimate).
The SRAMs are left out of both figures, since their models carry no power.

Scan
----

Every flop except the reset synchronizers is on a scan chain of at most 1,500
flops. A partition has 8 chains and the top 8, 40 in all, on
``scan_in[39:0]`` and ``scan_out[39:0]``, so a level holds at most 12,000
scan flops. A chain never ends on a synchronizer's first stage, and the
``pclk`` flops have their own chain at the top, so that no chain changes
clock. The partition declares its scan ports in its RTL with the outputs
tied low, so that its LEF and RTL agree, and the top takes each partition
chain to its own top port. Equivalence with the RTL holds ``scan_en`` at 0
and leaves the scan outputs out, since stitching changes them.

Size and SAMPLES
----------------

``SAMPLES`` is 4, 8 or 16, so that a block takes a whole number of cycles,
and is set as the default in its header, never as an instance override. It
is chosen to come nearest 275,000 placed cells in all (4 x partition + top),
with each level within sign-off's capacity of about 110,000 synthesized
cells.

The first synthesis of the complete RTL (run record 2026-12-22-synth-first,
at commit ``b23454c``) gave the partition far more cells than the 45,000 of
the estimate, most of them in the transform's multipliers, the depth unit's
384-bit pipeline and forwarding, and 11,300 registers. The raster, which is
what ``SAMPLES`` scales, is the smaller part, so the choice moves the total
by only about 10%. The partition was then synthesized again at 8 and 4
with the same script (run record 2026-12-22-samples).

.. list-table::
   :header-rows: 1

   * - ``SAMPLES``
     - ``cve_cascade`` synthesized
     - ``cve_top`` synthesized
     - Engine synthesized
   * - 16
     - 74,808
     - 45,609
     - 344,841
   * - 8
     - 67,352
     - 45,609
     - 315,017
   * - 4
     - 64,960
     - 45,609
     - 305,449

Layout adds buffers for fan-out, timing and hold, about 10 to 15% on
ASAP7, so every choice places more than 275,000 cells, and 4 comes nearest.
``SAMPLES`` is therefore 4. The sustained-rate bounds above ease by a factor
of four, and the depth loop writes each row in four masked writes.

Later RTL changes at ``SAMPLES`` = 4 (clock gates in place of load enables in
the partition) brought the counts of the first placement (run record
2026-12-22-place-first, commit ``f67ff6b``) to:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
   * - ``cve_cascade``
     - 54,379
     - 58,760
   * - ``cve_top``
     - 44,652
     - 52,676
   * - Engine (4 x partition + top)
     - 262,168
     - 287,716

Checks
------

The installed sign-off command runs on ``cve_cascade`` and ``cve_top``, each
with its locked limits. The partition is tested where it stands, by the top's
testbench as ``dut.u_cascade0``. The top's goals read two lines from the
sustained run, ``FIGURE sustained_samples_per_cycle X`` (the smallest rate
over the four cascades from first block to last) and ``FIGURE
configured_samples_per_cycle N``, and ask for a ratio of 0.99. The project's
own scripts cover what the command does not measure.

.. list-table::
   :header-rows: 1

   * - Check
     - Run by
     - What it judges
   * - Function, logic, timing, layout
     - ``signoff``, each level
     - testbench on RTL and netlists, coverage, mutants, equivalence,
       crossings, setup and hold per mode and corner, port budgets, clock
       tree and port-register spread, slew and load, power, static IR,
       DRC, LVS, the levels and the sustained-rate goal
   * - Early
     - ``signoff --early``, in CI
     - constraints and taps on each level's placed DEF
   * - Equivalence in CI
     - project's flow
     - last netlist of the CI flow against the RTL, ``scan_en`` at 0
   * - Withdrawn macro
     - project's script, in CI
     - no netlist at any level names ``fakeregfile_128x64``
   * - Flat timing
     - project's script
     - setup and hold through the hierarchy, both netlists with each
       partition's parasitics, at SS and FF, since the top alone times a
       partition by its Liberty
   * - Clock skew and insertion
     - project's script, after the first clock tree
     - from the flat timing: insertion at most 640 ps and skew at most
       120 ps over every sink, the top, partition and between-level shares,
       and port registers between 610 and 640 ps; on the flow's own
       extraction (CI) the window's floor is 4 ps higher and the insertion,
       window ceiling and partition pin limits 4 ps lower, the allowances
       that the flow holds for the sign-off's extraction
   * - Floorplan and utilization
     - project's script, in CI
     - utilization, keep-outs, channels of at most 12 um, pin sides, macro
       orientation, routing layers and scan chain lengths
   * - Scan shift
     - project's simulation, on the finished netlists (the flow's in CI,
       the sign-off's in ``make signoff``) and as an early check on the
       placed ones
     - a pattern shifted through every chain of each level's netlist
       arrives intact after the chain's length, and every flop of the chain
       list holds its bit
   * - Four-state reset
     - project's simulation
     - no control output is unknown after each reset at its minimum length
   * - Idle power
     - project's script
     - standard-cell power of an idle window at most 15% of the sustained
       window
   * - SLVT share
     - project's script
     - SLVT cells at most 35% of each level and of the engine
   * - Protocol models
     - ``make model``, outside CI
     - the slot ordering and the depth pipeline in Murphi, for ownership,
       data, order and deadlock

Each miss that is not yet mended stands in ``signoff/pending`` with its
figure.

Every bench run that fails ends with exit status 1 after its ``BENCH FAIL``
line, in the sign-off's Verilator and in the simulator (run record
2026-12-23-bench-exit).

Surviving mutants
~~~~~~~~~~~~~~~~~

Release 1.0 left 4 of 30 drawn mutants alive in the partition (and 2 of 20
in control logic) and 3 of 30 at the top. The run ``+test=rules`` answers
the top's two crossing mutants and, in the partition's extra bench, the two
of ``stat_busy``. That bench defines ``CVE_PARTITION_STATUS`` and checks each
cascade's ``stat_busy`` at the instance's port, which the design's own bench
may not name, so it counts for coverage and mutation but not at a release.
From release 1.1 the same bits reach ``STATUS`` and the status test reads
them there. The others stay as survivors, for the reasons in the table. In
run record 2026-12-23-mutants the partition catches 27 of 30 (19 of 20 in
control logic, 26 and 18 by the design's own bench) and the top 29 of 30 (20
of 20).

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Answer
   * - top, 7
     - ``cve_apb_regs.v:195``, the transfer leaves RELEASE before the
       acknowledge has fallen
     - killed: ``STATUS.busy`` must stay set in the reads that end three
       and six ``pclk`` edges after a ``CTRL`` write
   * - top, 14
     - ``cve_reset_sync.v:11``, the core reset's ``pclk`` synchronizer has
       one stage
     - killed: ``STATUS.core_wait`` must read set in the read that ends at
       the fifth ``pclk`` edge after ``rst_n`` rises
   * - top, 18
     - ``cve_apb_regs_core.v:91``, bit 31 of an ``EVAL`` copy stuck at 0
     - stays: it shows only once a cascade has evaluated in 2^31 cycles
       (1.6 s of ``clk``)
   * - partition, 6 and 99
     - ``cve_cascade.v:302``, ``stat_busy`` always set, or never set out of
       reset
     - killed in the extra bench: ``stat_busy`` is checked in each cycle
       while every cascade holds two tiles behind a stopped drain, and after
       the drain has ended
   * - partition, 1
     - ``cve_xform.v:461``, bit 16 of ``shift`` of the fourth box product
       stuck at 1
     - stays, equivalent: for an upper bound ``shift`` is 2^16 less
       ``tile_y`` times 2^21, whose bit 16 is 1 for every tile
   * - partition, 16
     - ``cve_depth.v:284``, bit 0 of the held ``drain_row_q`` stuck at 1
     - stays: every data word and flag clear that reads ``drain_row_q``
       follows a cycle with ``drain_read``. The held value is read only
       after a cycle without one, which follows an odd row except after a
       reset. It then changes ``tile_data`` alone, while ``tile_valid`` is
       low, which the interface leaves undefined
   * - partition, 17
     - ``cve_raster.v:308``, the raster's ``busy`` stuck at 0
     - stays, redundant: the raster walks only inside a started tile buffer,
       whose ``buffer_free`` bit stays low until the drain releases it, so
       the depth unit's ``busy`` covers every such cycle
   * - partition, 109
     - ``cve_fetch.v:98``, ``in_tile`` stuck at 1
     - stays: the top's dispatch forwards a RECORD or END only inside an
       open tile, so the partition sees none outside one. Stuck at 1 then
       changes only the closing flag of a TILE after an END, when nothing is
       held and nothing is emitted

``+test=rules`` also sends a RECORD, an END and a kind-3 command outside a
tile in every cascade, and checks that they are discarded.

Coverage exclusion
~~~~~~~~~~~~~~~~~~

The saturation arms of ``cve_apb_regs_counter`` (lines 17 and 18) are
excluded from the top's coverage under ``[[coverage.exclude]]``. They need
2^32 - 1 counted cycles of one cascade, over 4 * 10^9 ``clk`` cycles, while
all bench runs together must end within 40 seconds. A count deposited by the
bench was not used: the top's mutation runs simulate one flattened netlist in
which no counter instance can be named, and the design's own bench may not
reach inside the design.
With the exclusion, the top covers 975 of 975 lines and 518 of 518 branches
in that run.

RTL freeze
----------

The RTL is frozen at commit ``fa9aa38``, the last change under ``rtl/``.
At that RTL every bench run passes at both levels and at 4 and 16 samples,
the partition's lines and branches are fully covered and the top's reach
100% and 99.6%, and the whole sign-off of both levels asked for no RTL change. A later change to ``rtl/`` needs a reason from a sign-off report, a
review finding or a failing test, named in its commit.

The RTL changed after the freeze in commits ``06198c5`` and ``d1633ec``, for
the equivalence report. At both levels the reference that the check builds
from the RTL held unknown (x) constants, and the check then had to let any
netlist value stand where the RTL had one. Each came from a register loaded in
two branches that exclude each other, with no final else, which the reference
writes as a parallel choice with an unknown default. The counts of
``cve_fifo`` and ``cve_crossbar_shadow`` and the record count of ``cve_fetch``
now add the push and subtract the pop in one expression. ``in_tile``,
``tile_open`` and the APB ``request`` each take one value under one enable,
and the load of ``counter_copy`` tests the core reset alone, since the APB
reset is already released in that branch. Behaviour is the same in every
state, and the equivalence check now fails on a reference that holds an
unknown. On the changed RTL every bench run passes at 4 and 16 samples, the
partition's lines and branches stay fully covered, the top's reach 100% and
99.6% with the same two saturation branches missed, and the mutant scores are
those of the freeze (26 of 30 and 18 of 20 in the partition, 27 of 30 and 20
of 20 at the top).

Release 1.2 takes the release 1.1 change into ``rtl/`` (commit ``76f5d48``):
the four ``cve_sync`` instances of the cascade status in ``cve_apb_regs`` and
the partitions' ``stat_busy`` pins wired to them in ``cve_top``. Its reason is
the release 1.1 specification of ``STATUS`` bits 7:4, which until then was
built only as an ECO on the 1.0 layout.

Release 1.2 also mends the pass handling of ``cve_cmd_dispatch``. A pass
start that a partition takes in the current cycle was not yet in the
registered ``applied`` mask, so the same cascade's next pass start, right
behind it in its queue, could pop in that cycle and be offered with the old
pass set, and the mask's clear one cycle later dropped its take. The mask is
now read together with the starts taken in the same cycle, and the clear
keeps them. The reason is the failing bench run ``test=passes``, which sends
a cascade's last start of one pass and its start of the next on consecutive
cycles after a commit. The partition's RTL does not change in release 1.2, and
the bench in ``tb/`` is release 1.1's with that test added.

Release 1.1: cascade status ECO
-------------------------------

This section describes release 1.1 as it was built, at commit ``9788b1c``.
From release 1.2 on the change is part of ``rtl/`` and the layout is built
from synthesis, so the ECO script, its patches and its configuration are no
longer on the main line.

Release 1.1 brings each partition's ``stat_busy`` to ``STATUS`` bits 7:4
(see Cascade status in the interface). It is made as a functional ECO on the
finished top of release 1.0, so that ``rtl/`` and the layout scripts stay as
released and ``make signoff`` still rebuilds release 1.0. The RTL change is
``eco/cascade_busy_rtl.patch``: four ``cve_sync`` instances in
``cve_apb_regs``, held by the core reset as seen in ``pclk`` like the
configuration request's synchronizer, and their outputs in the ``STATUS``
read. The partition does not change.

The change is made by script (``flow/eco_cascade_busy.tcl``) on the
finished 1.0 database. The eight flops take the names that resynthesis of
the patched RTL gives them, since equivalence pairs registers by name, and
the gates are instanced by the script. Every 1.0 cell is locked while the
new cells are legalized into the room of fill cells, only the nets whose
pins change lose their wires, and the incremental global and detailed
routes connect them. A ``BUFx6f`` beside each partition pin drives the long
wire to the first stage, so that the partition's output sees a short net.
The flow's own ECO stage (``flow/eco.tcl``) then
repairs on the extraction at both corners, with no clock trim, and the
finished stage fills the rows again.

The new flops join a scan chain. The plan's rule is that every flop but the
reset synchronizers is on a chain, and release 1.0 has its other
synchronizers on the ``pclk`` chain, so the eight go on that chain between
the configuration request's synchronizer and the flop after it, stage 1
before stage 2 for each cascade. An even number of inverting flops leaves
the polarity of every later flop as it was, and the chain grows from 888 to
896 flops. All eight sit on the leaf of the ``pclk`` tree that clocks both
of those neighbours, so the two new scan links and the synchronizer pairs
see no skew. That leaf goes from 23 to 31 sinks, so we check its clock slew
after the repair.

Hand estimate, worked out before the first ECO run:

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
     - Reasoning
   * - Cells added
     - 30, and up to 10 repair buffers
     - 8 scan flops; per cascade an AND2 (stage 1 data and reset), a NOR2
       (stage 2 from stage 1's QN and the reset synchronizer's QN), a NOR2
       read term and an OR2 ahead of the read data's output buffer; an
       inverter for the reset; three OR4, a NOR3 and a NAND2 for the
       low-active select of a ``STATUS`` read (``apb_addr`` 0x004,
       ``apb_write`` low)
   * - Cells moved
     - 0
     - every 1.0 cell is locked; fill cells are taken out and put back
   * - Nets routed
     - about 55
     - 30 new nets and the 4 pin nets of ``stat_busy``; 13 address and
       write nets and the reset synchronizer's QN, each with new loads; 4
       read data nets ahead of the output buffers; the scan link, the scan
       enable and the clock leaf (57 in the first writing of this table,
       which counted two nets twice)
   * - Longest new wire
     - 193 um
     - from the pins of cascades 1 and 3 (x = 281.7 um, y = 213.9 and 64.9
       um) to the first stages beside the request synchronizer (166.4,
       137.2), 115 um across and 77 um up or down
   * - Its delay
     - 590 to 660 ps of 717 ps
     - the partition's view gives 450 ps from ``clk`` to ``stat_busy`` at
       23 fF and 3.3 ps per fF above it, so 490 ps at the wire's 33 fF
       (0.17 fF per um); the wire adds 60 to 100 ps at 20 to 32 ohm per
       um, the AND2 and the derates 40 to 70 ps. The bound is one
       ``clk`` period less 22.9 ps of setup, with the clock latency
       ignored as in the constraints
   * - Clock leaf
     - 31 sinks on one leaf buffer
     - within the 60 ps clock slew that the sign-off allows at typical,
       to be read after the repair

The crossing needs no buffer by this estimate. The read terms run from the
synchronizers to the output buffers of ``apb_rdata`` in the ``pclk``
domain, with 10 ns less the 4 ns output budget, so their only concern is
slew.

The first trial of the script changed one thing. Without pin buffers, the
repair stage buffered the long nets of cascades 1 and 3, which run from a
hardened block's pin, with two small buffers each, and the crossing of
cascade 1 then missed its bound by 57.5 ps. So the script puts a
``BUFx6f`` at each pin, which adds 4 cells and 4 nets to the estimate
above, 34 cells of the script's own and about 59 nets. The sign-off
configuration ``signoff/cve_top_eco.toml`` holds the ECO to these figures
as goals: 34 to 44 cells added (up to 10 repair buffers), no cell moved,
and at most 79 nets rerouted (two for each repair buffer). With the pin
buffers the flow's extraction gives the crossings 190.8 to 224.2 ps of
slack against the 717 ps bound, so the cascade 1 wire arrives at about
526 ps, below the 590 to 660 ps estimated for the unbuffered wire. Run
record 2026-12-23-eco-status compares the whole estimate with the result.

Release 1.2: power and area recovery
------------------------------------

Release 1.2 lays out both levels again from synthesis, with release 1.1 in
the RTL, and takes back standard-cell power and area at the same clock,
constraints, outlines and top pins. Nothing that chip integration sees at
the top's pins changes. The baseline is release 1.1 as built at
``9788b1c``, measured by ``scripts/power_report.tcl`` at TT on the workload
of the idle-power check (run record 2026-12-24-power-baseline). Its main
figures, from that check's run on the 1.1 layouts:

.. list-table::
   :header-rows: 1

   * - Figure (engine, standard cells, TT)
     - Release 1.1
   * - Full load
     - 57.07 mW: registers 25.56, other logic 16.85, clock buffers and gates 14.79
   * - Leakage at full load
     - 1.28 mW
   * - Idle
     - 3.33 mW (5.84%)
   * - Cell area, partition and top (sign-off)
     - 9,536 um2 and 8,683 um2
   * - SLVT share, partition and top
     - 32.0% and 5.1%

Targets
~~~~~~~

Against the baseline, measured by the same script on the same workload:
leakage at least 20% lower, full-load power at least 5% lower, standard-cell
area at least 3% lower at each level, SLVT at most 25% of the cells at each
level, and idle power still at most 15% of full load. The area targets are
goals of the sign-off (``cell_area_um2`` at most 9,250 um2 in the partition
and 8,422 um2 at the top). All of them are also goals of the power script's
check (``make power-report``), which reports a miss under its own key in
``signoff/pending`` (``cve_engine-power-leakage``,
``cve_engine-power-full-load``, ``cve_engine-power-idle``, and
``LEVEL-power-area`` and ``LEVEL-power-slvt`` for each level). The specification's 35% SLVT cap stays the bar of the
threshold check.

Everything else stays as signed off: the clock at SS with its uncertainty
and OCV, the modes and their constraints, the port budgets, the insertion
window and skew through the hierarchy, both outlines and the top's pins and
their order. Setup at SS and hold at FF stay at or above 0 in both modes at
each level, at sign-off and in the flat timing check.

Slack floor
~~~~~~~~~~~

Recovery spends only the setup slack above a floor. The flow times on its
own extraction and the sign-off on its own, and where the flow's slack is
the larger, a path that the flow leaves at 0 fails at sign-off. The floor
is therefore at least the largest amount by which the flow's setup slack at
SS exceeds the sign-off's on the same layout, over every endpoint of a
level. Run record 2026-12-24-port-pessimism measures that amount on the
release 1.1 layouts, with the flow's output budgets read as the sign-off
reads them: 4.79 ps in the partition and 11.16 ps at the top for setup at
SS, and 9.33 and 8.25 ps for hold at FF. The setup floors are therefore
10 ps in the partition, which also covers the few ps by which a block's
paths read worse in flat timing, and 12 ps at the top. Hold keeps the
flow's repair margin of 5 ps, and recovery may not take any endpoint's hold
below it. The flow's hold slack exceeded the sign-off's by more than 5 ps at
496 endpoints of the top and 37 of the partition, so for hold the sign-off's
check at FF decides, and it is run on every recovered layout. Both floors
are measured again on the recovered layouts.

Revised after the first release 1.2 build (run record
2026-12-24-hold-floor). The first recovery held hold only at the flow's
5 ps margin, and its setup floor fell to the worst slack that the ECO stage
left (6.78 ps in the partition), so it spent slack that the floor keeps:
801 of the partition's 953 removed buffers and 2,134 of the top's 2,261
were hold-repair buffers, and the top's sign-off hold came out at
+0.99 ps. Measured again on those layouts, the flow's slack exceeded the
sign-off's by up to 4.35 and 10.17 ps (partition setup and hold) and
12.30 and 12.35 ps (top). The floors are now:

- partition: setup 10 ps, hold 10.5 ps; top: setup 12.5 ps, hold 12.5 ps,
  each above the largest excess of both measurements;
- held at every endpoint: no endpoint above a floor goes below it, and one
  that stands below it when a step begins (from the flow's own repair
  margins) may lose at most 0.2 ps in the registers' or the logic's
  flavour step and 1.0 ps in the area step, whose nets are routed again;
  after that step's routed repair, a hold endpoint still below its own
  floor gets a hold buffer at its pin;
- checked on every finished layout by ``make check-floor``, which measures
  the excess again and fails where it is above a floor.

Two changes came with the revision, each judged on the partition's ECO
layout before the build: registers take their slower flavours ahead of the
area step, since an RVT register's clock to output is 6 to 7 ps longer at
FF and gives the hold buffers after it room to come out, and hold buffers
may become ``HB1xp67``, 20% smaller than ``BUFx2`` with as much delay or
more, under the same slew and load floors.

Revised after the build of ``8e36e88`` (run record 2026-12-24-small-cells).
Both levels ended above their area goals, the partition at 97.68% under
the floors, and the top at 101.80% without its area step. Two changes, each
judged on the level's ECO layout before the build:

- The area step may take the library's weakest drives, the ``*xp*`` and
  ``*x1p*`` cells, which the platform's dont_use list keeps from synthesis
  and repair (``recover_small_cells``). The smaller step had stopped at the
  x1 and x2 cells that synthesis gave: ``XOR2x2`` and ``XNOR2x2``
  (0.160 um2, 2,920 in the partition) have ``XOR2xp5`` and ``XNOR2xp5``
  (0.131 um2), and ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``,
  ``AOI22x1`` and ``OAI22x1`` (5,800 in the partition) have xp twins a third
  to a half smaller. Estimate before the trial: at most 240 um2 in the
  partition if every such cell had the slack, half of it more likely. Each
  change keeps the slew and load floors and the timing floors as any other;
  the router's violations, the antenna check and the sign-off's rule decks
  judge the small cells' pin access. Of two cells of the same area the
  stronger is taken.
- The top runs its area step again. Once the step's nets are routed, each
  buffer of the top's tree, those over the partitions' pins included, is
  resized back to where the ECO stage left its sinks (within 1 ps), ahead
  of any restore or repair. The ECO stage sets the window with 4 ps of
  allowance on each side for the sign-off's extraction (see Clocks). Where
  the held window misses after the path restores, the routed repair and
  the hold buffers, the restore runs again with the earliest port
  registers lifted, up to six turns, then, where the tree's cells can't
  bring a branch back, the common delay is aimed again with the lift, and
  the floors are mended after them. Those turns are taken back on their
  own if a floor still fails.

Revised on the top laid out with the dispatch mend (run record
2026-12-25-pass-start). There, one turn of that restore left the
dispatch's gated branch 24 ps late, because each buffer's new cell is
chosen on the wires as they stand and its routing then moves the tree
again, and the area step ended with 111 hold endpoints below their floors
and was taken back. The restore now runs up to six turns, each on the
routed result of the last, and up to 200 hold endpoints may take a hold
buffer at their pins.

Techniques and estimates
~~~~~~~~~~~~~~~~~~~~~~~~

Each technique is judged at the stage where it first shows, and recorded
with what it gained. The estimates below were made before the first run.

.. list-table::
   :header-rows: 1

   * - Technique
     - Where
     - Estimated gain
   * - Output-port pessimism of the flow traced and mended
     - top, late stages
     - fewer setup repairs on the output paths, under 1% of the top's area;
       above all a correct floor
   * - SLVT back to LVT, and LVT to RVT, on cells whose paths keep slack above
       the floor
     - both levels, routed database
     - leakage 25 to 35% lower, about 0.4 mW of full load; no area
   * - Downsizing on paths with slack, and repair buffers that are no longer
       needed
     - both levels, routed database
     - 3 to 6% of cell area, about 1 mW of switching power
   * - Clock tree of smaller buffers at the same insertion delay and skew
     - both levels, clock tree stage
     - 5 to 10% of the clock group, 0.7 to 1.5 mW
   * - Clock gates in front of wide registers that hold for most cycles
     - RTL or synthesis, where the workload shows such registers
     - about 0.95 mW for each 1,000 flops held 80% of the time

The threshold estimate follows from the TT Liberty, where a cell leaks about
ten times as much in SLVT as in LVT and a hundred times as much as in RVT
(``INVx1``: 5,104, 503 and 51 pW). The partition's 21,000 SLVT cells carry
nearly all of its leakage, so SLVT at 20% of the cells takes about a third
of it away. A swap between flavours keeps the footprint, so it needs no new
routing. The register estimate is that of the design review (P9 and its
estimates): a held flop that is clocked costs 0.64 fJ of clock-pin energy and
0.24 fJ of pin switching each cycle, about 1.2 uW at 1.35 GHz. The first
estimate here, 0.57 uW, was the workload's average over all flops and
half too low.

Recovery can break other things, and each of those has its own check: hold
at FF after cells are made slower or smaller, the clock's insertion window
and skew when the tree changes, scan shift through clock gates, the static
drop, the idle ratio (full load falls while idle power mostly does not), and
the top's timing against partition views that change with the partition's
layout. The design review of this section (P1 to P12) lists them with the
runs that cover them, and the recovery keeps these rules:

- A resize, a threshold swap or a removal is kept only if setup at SS stays
  above the floor and hold at FF above the flow's hold margin, both timed
  again after each batch of changes. Hold-repair buffers and delay cells
  are never removed or made smaller on setup grounds.
- Clock buffers, clock gates, the reset and two-flop synchronizers, and the
  partition's port registers and port buffers keep their cells, so that
  the tree keeps one flavour and the partition's views move as little as
  possible.
- The partition is recovered first. Its views are then written again, one
  corner a session, and the top is built and recovered on them. Flat timing
  in both modes at SS and FF judges the two together.
- A new clock gate never sits in front of a port register, takes
  ``scan_en`` on its test enable like every gate of the RTL, and opens
  while its domain is in reset.
