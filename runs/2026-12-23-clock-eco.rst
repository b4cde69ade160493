Clock window of the port registers on routed wires
==================================================

Design review S2 asks that the top's port registers (on paths from or to
``tri_*``, ``cmd_*`` and ``drain_*``) are clocked between 610 and 640 ps at
SS, late arrival with derates, with no sink of the engine later than 640 ps.
The tree stage evens out the tree and sets the common delay on placement
parasitics. Routing made the top's tree about 10 ps faster and wider, so on
the finished layout 269 of the 468 port registers arrived before 610 ps.

The ECO stage now sets the window again on the routed extraction, before its
timing repair (``trim_clock`` in ``flow/eco.tcl``). It runs only where the
level's settings give ``eco_port_window``, which is the top alone. The walks
of the tree stage (``mean_arrival``, ``clock_tree_below``, ``closest_cell``,
``spaced``, ``is_partition``, ``net_loads`` and ``port_register_pins``) moved
to ``flow/late_stages.tcl`` so that both stages use them. ``closest_cell``
takes an optional measure and cell list, and its defaults are the old
behaviour.

Cause
-----

On the routed top the tree stage's common delay (six ``BUFx4`` stages) is
already at its slowest cells, and the partitions' clock pins reach 326.3 ps
(``u_cascade2``) against a limit of 335 ps. The common delay therefore has
less than 9 ps of room, while the port registers needed about 10 ps on the
early side. The time must come from the top's own buffers, which feed no
partition pin.

A trial that aimed every buffer's sample mean at a target showed the limit
of that approach. The crossbar's gated branch has one sub-branch
(``clkbuf_3_0__f__011879_`` and its 16 leaves, 403 sinks) that arrives about
20 ps after its sibling, with every buffer on it at ``BUFx12f`` already.
Bigger cells (``BUFx16f``, ``BUFx24``) did not make it earlier. Trimming the
mean to 622 ps took that branch to 651 ps. Trimming the midpoint of each
sample instead speeds up the buffers above the branch and slows its early
sibling, and at a target of 618 ps the latest top sink stayed at 634.7 ps.

Fix
---

The top's own buffers are resized top level first to bring the midpoint of
each buffer's sample to ``eco_top_target`` (618 ps). The common delay's
stages are then resized, over ``BUFx2`` to ``BUFx8``, to bring the port
registers' mean to the middle of the room that their routed spread leaves
3 ps inside the window, the 640 ps ceiling and the partition pin limit. On
this layout that room was 618.5 to 619.7 ps, and the stages kept their
``BUFx4`` cells. The stages are ``dont_touch``, and the tool refuses
``replace_cell`` on them (ODB-0368), so each one is freed for its own resize
and held again. The ECO's hold repair, placement, incremental route and
extraction follow as before::

    Clock trim to 618.0 ps: 138 buffers resized, top sinks 597.4 / 617.1 / 634.7 ps
    Common delay: port registers' room 618.5 to 619.7 ps, aimed at 619.1 ps
    ECO after the clock trim: setup 7.56 ps, hold 0.68 ps, misses: hold
    Router violations: 0, wiring faults: 0

Results
-------

The build is a copy of a complete build of the current layouts. The top's
``6_eco`` and ``7_final`` ran through make at 4 threads, with every earlier
stage and the partition's stages given to make as old (``-o``). The two
stages took 102 s and about 8 s. The check is ``make check-clock-hierarchy
HIER_SOURCE=flow`` on ``7_final``, and setup and hold are the flow gate's
figures on ``7_final``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Top sinks (ps)
     - 595.9 to 636.4
     - 596.8 to 635.8
   * - Top spread, limit 45 ps
     - 40.5
     - 39.0
   * - Port registers (min / mean / max, ps)
     - 600.3 / 607.8 / 623.8
     - 615.3 / 619.5 / 624.9
   * - Port registers outside 610 to 640 ps
     - 269 of 468
     - 0 of 468
   * - Port register spread, limit 37 ps
     - 23.5
     - 9.6
   * - Latest engine sink, limit 640 ps
     - 636.4
     - 635.8
   * - Engine spread, limit 120 ps
     - 73.1
     - 72.6
   * - Partition pins (ps), limit 335 ps
     - 300.1 to 326.3
     - 300.0 to 326.3
   * - Partition spread, limit 45 ps
     - 33.9
     - 33.9
   * - Setup at SS, 7_final (ps)
     - +13.7
     - +0.95
   * - Hold at FF, 7_final (ps)
     - +5.38
     - +8.30
   * - Cells added, resized, moved
     - 0, 0, 0
     - 654, 255, 15
   * - Nets touched
     - 0
     - 1,631
   * - Router violations
     - 0
     - 0

The check passes every row, and the window is met::

    clock_hierarchy cve_engine port-registers         pass 615.3 to 624.9 ps, 0 of 468 outside 610 to 640 ps
    clock_hierarchy cve_engine top-skew               pass 39.0 ps over 8879 sinks
    clock_hierarchy PASS cve_engine

The flow gate passed the top (``flow_gate PASS cve_top``, 0 router
violations, setup +0.95 ps at SS, hold +8.30 ps at FF). Of the cells, 138
resizes are clock buffers. The 654 added cells and the other resizes come
from the hold repair, since the trim left hold at +0.68 ps at FF against the
5 ps margin.

Open
----

Setup at SS fell from +13.7 to +0.95 ps on ``7_final`` (+3.85 ps on the
ECO's own extraction). It meets the top's margin of 0, with little room for
sign-off. ``signoff/pending`` still lists ``cve_engine-clock-port-registers``
and ``cve_engine-clock-partition-skew``, and the check now calls both stale.
``eco_top_target`` is a fixed setting read off this layout. A layout whose
gated branch lands elsewhere needs it derived again, and the trim does not
search for it. The tree stage was not run again after its walks moved. The
move is textual and its defaults are unchanged, but its output was not
compared. The partition's ECO, whose settings give no window, and the ECO's
broken case (``tests/cases/eco_loss.tcl``) were not run again. No sign-off
ran on these layouts. Because the top's settings and the late-stage scripts
changed, a plain ``make`` redoes the partition's late stages and every stage
of the top.
