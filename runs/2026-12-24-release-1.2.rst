Release 1.2: power and area recovery on a new layout of both levels
====================================================================

Release 1.2 takes release 1.1 into the RTL and lays out both levels again
from synthesis, with the partition's registers that hold behind clock gates
of their own, the flow's output budgets read as the sign-off reads them,
the top's clock closed on the new layout, and a recovery stage on the
routed database of each level. The layouts signed off here are those of
``make final`` at commit ``7586eef`` with the later commits of documents,
checks and the reverted floorplan trial (stage inputs checked equal by
their content stamps), built at 7 threads. The baseline is release 1.1 as
built at ``9788b1c``, measured by ``make power-baseline`` (run record
2026-12-24-power-baseline).

This record is of the first release 1.2 build. Its recovery spent hold
below the floor that the plan's design review asked for, and the layouts
were built again at ``dbbba90`` with both floors held at every endpoint;
run record 2026-12-24-hold-floor gives that build, which the README's
figures now come from.

Baseline against result
-----------------------

Engine standard cells at TT on the idle-power workload, from ``make
power-report`` on the sign-off's layouts and extraction, and each level's
figures from its sign-off (``cell_area_um2``) and the report's cell counts.

.. list-table::
   :header-rows: 1

   * - Figure (engine standard cells, TT)
     - Release 1.1
     - Release 1.2
     - Target
   * - Leakage, busy window
     - 1.276 mW
     - 0.912 mW (71.5%)
     - at most 80%, met
   * - Leakage, idle window
     - 1.629 mW
     - 1.199 mW (73.6%)
     - at most 80%, met
   * - Full load
     - 57.20 mW
     - 43.25 mW (75.6%)
     - at most 95%, met
   * - Idle over full load
     - 5.84%
     - 6.63%
     - at most 15%, met
   * - Cell area, partition
     - 9,536.4 um2
     - 9,321.6 um2 (97.75%)
     - at most 97%, open
   * - Cell area, top
     - 8,682.8 um2
     - 8,395.2 um2 (96.69%)
     - at most 97%, met
   * - SLVT share, partition and top
     - 32.0% and 5.1%
     - 23.0% and 1.4%
     - at most 25%, met

The target on the partition's area is missed by 71.6 um2. Recovery took
2.1% of the partition's area, from 9,521.2 um2 after the ECO stage to
9,321.6 um2. The clock gates and their enables had added 58 um2 to the
partition before recovery. The partition also came out of the ECO stage at
6.78 ps of setup on the flow's extraction, below its 10 ps floor, so the
stage spent nothing below that, and 709 port registers and 611 port buffers
keep their cells (design review P5). The goal stands in ``signoff/pending``
as ``cve_cascade:goals:cell_area_um2`` and ``cve_cascade-power-area``, so
the partition's sign-off is OPEN, and with it the top's levels check.

What each technique gave
------------------------

.. list-table::
   :header-rows: 1

   * - Technique
     - Run record
     - Gain
   * - Output budgets read as the sign-off reads them
     - 2026-12-24-port-pessimism
     - the top's output ports 27 to 55 ps of setup nearer the sign-off; late
       stages of release 1.1 rebuilt from placement: top 385 cells and
       35 um2 fewer
   * - Clock gates on the partition's registers that hold
     - 2026-12-24-clock-power
     - busy engine power 57.53 to 45.33 mW on the flow's extraction
       (-21.2%), idle 3.39 mW; partition +402 cells and +58 um2
   * - Top clock closed on the new layout
     - 2026-12-24-top-clock
     - latest top sink 654.4 to 631.3 ps, port registers back in the 610 to
       640 ps window (enables the rest, no power figure of its own)
   * - Recovery stage, partition
     - this record
     - area 9,521.2 to 9,321.6 um2 (-2.1%: 953 buffers removed, 6,445
       cells made smaller), SLVT 31.8 to 23.0% of cells, 16,883 cells to a
       slower flavour, setup 6.79 ps and hold 5.03 ps on the flow's
       extraction
   * - Recovery stage, top
     - this record
     - area 8,734.5 to 8,395.2 um2 (-3.9%: 2,261 buffers removed, 7,037
       cells made smaller), SLVT 3.8 to 1.4%, 13,609 cells to a slower
       flavour, setup 12.05 ps and hold 5.11 ps
   * - Floorplan: macros paired by record half
     - 2026-12-24-route
     - not taken: 4 edges over capacity after repair on this build's
       placement, against 2 with the banks paired by bank
   * - Synthesis leakage price
     - none
     - not changed: the recovery stage alone took SLVT below 25%

The recovery stage's lines for each level, from its report::

    cve_cascade
    recover_start      0 changed, setup 6.78 ps, hold 5.38 ps, 65339 cells, 9521.2 um2, SLVT 31.8%
    recover_buffers  933 changed, setup 6.78 ps, hold 5.38 ps, 64406 cells, 9452.5 um2, SLVT 32.2%
    recover_smaller 8378 changed, setup 6.79 ps, hold 5.38 ps, 64406 cells, 9315.0 um2
    recover_routed 11667 changed, setup 2.23 ps, hold 5.30 ps
    recover_restored_1 379 changed, setup 1.84 ps, hold 5.30 ps, 9321.4 um2
    recover_repaired   0 changed, setup 7.22 ps, hold 5.31 ps, 9321.6 um2
    recover_finished   0 changed, setup 6.79 ps, hold 5.03 ps, 64386 cells, 9321.6 um2, SLVT 23.0%

    cve_top
    recover_start      0 changed, setup 15.28 ps, hold 7.85 ps, 63659 cells, 8734.5 um2, SLVT 3.8%
    recover_buffers 1824 changed, setup 15.17 ps, hold 7.85 ps, 61835 cells, 8593.2 um2
    recover_smaller 10805 changed, setup 13.14 ps, hold 5.96 ps, 8422.4 um2
    recover_routed 10986 changed, setup 4.16 ps, hold 4.21 ps, 8390.6 um2
    recover_restored_1 183 changed, setup 12.17 ps, hold 6.26 ps, 8395.2 um2
    recover_finished   0 changed, setup 12.05 ps, hold 5.11 ps, 61398 cells, 8395.2 um2, SLVT 1.4%

The new wires of the area step cost 4 to 9 ps of setup, which the stage's
restore and routed repair took back before the flavour swaps.

Sign-off and own checks
-----------------------

.. list-table:: Sign-off of release 1.2 (record runs on the layouts of ``7586eef``)
   :header-rows: 1

   * - Figure
     - Specification
     - ``cve_cascade``
     - ``cve_top``
   * - Verdict
     - SIGNOFF PASS
     - OPEN, 28 passed, open: goals (cell area)
     - OPEN, 29 passed, open: levels (the partition's OPEN)
   * - Setup at SS, func
     - 0 ps or better at 0.740 ns
     - +9.96 ps
     - +12.72 ps
   * - Hold at FF, func and shift
     - 0 ps or better
     - +4.69 ps
     - +0.99 ps
   * - Flat timing over the engine
     - 0 ps or better
     - setup +8.35 ps at SS, hold +0.88 ps at FF (both modes pass)
     - (engine, left)
   * - Clock through the hierarchy
     - 640 ps, port registers 610 to 640 ps, skew 120 ps
     - latest sink 639.9 ps, port registers 619.2 to 628.7 ps, spread 55.4 ps
     - (engine, left)
   * - Cells placed, cell area
     - about 275,000 over the engine
     - 64,386, 9,321.6 um2
     - 61,398, 8,395.2 um2; 318,942 over the engine with taps
   * - Static drop
     - 1.0% and 2.0%
     - 0.60%
     - 1.41%
   * - Power at TT (sign-off, memories included)
     - estimate
     - 105.4 mW
     - 466.1 mW
   * - Coverage, mutants
     - 90%, 26 of 30 and 14 of 20
     - 100%/100%, 28 of 30 and 19 of 20
     - 100%/100%, 29 of 30 and 20 of 20
   * - DRC, LVS, router violations
     - none
     - 0, clean, 0
     - 0 (250 of 1,247 windows), clean, 0

The own checks on the sign-off's layouts: flat timing in both modes at SS
and FF, the clock through the hierarchy, idle power (2.87 of 43.16 mW,
6.64%), reset from X, scan shift through every chain, Vt mix and
utilization pass, each with its broken case failing. The power report's
goals pass but for the partition's area.

The flat timing check first failed on the recovered layouts: func SS setup
-17.45 ps on 13 output ports (``scan_out``, ``cmd_ready``, ``tri_ready``).
It still read output budgets the layout tool's way, 27 to 55 ps below the
sign-off, while recovery had spent that slack on the sign-off's reading.
The check now restates those budgets as the flow and the sign-off do, and
reads +0.16 ps there; its broken case still fails.

Route overflow
--------------

The top keeps 2 gcell edges one track over after repair, after three
floorplan attempts (run records 2026-12-23-route and 2026-12-24-route). The
partition, which routed clean in release 1.1, keeps 2 edges on M3 at the
mouths of its macros' pin channels with the gated netlist. A trial of
density screens and channel changes in the partition was not finished in
time. Both rows stand in ``signoff/pending``, and both detailed routes end
with 0 violations.

Weakness of the recovery's hold floor
-------------------------------------

The stage judges hold against the flow's 5 ps margin, while the flow's hold
slack at the top can read up to 8.25 ps better than the sign-off's. In a
trial build of the top from a later version of the stage, the area step
made a hold buffer smaller (``BUFx4`` to ``BUFx2``) and the sign-off then
read hold at FF 0.05 ps short at one endpoint, where the flow read every
endpoint at +5.14 ps or more. The release 1.2 top passed, at +0.99 ps. A
change that takes hold away should be judged against the floor plus that
endpoint's gap to the sign-off. This is not done yet.

Not run
-------

- The release runs (``signoff run --release``) of both levels: the
  partition's open goal fails them, and time ran out.
- ``make handoff`` on the release 1.2 layouts.
- The partition's route-stage fix and channel screens of run record
  2026-12-24-partition-route, found after these layouts were built.
