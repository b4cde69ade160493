The top's clock window held with an allowance for the sign-off's extraction
===========================================================================

On the layouts of ``beac22c`` eight port registers of the top
(``u_tri_setup.entry_vertices``) arrived at 608.6 to 609.3 ps on the
sign-off's extraction, under the window's 610 ps, while the flow's own
extraction read the earliest at 610.5 ps, so the clock check passed in CI.
This record gives the change that holds the window with an allowance on
each side, the check that now fails in CI where the sign-off would, an
attempt at the top's route overflow that was taken back, and the new
layout of the top with its sign-off. Every build and trial ran with 6
threads.

The check on the flow's extraction
----------------------------------

The clock check through the hierarchy (``scripts/clock_hierarchy.tcl``)
now keeps, on the flow's extraction only, the allowances that the flow
holds for the sign-off's: the port registers from 614 ps, the latest sink
and the window's ceiling by 636 ps, the partition pins by 331 ps
(``eco_early_allowance`` and ``eco_late_allowance``, 4 ps each, read from
``flow/config/cve_top.tcl``). On the flow's finished netlists and SPEF of
``beac22c``, with ``signoff/pending`` emptied, it fails as it must::

    clock_hierarchy: limits insertion 636 ps, partition pins 331 ps, port registers 614 to 636 ps (allowances 4 ps early, 4 ps late)
    clock_hierarchy cve_engine insertion              pass latest sink 635.2 ps, 0 over 636 ps
    clock_hierarchy cve_engine port-registers         FAIL 610.5 to 626.1 ps, 47 of 468 outside 614 to 636 ps
    clock_hierarchy FAIL cve_engine: port-registers

With an allowance that can't be read (``HIER_EARLY_ALLOWANCE=missing``)
it fails before any figure::

    clock_hierarchy FAIL cve_engine: HIER_EARLY_ALLOWANCE is 'missing', not a number of picoseconds

The window in the flow
----------------------

``held_window`` (``flow/clock_trim.tcl``) gives the window that the flow
holds on its own extraction. The ECO stage's trim aims the common delay at
the middle of the room that it leaves the port registers, with the margin
of 3 ps inside each bound, and where the room is closed it lifts the
earliest port registers by their leaf buffers (or the buffers above the
leaves) to 617 ps under 633 ps, and aims the delay again, for up to six
turns. The ECO's report ends with the held window after its repair
(``clock_window``). The recovery checks the window after its routed repair
and hold buffers; where it misses, the restore runs again with the lift,
then the common delay is aimed again, the floors are mended, and those
turns are taken back on their own if a floor still fails. Its report ends
with ``recover_clock_window``.

Trial of the ECO stage on ``beac22c``'s routed top: its room was closed
(622.4 to 619.7 ps), and six turns of aim and lift held the window::

    Clock lift to 617.0 ps under 633.0 ps, turn 1: 3 buffers resized, ... ports 615.7 / 621.7 / 629.6 ps
    ...
    Clock lift to 617.0 ps under 633.0 ps, turn 6: 1 buffers resized, ... ports 618.0 / 625.6 / 629.2 ps
    clock_window     held: sinks 610.2 / 623.2 / 632.7 ps  ports 617.0 / 625.3 / 629.2 ps  partition_pins 314.4 / 315.4 / 316.4 ps
    setup_SS_ps      9.18 -> 14.07
    hold_FF_ps       8.00 -> 7.25

The recovery on that ECO's result kept its area step, with one window
turn after the repair (latest sink 636.8 ps before it, 635.5 ps after)::

    recover_clock_window              16 changed, setup 13.95 ps, hold 8.28 ps, 59879 cells, 8192.5 um2
    recover_finished                   0 changed, setup 12.51 ps, hold 8.28 ps, 59884 cells, 8192.8 um2, SLVT 2.5%
    recover_clock_finished sinks 610.5 / 623.8 / 635.5 ps  ports 617.0 / 625.4 / 631.2 ps  partition_pins 317.7 / 318.7 / 320.3 ps
    recover_clock_window   held, held at 614/636/331 ps

The route overflow: an attempt taken back
-----------------------------------------

After repair the route stage routes every net again where the incremental
route leaves overflow. On the top's netlist of ``beac22c`` the incremental
route left 2 edges and the fresh route 5, and the stage kept the fresh
one. A trial kept the route with fewer edges: the fresh route ran inside
a trial of the layout tool and was taken back where it left more, and the
guides written before and after it were byte-equal (``877d5a8``, with the
tool's hook in ``3f5e125``). The detailed route from the 2-edge route
ended with 0 violations, but the top built from it lost its area step:

- The ECO stage's trim left the dispatch's gated clock branch
  (``u_cmd_dispatch.u_clock_gate``) with every buffer at ``BUFx12f``, the
  largest clock buffer, to bring it to the other sinks (latest sink
  635.3 ps after the ECO).
- The area step's routing took the branch 15 ps later. Its nets took more
  capacitance from the new wires beside them, on nets that were not
  routed again as well as on those that were (SPEF of the ECO against the
  trial after the restore, in fF): ``clknet_leaf_5_clk`` 2.26 to 3.28,
  ``clknet_1_1_0__011888_`` 31.6 to 36.7, ``clknet_2_0_0__011888_`` 21.6
  to 24.2, ``clknet_3_1__f__011888_`` 29.4 to 31.8,
  ``clknet_leaf_20__011888_`` 11.4 to 14.1.
- The restore converged with every midpoint back and the branch at
  650.9 ps. Upsizing one of its buffers at a time to ``BUFx16f`` or
  ``BUFx24`` took its sinks at most 3.5 ps earlier (at the two
  ``clkbuf_3_*`` buffers), and the upper ones later, through their larger
  input on the net above; all of them at ``BUFx16f`` took it 1.4 ps
  later.
- The window turns aimed the common delay again and lifted the port
  registers (latest sink 636.3 ps, port registers from 614.0 ps, partition
  pins 310.6 ps), but left setup at -14.02 ps, which the repair did not
  mend, so they were taken back, and with them the area step (8,622.0 um2
  against the goal of 8,422 um2).
- A build with the double-spacing rule on the upper half of the tree's
  levels (``-apply_ndr half``) read -123.5 ps of setup at global route
  after repair, with 4 edges over, and stopped there.

So both changes were reverted (``edd6d17``, ``57afcce``), and the top keeps
the fresh route: 5 edges one track over the reserve after repair, listed
as ``cve_top-route-overflow``.

The top laid out again
----------------------

The top was built again at ``8b456a9``. Its placement, clock tree and
route are those of ``beac22c`` (the routed database and its SPEF are
byte-equal), and its ECO stage and recovery gave the trials' figures
above. The partition's late stages, run again with the later scripts,
wrote a netlist and SPEF byte-equal to ``beac22c``'s, so its record
sign-off run stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cve_top``, ``beac22c``
     - ``cve_top``, ``8b456a9``
   * - Verdict (``make signoff-cve_top``, recorded)
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - Setup at SS, hold at FF
     - +10.61 ps, +4.82 ps
     - +13.35 ps, +6.15 ps
   * - Cell area (goal 8,422 um2), cells
     - 8,241.3 um2, 60,449
     - 8,192.8 um2, 59,884
   * - Static drop, power at TT
     - 1.41%, 466.4 mW
     - 1.41%, 466.3 mW
   * - Mutants, coverage
     - 29 of 30, 20 of 20; 975 of 975 lines, 516 of 516 branches
     - the same
   * - Port registers, sign-off's extraction (flow's)
     - 608.6 to 626.5 ps (610.5 to 626.1 ps)
     - 614.7 to 629.0 ps (617.0 to 631.2 ps)
   * - Latest sink, partition pins, skew (sign-off's extraction)
     - 633.3 ps, 315.8 to 319.7 ps, 41.8 ps
     - 632.8 ps, 318.3 to 322.1 ps, 38.8 ps
   * - Global route overflow after repair
     - 5 edges
     - 5 edges (the same route)

On this layout the sign-off's extraction read the earliest port register
2.3 ps earlier than the flow's and the latest sink 2.7 ps earlier, both
inside the 4 ps allowances. The clock check on the flow's extraction (as in
CI, ``signoff/pending`` emptied) passes: port registers 617.0 to 631.2 ps
against 614 to 636 ps, latest sink 635.5 ps against 636 ps, partition pins
to 320.4 ps against 331 ps. The latest sink has 0.5 ps in hand there.

Own checks on the sign-off's layouts (``make signoff-hierarchy
signoff-scan signoff-idle-power signoff-power-report signoff-floor``):

- Clock through the hierarchy: passes, with no row
  (``cve_engine-clock-port-registers`` is removed); its broken case fails
  as it must.
- Flat timing: func setup +12.91 ps at SS, hold +5.48 ps at FF; shift
  passes; the broken case fails.
- Floors: the top's setup excess 11.87 ps (floor 12.5 ps) passes; its hold
  excess is 15.31 ps at ``u_param_buffer.g_bank[1].u_high.u_macro/wd_in[72]``
  (92.00 ps at sign-off), listed as ``cve_top-floor-hold``; where the flow
  reads under 50 ps it is up to 14.15 ps, on the same SRAM. The partition's
  figures are unchanged (4.83 and 10.58 ps).
- Scan: 8 and 40 chains pass on the sign-off's netlists; the broken case
  fails.
- Idle power: 3.13 of 43.34 mW (7.22%); the broken case fails.
- Power report (``make power-report`` against release 1.1, engine standard
  cells at TT): every goal passes. Leakage 0.955 mW busy (74.8%) and
  1.243 mW idle (76.3%), full load 43.43 mW (75.9%), cell area 95.90% in
  the partition and 94.36% at the top, SLVT 24.6% and 2.5%, idle over full
  load 7.21%.
- Equivalence: EQUIVALENT at both levels. ``make handoff``: 21 and 20
  files, each matching its manifest; its broken case fails. The memory
  change record regenerated from the layouts equals the committed one.

Not run on these layouts: the release runs (``--release``) of either level.
The last ones ran on ``beac22c``'s top (SIGNOFF PASS, 31 passed) and on the
partition's layout at ``f1e7f75`` (SIGNOFF PASS, 30 passed).

CI trial: ``.ci/run`` on a clean clone of ``ed12c77`` with an empty HOME
ran from 21:31 to 22:21 UTC (50 minutes, beside the own checks above) and
ended with no failed target. Its top gave the same recovery figures and
the same clock check on the flow's extraction (port registers 617.0 to
631.2 ps against 614 to 636 ps). Its lock check was N/A, since the clone
had no lock beside it.
