Output-port pessimism of the flow against the sign-off
======================================================

After ``a29301e`` the flow read its port budgets from the register nearest
the mean clock arrival of the extracted layout, as the sign-off does. Its
inputs then agreed with the sign-off within 5.2 ps. Its outputs still read
32 to 55 ps less setup slack and 12 to 29 ps less hold slack
(2026-12-23-port-reference). Repair works on the flow's figures, so this
gap can buy cells that the sign-off does not need.

We compared the worst output paths of the release 1.1 layouts (the ECO'd
top's ``7_final`` and the partition's ``7_final``) in two kinds of session.
The flow's session loads the database as ``flow/final.tcl`` does, extracts,
and reads the constraints again. The sign-off's session loads the
sign-off's own database, libraries and SPEF (``signoff/cve_top_eco`` and
``signoff/cve_cascade`` of the release 1.1 sign-off), one corner a session,
and reads the committed SDC. That session gives the figures of the
sign-off's ``timing/func/*/sta.tsv`` to the last digit (``drain_valid``
90.413 ps at SS, ``drain_data[58]`` 51.594 ps at FF).

Cause
-----

The two timers read an output budget that counts from a reference pin in
different ways. The sign-off's timer takes the clock arrival at the
reference pin on the data's own side: the late arrival for setup and the
early one for hold, with no reconvergence credit. The flow's timer treats
the reference pin as a capturing register: the early arrival for setup and
the late one for hold, with credit only on the branch it shares with the
launching register. On ``drain_valid`` at SS the launch and data path
agree within 2.5 ps, and the flow's capture comes 39.1 ps earlier::

    flow      1280.914 ^ u_tri_setup.u_dot.cd_high_q[8]$_DFFE_PP_/CLK
                36.785  clock reconvergence pessimism    48.805 slack
    sign-off  1356.820 ^ u_crossbar.g_shadow[2].u_shadow.slots[34][4]$_DFFE_PP_/CLK
                 0.000  clock reconvergence pessimism    90.413 slack

The flow's capture starts at the clock port with ``clock_delay13254``
taking 22.97 ps (early derate), and the sign-off's with the same buffer
taking 25.68 ps, as on its launch path. The flow's reference has a late
arrival of 619.23 ps on the flow's extraction, while its early arrival plus
the credit comes to 577.70 ps: 41.5 ps from the side of the arrival, less
2.4 ps from the other reference register and the extraction. Hold at FF on ``drain_data[58]`` turns the
other way: the flow captures at 368.50 ps less 15.35 ps of credit, and the
sign-off at the early arrival of its reference, 324.08 ps.

The other candidates were compared line by line and are small:

- Derates are 0.95 and 1.05 on cells and nets in both, and 0.90 and 1.10
  on the parameter-buffer SRAM. Uncertainty, output delay and the 10 fF of
  ``set_load`` are the same. The port pin carries 10.65 fF in the flow and
  10.54 fF in the sign-off.
- With the sign-off's SPEF read into the flow's session, the output gaps
  stay (drain 41.9 ps setup and 29.1 ps hold). The flow's own extraction
  accounts for at most 13.5 ps (the APB read path), 6.6 ps on the scan
  outputs and 3 ps or less elsewhere.
- The flow's session holds both corners and picks one reference for both
  (``cd_high_q[8]``), where the sign-off picks one a corner. On the
  sign-off's SPEF that costs the flow 1.6 ps at SS and 1.6 ps at FF.
- Turning the reconvergence credit off in the flow's session (on the
  sign-off's SPEF) takes the triangle output from 58.7 to 22.1 ps, so the
  credit is applied and is not the cause.

Fix
---

``read_timing`` (``flow/common.tcl``) notes every ``set_output_delay`` of
the SDC that has ``-reference_pin``, and restates it against the clock
edge: the ``-max`` value less the reference's late latency at SS, and the
``-min`` value less its early latency at FF. The constraints keep their
meaning, and the sign-off's helper still picks the reference. A database
comes with no wires in view, where the latency reads about 190 ps short, so
``load_built_stage`` and the flow gate's first read keep the reference pins,
and the route stage restates once its global route is estimated. The
clock-tree stage restates when it reads the constraints after the tree, on
placement estimates. The ECO, the final stage, the stage reports and the
gate restate on every read after extraction.

Port slack of ``cve_top``, func mode (ps)
-----------------------------------------

Worst path of each port group on the ECO'd top's ``7_final``. Setup at SS,
hold at FF. The flow's figures are on its own extraction. APB setup is the
combinational path from ``apb_addr[5]``, which counts on both sides.

.. list-table::
   :header-rows: 1

   * - Group
     - Side
     - Setup, sign-off
     - Setup, flow before
     - Setup, flow after
     - Hold, sign-off
     - Hold, flow before
     - Hold, flow after
   * - triangle
     - out
     - 100.59
     - 56.08
     - 97.61
     - 86.46
     - 68.68
     - 88.57
   * - tile command
     - out
     - 114.57
     - 62.23
     - 114.21
     - 117.12
     - 92.76
     - 116.35
   * - drain
     - out
     - 90.41
     - 48.80
     - 90.33
     - 51.59
     - 23.42
     - 53.16
   * - APB
     - out
     - 794.07
     - 756.37
     - 779.74
     - 80.99
     - 70.13
     - 83.66
   * - scan
     - out
     - 140.24
     - 85.42
     - 133.10
     - 68.61
     - 40.67
     - 70.41
   * - triangle
     - in
     - 16.95
     - 18.14
     - 18.14
     - 11.99
     - 10.43
     - 10.43
   * - tile command
     - in
     - 45.74
     - 40.53
     - 40.53
     - 28.43
     - 29.21
     - 29.21
   * - drain
     - in
     - 19.53
     - 16.30
     - 16.30
     - 26.42
     - 24.12
     - 24.12
   * - APB
     - in
     - 794.07
     - 756.37
     - 779.74
     - 37.51
     - 36.40
     - 36.40
   * - scan
     - in
     - 121.12
     - 118.12
     - 118.12
     - 20.48
     - 19.43
     - 19.43

Port slack of ``cve_cascade``, func mode (ps)
---------------------------------------------

The same on the partition's ``7_final``.

.. list-table::
   :header-rows: 1

   * - Group
     - Side
     - Setup, sign-off
     - Setup, flow before
     - Setup, flow after
     - Hold, sign-off
     - Hold, flow before
     - Hold, flow after
   * - tile command
     - out
     - 162.83
     - 130.06
     - 159.62
     - 100.06
     - 84.71
     - 101.20
   * - fetch
     - out
     - 147.42
     - 117.82
     - 143.43
     - 57.99
     - 44.34
     - 58.64
   * - tile
     - out
     - 160.23
     - 126.96
     - 152.57
     - 52.35
     - 39.47
     - 53.77
   * - status
     - out
     - 242.39
     - 215.01
     - 240.62
     - 53.75
     - 40.20
     - 54.50
   * - scan
     - out
     - 109.35
     - 77.65
     - 107.22
     - 62.45
     - 49.12
     - 63.42
   * - tile command
     - in
     - 137.24
     - 134.77
     - 134.77
     - 23.45
     - 23.47
     - 23.47
   * - fetch
     - in
     - 153.12
     - 149.72
     - 149.72
     - 46.80
     - 44.85
     - 44.85
   * - record
     - in
     - 264.94
     - 263.17
     - 263.17
     - 23.38
     - 22.95
     - 22.95
   * - tile
     - in
     - 70.47
     - 62.84
     - 62.84
     - 69.72
     - 62.94
     - 62.94
   * - configuration
     - in
     - 31.67
     - 29.79
     - 29.79
     - 22.02
     - 21.84
     - 21.84
   * - reset
     - in
     - 291.08
     - 291.14
     - 291.14
     - 26.88
     - 26.41
     - 26.41
   * - scan
     - in
     - 162.67
     - 160.89
     - 160.89
     - 22.06
     - 21.60
     - 21.60

The outputs now read within 7.7 ps of the sign-off in setup, APB aside
(14.3 ps, of which 13.5 ps is extraction), and from 0.8 ps below to 2.7 ps
above it in hold. The inputs do not change.

``flow/final.tcl`` was run again from each level's ``6_eco.odb`` with the
old and the new scripts. ``7_final.odb``, DEF, both netlists and SPEF are
byte-equal to each other and to the release. The stage reports move as
follows::

    cve_top      port_out_setup_ps 48.8 drain_valid     ->  90.3 drain_valid
                 port_out_hold_ps  23.4 drain_data[58]  ->  53.2 drain_data[58]
    cve_cascade  port_out_setup_ps 77.7 scan_out[7]     -> 107.2 scan_out[7]
                 port_out_hold_ps  39.5 tile_data[218]  ->  53.8 tile_data[218]

The flow gate passes on both levels before and after with the same
figures: top setup 12.69 ps at SS and 155.78 ps at FF, hold 22.62 ps at SS
and 8.30 ps at FF; partition setup 10.99 and 192.68 ps, hold 18.22 and
8.81 ps.

Where the flow reads more slack than the sign-off
-------------------------------------------------

Every endpoint, registers, macro and partition pins and ports, on the same
layouts: the flow's session with the fix on its own extraction against the
sign-off's ``sta.tsv``. Excess is the flow's slack less the sign-off's,
setup at SS and hold at FF, func mode. Every endpoint matched by name.

.. list-table::
   :header-rows: 1

   * - Level, check
     - Endpoints
     - Largest excess (ps)
     - At
     - Median
     - 99th percentile
     - Over 0 / 2 / 5 ps
     - Largest at a port
   * - top, setup
     - 22,376
     - 11.16
     - ``u_drain_arb.skid_data[110]$_DFFE_PP_/D``
     - -3.38
     - 1.09
     - 627 / 120 / 23
     - 8.27 (``scan_out[5]``)
   * - top, hold
     - 22,368
     - 8.25
     - ``u_cascade3/record_data[172]``
     - 0.47
     - 5.67
     - 17,740 / 2,471 / 496
     - 5.97 (``apb_rdata[2]``)
   * - partition, setup
     - 18,605
     - 4.79
     - ``u_xform.out_bv_hi[1]$_DFF_P_/SI``
     - -2.94
     - 0.62
     - 417 / 5 / 0
     - 1.03 (``tile_data[253]``)
   * - partition, hold
     - 18,605
     - 9.33
     - ``u_xform.s3_b_pair[164]$_DFF_P_/D``
     - 0.64
     - 3.84
     - 16,719 / 2,307 / 37
     - 3.68 (``tile_data[190]``)

Among endpoints that the sign-off puts under 50 ps, the largest excess is
10.01 ps in top setup (``u_tri_setup.entry_slot_q[4]``, 24.79 ps at
sign-off), 7.63 ps in top hold (an SRAM write-data pin), 0.62 ps in
partition setup and 5.91 ps in partition hold. These excesses are not from
the port budgets: register endpoints read the same before and after the
fix. The paths traced come from the flow's own extraction and delay
calculation. ``skid_data[110]`` arrives 9.2 ps sooner in the flow over its
long wires from the partition, and ``s3_b_pair[164]`` arrives 9.8 ps later
at FF. On ``entry_slot_q[4]`` the driving cell of ``tri_data[4]`` takes
15.6 ps in the flow and 21.7 ps in the sign-off. At the ports the reference
register adds up to 2.4 ps (``scan_out[5]``: 5.9 ps of extraction and
2.4 ps of reference). A power recovery that spends slack against the flow's
figures must therefore leave 11.2 ps of setup and 8.3 ps of hold at the
top, and 4.8 and 9.3 ps at the partition.

Rebuild of the late stages
--------------------------

The late stages of release 1.0 were run again from each level's
``4_place.odb`` with the old and the new scripts (one thread each). With
the old scripts every database equals the release 1.0 build. With the new
ones the top finishes with 62,948 cells against 63,333, 8,641.5 um2 of
cells against 8,676.8, 6.8% SLVT against 5.1%, setup +12.9 ps and hold
+8.2 ps, and its output ports at 58.5 and 46.5 ps. The route stage's global
route kept 11 gcell edges over capacity, one more than the pending row of
``cve_top-route-overflow`` describes. The partition's clock-tree stage
ended with 63,991 cells against 63,405, and its route stage stopped::

    Global route after repair: 1 gcell edges over capacity
    Error: route.tcl, 83 the global route overflows on 1 gcell edges

With a pending row for that overflow in a copy of ``signoff/pending``
(not committed), the partition routed with 0 violations and finished with
65,919 cells against 65,251, 9,631.3 um2 against 9,536.4, SLVT 32.0% in
both, setup +10.9 ps and hold +8.9 ps. Repair took a different course from
its first pass on, since the output budgets move the slack of nets that
also feed registers. The old builds' reports put every output port well
above the repair margins after each repair (33.4 ps of setup at the top's
clock-tree stage, 59.8 ps at the partition's). The differences, 0.4% less
cell area at the top and 1.0% more at the partition, are of the size of the
repair's own variation, so the rebuild does not show what the pessimism
had cost. Neither rebuild was signed off.

Not checked
-----------

- Setup at FF and hold at SS of the output ports now count from the other
  corner's latency and read 216 to 252 ps (top) and 99 to 117 ps
  (partition) above the sign-off. No output is near either limit.
- The TT corner and the shift mode were not compared.
- The gap between the flow's extraction and delay calculation and the
  sign-off's, which sets the figures above, was measured but not traced.
- Flat timing across the hierarchy still times the reference pins its own
  way, and the partition's timing views, which read the SDC without the
  restatement, were not rewritten.
- The restated budgets stay fixed between reads. On the top, the latency
  of ``cd_high_q[8]`` moved 3.5 ps at SS and 6.5 ps at FF from the
  clock-tree stage's placement estimates to the routed extraction. The
  route stage repairs on figures from its global route, which were not
  compared with the extraction.
- The partition's route overflow after the new scripts is not listed in
  ``signoff/pending``, so a rebuild of the partition from its release
  placement stops at the route stage until the overflow is mended or
  listed.
