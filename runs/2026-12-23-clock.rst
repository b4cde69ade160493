Clock insertion and spread through the hierarchy
================================================

Design review S2 asks for the top's port registers (every register and
memory clock pin on a path from or to ``tri_*``, ``cmd_*`` or ``drain_*``)
between 610 and 640 ps at SS, late arrival with derates, no sink of the
engine after 640 ps, the engine's sinks within 120 ps, the top's and each
partition's within 45 ps, and the port skew, setup and hold met. On the
layouts of ``f14d434`` the port registers arrived at 471 to 494 ps, the
latest sink at 506 ps (a parameter-buffer macro), and each partition's
sinks spread over 43.8 ps on the sign-off's extraction and 45.3 ps on the
flow's, with the depth macros' clocks latest. Figures below are the
clock-through-the-hierarchy check (``scripts/clock_hierarchy.tcl``) on the
flow's extraction unless a row says otherwise.

Partition spread
----------------

A trace of the partition's latest and earliest sinks showed the cause. The
depth macros' clock pins hang on leaf buffers of their own, fed from the net
above the nearest register leaf. Where the pin sat far from that leaf, the
buffer drove a long wire and arrived 30 ps after the registers, and a few
gated register groups (``u_raster.block_edge``, behind a ``BUFx4`` with 21
sinks) came as late. The builder evens the gated branches out only
coarsely.

Two changes went into the tree stage (``d531f9d``). Every clock buffer,
from the top level down, takes the cell that brings a sample of its sinks
closest to the mean of all sinks, unless they already lie within 3 ps of
it. A macro's clock buffer chooses among three feeds up the tree and among
all clock buffer cells, so that a long wire to a pin is driven from earlier
in the tree. On the netlist of ``fa9aa38``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Spread before
     - Spread after
     - Insertion before / after
     - Setup before / after
   * - clock tree, placement parasitics
     - 48.5 ps
     - 24.6 ps
     - 341.4 / 314.0 ps
     - +10.8 / +21.2 ps
   * - finished layout, flow's extraction
     - 45.4 ps
     - 23.7 ps
     - 329.9 / 306.8 ps
     - +3.6 / +20.7 ps

On the layouts of ``c0326b9`` (netlist of ``d1633ec``, the floorplan of
2026-12-23-route) the partition's sinks spread over 33.9 ps, from a depth
macro's read clock at 263 ps after the pin to the tile drain's
``rest_high`` registers at 297 ps. Figures on the sign-off's extraction are
in the run record 2026-12-23-signoff-clean.

Port registers: attempts
------------------------

The first attempt (run record 2026-12-23-signoff-first) chained clock
buffers at the clock port, to put the partition pins near 252 ps, and where
the top's own sinks leave the partitions' paths, to put those sinks near
623 ps. The engine's sinks spread over 136 ps, 70 passed 640 ps, and
input-port setup lost 9 to 20 ps, because the two chains' delays lay on
paths that the input budgets and the registers did not share.

The second attempt (``d531f9d``) replaced both with one common delay,
between the ``clk`` port and the root buffer, ahead of the first branch:
six ``BUFx4`` stages of about 25 ps at SS, grown until the port registers'
mean reaches 618 ps at the clock-tree stage, after the tree was evened out
as above. Every sink of the engine moves by the same amount. Since the
builder times the partitions' pins through their views, it puts each pin
so that the partition's registers line up with the top's, and the split of
the plan's 640 ps moved with it: the top now takes up to 335 ps to a
partition pin and the partition up to 305 ps from it (``7b72509``; 260 and
330 before).

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Target
     - ``f14d434``
     - Second attempt, clock tree
     - Second attempt, finished
   * - Port registers
     - 610 to 640 ps
     - 470.7 to 493.7 ps
     - 611.9 to 625.4 ps
     - 600.3 to 623.8 ps, 269 of 468 below 610
   * - Latest sink
     - at most 640 ps
     - 506.0 ps
     - 645.2 ps
     - 636.4 ps (``u_param_buffer.bank_data[470]``)
   * - Top's sinks
     - within 45 ps
     - 35.3 ps
     - 40.1 ps
     - 40.5 ps (595.9 to 636.4 ps)
   * - Partition pins
     - at most 335 ps
     - 164 to 173 ps
     - 310 to 333 ps
     - 299.9 to 326.3 ps
   * - Partition pin to sink
     - at most 305 ps
     - up to 325.4 ps
     -
     - up to 299.7 ps
   * - Engine's sinks
     - within 120 ps
     - 62.1 ps
     -
     - 73.1 ps (563.3 to 636.4 ps)

The window misses at its floor. The port registers span 23.5 ps by
themselves, and the parameter buffer's read-data registers and macros come
12.6 ps after the last of them, so the range from the first port register
to the latest sink is 36 ps against the window's 30. Routing made the tree
about 10 ps faster than the placement estimate, which takes the port
registers under 610 ps. A larger common delay would lift the port
registers into the window and push the parameter buffer's sinks past
640 ps. At the clock-tree stage the top's sinks were already 40 ps apart,
since the builder's branch to the crossbar and the parameter buffer comes
out later than the rest and the evening-out above runs out of larger
cells for it.

The third attempt (``cc99e42``, run record 2026-12-23-clock-eco) works on
the routed, extracted wires in the ECO stage, where the spread it must
correct has appeared. The top's own clock buffers, those that feed no
partition pin, are resized top level first to bring the midpoint of each
one's sample to 618 ps, and the common delay's stages are then resized to
put the port registers' mean in the middle of the room that their routed
spread leaves inside the window, the ceiling and the partition pins'
limit. On the layouts above it took the port registers to 615.3 to
624.9 ps (none outside the window) with the latest sink at 635.8 ps and
every other figure of the check met, for 13 ps of the top's setup at SS
(+13.7 to +0.95 ps on the flow's extraction). The clean build of
``cc99e42`` and its sign-off are in the run record
2026-12-23-signoff-clean.
