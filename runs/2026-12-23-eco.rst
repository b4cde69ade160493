ECO stage on the routed partition
=================================

The flow now has a stage ``6_eco`` between routing and the finished layout
(``flow/eco.tcl``). It loads ``6_route.odb`` with the routed extraction read
at SS and FF, and repairs only what misses: setup below ``setup_margin``,
hold below ``hold_margin``, slew closer to its limit than
``repair_slew_margin`` or capacitance over its limit. New and resized cells
are placed with every other cell locked, the wires of each net whose pins
changed or moved are removed, and the changed nets are routed again
incrementally and extracted. The stage writes ``6_eco.odb``, ``6_eco.spef``,
``6_eco.rpt`` and ``6_eco_changes.rpt`` (every changed cell and touched net).
Where nothing misses, the routed layout is written unchanged with its own
extraction and router report. ``7_final`` now reads ``6_eco.odb``.

It ran through make in a build folder made from a cached build whose
stage stamps match the flow of ``e9401d1``. The flow was ``e9401d1`` with
the ECO commits ``30b8136`` and ``a88d178`` on top, with 4 threads. The hook
file and the late-stage procedures changed, so the clock tree and routing of
both levels ran again. The partition's ``5_cts.odb``, ``6_route.odb`` and
``6_route.spef`` came out byte for byte as cached.

The case
--------

Since ``3afa539`` the partition's repair aims 10 ps above the clock, because
sign-off had missed setup by 3.3 ps after routing took 5 to 8 ps from the
transform's paths. On this layout the route stage's repair on extracted
wires ended at +3.6 ps at SS, its second round having gained too little, so
the routed partition missed its own margin by 6.4 ps. Hold at FF (+9.76 ps
against 5) and both limits met their margins. The stage's first line reads::

    ECO on the routed extraction: setup 3.60 ps at SS, 185.37 at FF; hold 22.54 ps at SS, 9.76 at FF; misses: setup

Setup repair resized 11 cells and added none. Five of them changed only
their threshold flavour, which keeps every pin box, and six changed size,
which moved the pins of 10 nets. Those 10 nets lost their wires. The repair
and the incremental session took the wires off some further nets that they
had changed and restored, and the detailed route wired all of them again
with no violation. After the route, 32 nets differ from the routed layout in
their pins or their wire (length, entry count or box). Setup at SS rose to
+9.99 ps. The repair stopped there, 0.01 ps short of the margin, rather than
spend more area. The partition's SLVT share stayed at 32.0%.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cve_cascade`` 6_route
     - ``cve_cascade`` 6_eco
     - ``cve_top`` 6_route
     - ``cve_top`` 6_eco
   * - Setup at SS (ps)
     - +3.60
     - +9.99
     - +22.65
     - +22.65
   * - Setup at FF (ps)
     - +185.37
     - +185.37
     - +163.75
     - +163.75
   * - Hold at SS (ps)
     - +22.54
     - +22.54
     - +23.01
     - +23.01
   * - Hold at FF (ps)
     - +9.76
     - +9.76
     - +8.69
     - +8.69
   * - Cells added, resized, removed
     -
     - 0, 11, 0
     -
     - 0, 0, 0
   * - Nets with moved pins, nets touched
     -
     - 10, 32
     -
     - 0, 0
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Stage run time
     -
     - 14 s
     -
     - 9 s

The top met both margins (setup margin 0, hold margin 5 ps), so its ECO
repaired nothing and wrote the routed layout as it was. The DEFs written from
its ``6_route.odb`` and ``6_eco.odb`` are equal byte for byte. The flow gate
then passed both levels on ``7_final``, with the new stage's log among the
eight it reads::

    flow_gate cve_cascade drc           pass 0 in 6_route_drc.rpt, 0 in cve_cascade.drc.rpt
    flow_gate cve_cascade setup         pass 9.99 ps at SS (TNS 0.00), 185.37 ps at FF (TNS 0.00)
    flow_gate PASS cve_cascade
    flow_gate PASS cve_top

``make check-vt`` passed (partition 32.0% SLVT, top 5.9%).

Edits that lose
---------------

Edits that end a check below both its margin and where it stood, or that
add antenna or router violations, are taken back, wires and parasitics too,
where the router can do so. Without that, the stage stops. The broken case
``tests/cases/eco_loss.tcl`` is given as ``FLOW_HOOKS``, with the router's
hooks in ``ECO_CASE_HOOKS``. Its setup repair puts the 32 cells of the worst
path on RVT. On the routed partition the edits were taken back, and the DEF
of the resulting ``6_eco.odb`` equals that of ``6_route.odb``::

    ECO loss: setup slack -383.81 ps, from 3.60 ps
    ECO: the edits are taken back

With ``ECO_CASE_HOOKS`` empty, so that only the plain commands stand, the
same run stopped with exit 1 ("the edits failed their test, and nothing can
take them back").

Open
----

The partition's ECO changes its hand-off views, so the top's clock tree
and routing were built again on them. The top came out with 950 fewer cells
and SLVT down from 11.7% to 5.9%. Its sink spread at SS rose from 34.0 to
45.7 ps, with none of the top's settings changed. Because of this,
``make check-clock-hierarchy HIER_SOURCE=flow`` now fails on the top's own
spread::

    clock_hierarchy cve_engine top-skew: sinks of cve_top spread over 45.6 ps, over 45 ps

No sign-off ran on these layouts. ``signoff/cve_cascade.toml`` names the
layout in ``build/``, not in this build folder, so ``signoff run --only
slack`` would not have judged the ECO. The flow gate still takes
``6_route_drc.rpt`` as the route stage's report. The ECO's own detailed
route is judged only by the gate's fresh check. Hold and limit repair, and
the take-back of a real ECO, have not yet met a real case. The net count
leaves out a wire that the router changed without changing its length,
entry count or box.
