Port slack in the flow's reports: reference register on the extraction
=======================================================================

The constraints give every port budget with ``at_mean_arrival``, which
picks the register nearest the mean clock arrival while the SDC is read.
The sign-off reads its SDC after the extraction, and so does the ECO
(``read_extraction``). The route and final stages, their reports and the
flow gate read it once, when they load the database, and only then
extract. Their port slack therefore counted from a register chosen on the
database's estimates. Change ``a29301e`` reads the constraints again at the
head of ``flow/report_stage.tcl``, after ``save_stage``, and in
``scripts/flow_gate.tcl`` after its extraction. Each stage report now also
lists its worst input and output port path (``port_in_setup_ps`` and so on).

The figures come from copies of the release 1.0 build (``76c74ad``, make signoff
at 8 threads). The sign-off's figures come from its ``timing/func/*/sta.tsv``
and ``report.json``. The flow's figures before and after come from one
session on the top's ``7_final.odb`` that loads and extracts as
``flow/final.tcl`` does, reports, reads the SDC again and reports once
more. Its figures after the second read equal the new ``7_final.rpt``.

Reference register
------------------

On the top's extraction the flow's mean clock arrival at SS is 580.06 ps
(midway between early and late). At load the flow chose
``u_cmd_dispatch.cfg_clear_depth[72]``, whose midpoint on the extraction is
579.0 ps. After the second read it chooses ``u_tri_setup.u_dot.cd_high_q[8]``
at 580.07 ps. The sign-off chooses ``u_tri_setup.ctx_x0[12]`` at SS and
``u_cmd_dispatch.tcmd_data[54]`` at FF, one session a corner, from its own
extraction (mean 577.5 ps at SS). The flow chooses one register for both
corners.

Input setup moves by the reference's late arrival (617.38 to 619.23 ps,
so -1.84 ps). Output paths move more, since the reference is their capture
clock and the reconvergence credit depends on the branch it shares with the
launching register (26.3 ps old, 36.8 ps new on ``drain_valid``)::

    old  1279.29 clkbuf_leaf_26__011880_/Y  26.34 clock reconvergence pessimism  38.15 slack
    new  1278.69 clkbuf_leaf_21__011881_/Y  36.78 clock reconvergence pessimism  48.84 slack

Port slack of ``cve_top``, func mode (ps)
-----------------------------------------

Worst path of each port group. Setup at SS, hold at FF. APB setup is the
combinational path ``apb_addr[5]`` to ``apb_rdata[11]``, which the
sign-off counts as an output.

.. list-table::
   :header-rows: 1

   * - Group
     - Side
     - Setup SS, sign-off
     - Setup SS, flow before
     - Setup SS, flow after
     - Hold FF, sign-off
     - Hold FF, flow before
     - Hold FF, flow after
   * - triangle
     - in
     - 16.92 (``tri_data[23]``)
     - 19.98 (``tri_data[61]``)
     - 18.14 (``tri_data[61]``)
     - 11.57
     - 11.34
     - 10.43
   * - triangle
     - out
     - 100.63
     - 45.41
     - 56.10
     - 86.89
     - 58.78
     - 68.67
   * - tile command
     - in
     - 45.71
     - 42.37
     - 40.52
     - 28.00
     - 30.12
     - 29.22
   * - tile command
     - out
     - 114.61
     - 65.05
     - 62.24
     - 117.54
     - 86.55
     - 92.75
   * - drain
     - in
     - 19.49
     - 18.14
     - 16.30
     - 26.00
     - 25.03
     - 24.12
   * - drain
     - out
     - 90.46
     - 38.15
     - 48.84
     - 52.01
     - 29.26
     - 23.42
   * - APB
     - in
     - 4,343.63
     - 788.94
     - 788.96
     - 37.42
     - 36.44
     - 36.35
   * - APB
     - out
     - 820.60
     - 788.94
     - 788.96
     - 134.22
     - 121.97
     - 121.99
   * - scan
     - in
     - 121.09
     - 119.98
     - 118.13
     - 20.38
     - 19.45
     - 19.35
   * - scan
     - out
     - 140.28
     - 80.89
     - 85.44
     - 69.03
     - 46.51
     - 40.67

The worst setup (12.69 ps, a parameter-buffer address) and hold
(8.30 ps) of ``7_final`` do not change. The top's ``6_route.rpt`` worst
setup goes from 13.7 to 14.2 ps. The flow gate on the top's ``7_final``
passes before and after, with FF setup at 155.71 and 155.77 ps (the
``tri_valid`` path) and every other figure equal.

The inputs now count from the register at the flow's own mean, and what
remains against the sign-off is the extraction (2.5 ps on the mean, and a
few ps on each port wire), at most 5.2 ps (``cmd_data[16]``). The outputs
still read below the sign-off in every group, by 32 to 55 ps in setup and
12 to 29 ps in hold, and the drain's output hold moved 5.8 ps further from
it. The change does not explain that gap, and the gap was not traced. The
flow's capture at the reference is early, 78 ps before its late arrival,
with only the shared branch credited. The sign-off's output paths are not
in its reports, so the two could not be compared step by step. The flow
errs on the safe side there.

Layout unchanged
----------------

``make final FLOW_THREADS=8`` on copies of the build reran ``5_cts``,
``6_route``, ``6_eco`` and ``7_final`` of both levels with the new scripts
(11.4 minutes). The partition's views were not rewritten, because their
inputs kept their content. ``cmp`` compared them with the release
build:

- every ``5_cts``, ``6_global``, ``6_route``, ``6_eco`` and ``7_final``
  database, ``6_route.spef``, ``6_eco.spef``, ``7_final.spef``, the router
  reports and ``6_eco_changes.rpt`` are identical
- ``7_final.def``, ``7_final.v`` and ``7_final.pg.v`` are identical
- both GDS, and the partition's GDS in the hand-off, are identical
  record by record apart from the dates in their library and structure
  headers
- the route stage's Vt swap returned the same cells (top 0 back to LVT,
  3,234 SLVT, partition 229 back to LVT, 20,880 SLVT)

Synthesis, placement, the hand-off views and the
sign-off were not run again, since their inputs are unchanged.
