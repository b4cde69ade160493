First placement of both levels at SAMPLES = 4
=============================================

Both levels went from the RTL of commit ``f67ff6b`` through synthesis,
floorplan, grid, scan swap and placement with ``make flow`` (6 threads for
the layout, 4 for synthesis). The partition's abstract and SS view from its
placed database fed the top. Timing is at SS with 5% OCV, 22 ps setup
uncertainty, scan flops and clock gates in, and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
     - Utilization
     - Worst slack (ps)
     - TNS (ps)
     - SLVT
   * - ``cve_cascade``
     - 54,379
     - 58,760
     - 64.5%
     - 0.0
     - 0
     - 34.8%
   * - ``cve_top``
     - 44,652
     - 52,676
     - 81.0% (partitions as macros)
     - +33.9
     - 0
     - 8.5%

The engine places 4 x 58,760 + 52,676 = 287,716 cells, 5% above the
specification's 275,000. Both levels are within the target for this stage,
worst slack no worse than -37 ps.

Before this run the top missed by 56.6 ps, on scan outputs only::

    scan_out[7]   -56.6 ps   partition clock to pin 176 ps, top wire 229 ps, 348 ps required

Both levels had given ``scan_out`` the same 370 ps functional budget, so a
chain passed through from a partition had the two levels' wires in series.
The top's functional scan budget is now 100 ps each way (commit ``d03d21e``),
since the chains carry nothing in functional mode and shift mode has its own
3 ns budget. The worst register path of the top was then -26 ps in setup's
gradient product (``u_tri_setup.u_recip.quotient_q[8][1]`` through a net of
fan-out 41 to ``u_tri_setup.u_grad.product_low_q[48]``), and is met here.

The partition's placement swaps SLVT cells back to LVT while slack stays at
zero or better, so its worst slack is exactly 0.0 and nothing is in hand for
the clock tree. Its SLVT share, 34.8%, is just inside the 35% limit. Both
want room from the RTL before the clock tree is built: the partition's
worst path now runs in the depth unit's forwarding match
(``u_depth.t1_match[1]`` to ``u_depth.t2_slice[88]``).

Checks on these databases: the floorplan and scan check passes on both
levels and fails on the broken settings, as it must; the early sign-off
passes on the partition. Hold, overflow and DRC are not judged until the
layout is routed.
