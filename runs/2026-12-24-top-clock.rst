Top clock on the release 1.1 netlist
====================================

Release 1.1 puts eight synchronizer flops into the top's APB registers, so
``cve_top`` was synthesized and laid out again. On that layout (``make final``
at ``090f123``, 8 threads) the clock through the hierarchy failed three rows
of design review S2. The top's sinks reached 654.4 ps with 77 of them past 640
ps, the top's own spread was 54.8 ps against 45 ps, and 113 of the 468 port
registers sat below 610 ps. The latest sinks were the clock pins of
``u_param_buffer.g_bank[0].u_high`` (654.4 ps) and ``g_bank[1].u_high`` (646.4
ps) and the bank read registers (``u_param_buffer.bank_data``) near 642 ps.

Cause
-----

The whole spread lay inside one branch. The crossbar's clock gate feeds its
own registers, the 1,024 ``bank_data`` registers and the eight bank macros,
and that branch ran from 599.6 to 654.4 ps while every other branch of the
top's tree stayed within 24 ps. The upper banks have their clock pins on the
north edge of their macros, about 60 to 90 um beyond their read registers. The
tree stage hangs each macro on a buffer beside its pins and feeds that buffer
from a net of the register tree, so the long wire landed on a shared net. For
``g_bank[0].u_high`` it was ``clknet_4_5__f__011887_``, which also drives
twelve leaves of ``bank_data`` registers, and the extra 88 um of wire made all
of them late. The join judged its choice only against one of those registers,
which the same wire had slowed, and so it reported a near-perfect match::

    Macro u_param_buffer.g_bank\[0\].u_high.u_macro: BUFx12f_ASAP7_75t_L on clknet_4_5__f__011887_, 0.2 ps from u_param_buffer.bank_data\[86\]$_DFFE_PP_/CLK

We traced the tree stage on the placement of ``090f123`` with a copy of
``flow/cts.tcl`` that printed the top's sinks after each step (not committed).
The builder's tree was sound, and the join spoiled it:

.. list-table::
   :header-rows: 1

   * - Step of the tree stage (placement parasitics)
     - Top sinks (ps)
     - ``bank_data`` registers (ps)
     - Bank macros (ps)
   * - tree as built
     - 474.8 to 487.0
     - 474.8 to 481.0
     - not joined yet
   * - macros joined
     - 474.8 to 522.9
     - 475.3 to 515.4
     - 479.3 to 522.9
   * - balanced and evened out
     - 475.3 to 527.5
     - 478.2 to 514.8
     - 485.9 to 527.5

On release 1.1's layout the same code had happened to feed every upper bank
from the gated branch's root net, where a long wire slows the branch evenly,
so the flaw did not show there.

The ECO's clock trim could not bring the branch back, for two reasons. It only
resizes buffers, and the late branch's drivers were already on ``BUFx12f``,
the largest cell it may use. Worse, it judged each buffer by its own sinks
alone. It moved the twelve leaves under ``clknet_4_5__f__011887_`` to
``BUFx12f``, ten of them from ``BUFx6f``. Each of those came 4 to 5 ps earlier
by itself, but each also doubled its input load (1.16 to 2.26 fF) on the net
that all of them share. Together they made the branch later, and the latest
top sink went from 641.0 to 660.0 ps before the common delay was set. The port
registers' room came out empty::

    Clock trim to 618.0 ps: 335 buffers resized, top sinks 608.6 / 621.1 / 660.0 ps
    Common delay: port registers' room 627.1 to 601.0 ps, aimed at 614.0 ps, stages BUFx8_ASAP7_75t_L ...

Changes
-------

``flow/cts.tcl`` and ``flow/config/cve_top.tcl``. Where the level gives
``macro_feed_buffers`` (the top alone), the long wire to a macro's pin buffer
hangs on a second buffer of its own, placed beside the driver of the feed net,
so the shared net sees one buffer input. The join searches the feed, the feed
buffer's cell and the pin buffer's cell. Its gap now counts the macro's
distance from the register's arrival before the join and also how far the join
moved that register. After the tree is evened out, the feed and pin buffers
and their nets are held (``dont_touch``), as the common delay's stages already
were, so neither the balance after routing nor the ECO trim resizes them. The
common delay now grows past ``port_register_target`` and each stage is then
resized back toward it among the clock buffers. Before, it stopped up to half
a stage short and could only speed up its first stage, so on this netlist,
with the macros joined the new way, it ended 10.2 ps below the target. The
partition's settings give no ``macro_feed_buffers`` or port target, and its
tree stage, run again in a scratch folder with the new script, wrote a
byte-identical ``5_cts.odb``.

``flow/eco.tcl``. The trim passes over a cell that takes the latest sink on
the buffer's input net later, once that sink is past the target by
``clock_trim_tolerance``. The other branches of that net are watched through
the latest pin of each one's sample. Replayed on the routed layout of
``090f123``, the guarded trim leaves the latest top sink at 638.5 ps where the
old one gave 660.0 ps. The room there stays empty (622.6 to 613.1 ps), because
the cause lies in the tree stage.

Two attempts did not stay. A chain with a repeater every 80 um from the feed
to the pins left the upper banks' macros up to 18.2 ps from their registers,
with the feed already on the branch's root net, since every link adds a
buffer's delay. On this layout it gave 641.1 ps at the tree stage and a
partition pin at 336.8 ps. Without the hold, the trim resized the feed buffer
of a 207 um chain on the trial floorplan below. The ECO routes a resized
buffer's nets again, and the chain came 23.5 ps later where the trim had read
10.8 ps on the old wire, so its macro finished at 643.3 ps.

Results
-------

The build folder is a copy of the complete build of ``090f123``. The top's
stages from ``5_cts`` on ran through make at 4 threads, with the partition's
late stages, its views and its GDS given to make as old (``-o``), so they stay
as built. The placement is byte-identical to ``090f123``'s. The checks are
``make check-clock-hierarchy check-flat-timing`` on the flow's extraction, and
setup and hold are the top's ``7_final.rpt``. Both columns are on the same
placement. The left column is the build of ``090f123``, and the right one is
the build of ``132d7dc``.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - Limit
     - ``090f123``
     - ``132d7dc``
   * - Tree stage: top sinks (ps)
     -
     - 602.9 to 655.6
     - 613.2 to 628.7
   * - Tree stage: partition pins (ps)
     - 335
     - 318.3 to 343.6
     - 316.6 to 325.4
   * - Routed, before the trim: top sinks (ps)
     -
     - 595.3 / 607.8 / 641.0
     - 594.8 / 608.3 / 623.5
   * - After the trim and common delay: top sinks (ps)
     -
     - 598.3 / 610.8 / 649.7
     - 610.4 / 620.3 / 628.5
   * - Port registers' room in the ECO (ps)
     -
     - 627.1 to 601.0 (empty)
     - 616.7 to 629.0
   * - Top sinks, finished (min / mean / max, ps)
     - max 640
     - 599.6 / 612.4 / 654.4
     - 609.5 / 620.8 / 631.3
   * - Sinks past 640 ps
     - 0
     - 77
     - 0
   * - Top spread (ps)
     - 45
     - 54.8
     - 21.7
   * - Port registers (min / mean / max, ps)
     - 610 to 640
     - 601.8 / 615.6 / 623.3, 113 outside
     - 616.5 / 621.6 / 628.0, 0 outside
   * - Engine spread (ps)
     - 120
     - 97.5
     - 55.1
   * - Partition pins (ps)
     - 335
     - 295.4 to 312.7
     - 314.8 to 323.7
   * - Setup at SS, hold at FF, ``7_final.rpt`` (ps)
     - 0
     - +14.6, +7.6
     - +15.5, +8.3
   * - Router violations
     - 0
     - 0
     - 0
   * - Flat timing, both modes at SS and FF
     - pass
     - pass
     - pass (func SS setup +10.99 ps, hold at FF +8.81 ps)
   * - Cells, cell area (um2)
     -
     - 64,889, 8,842.4
     - 63,444, 8,714.8

The tree stage and the ECO of ``132d7dc`` report::

    Macro u_param_buffer.g_bank\[0\].u_high.u_macro: BUFx12f_ASAP7_75t_L and BUFx12f_ASAP7_75t_L on clknet_0__011887_, 5.8 ps from u_param_buffer.bank_data\[86\]$_DFFE_PP_/CLK
    Common delay: 6 stages, port registers 479.8 -> 617.8 ps (468, 614.7 to 623.0 ps), sample of all sinks 613.2 to 628.7 ps
    Clock trim to 618.0 ps: 196 buffers resized, top sinks 605.3 / 615.2 / 623.4 ps
    Common delay: port registers' room 616.7 to 629.0 ps, aimed at 622.9 ps, stages BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L ...

and the check passes every row::

    clock_hierarchy cve_engine insertion              pass latest sink 631.3 ps, 0 over 640 ps
    clock_hierarchy cve_engine top-skew               pass 21.7 ps over 8879 sinks
    clock_hierarchy cve_engine port-registers         pass 616.5 to 628.0 ps, 0 of 468 outside 610 to 640 ps
    clock_hierarchy PASS cve_engine

The flow gate passed the top as well (``flow_gate PASS cve_top``, setup +15.51
ps at SS and hold +8.29 ps at FF).

Trial floorplan
---------------

The banks' floorplan is about to move for routing, so we also ran the top from
its floorplan on a second one, ``bank_gap`` 14 um and ``centre_band`` 56 um (8
and 48 in the settings). The trial used a scratch copy of the scripts and
settings, and the stages from ``5_cts`` on started from one placement. The
figures are the stage reports and the clock check on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ``090f123``
     - ``05880d4``, before the hold
     - ``132d7dc``
   * - Tree stage: top sinks
     - 594.3 to 617.4
     - 610.8 to 624.5
     - 611.7 to 625.0
   * - Top sinks, finished
     - 609.2 to 638.3
     - 614.8 to 643.3
     - 615.4 to 635.4
   * - Port registers, finished
     - 614.6 to 638.0
     - 616.0 to 634.8 (a trace, not the check)
     - 618.7 to 634.1
   * - Clock check
     - pass
     - not run (insertion 643.3 in ``7_final.rpt``)
     - pass every row
   * - Setup, hold in ``7_final.rpt``
     - +10.9, +8.2
     - +15.8, +7.0
     - +24.5, +8.1

``090f123`` passes this floorplan by 1.7 ps on its own, so whether the old
flow met the window depended on where the join happened to land.

Not checked
-----------

No sign-off ran on these layouts. The partition's late stages were not run
again through make; only its tree stage ran, in a scratch folder, as said
above. ``check-clock-hierarchy-bad`` and ``check-flat-timing-bad`` were not
run. Flat timing and the flow gate were not run on the trial floorplan. The
trial moves the banks through the two settings above, not through the coming
floorplan change, which it stands in for.

Open
----

``eco_top_target`` is still the fixed 618 ps. The held chains no longer follow
the trim, so a bank macro is now the earliest top sink (609.5 ps,
``g_bank[1].u_high``). Macros are not port registers, and the top's spread
keeps 23 ps of its limit. The ECO aims the port registers inside a room that
keeps ``eco_clock_margin`` (3 ps) from its edges. The finished layouts came
out up to 2.8 ps later than the trim's own figures (628.5 to 631.3 ps on the
latest top sink of this layout), so that margin is thin. The plan's clocking
section does not yet describe the feed buffers or the hold.
