Recovery floors held at every endpoint
======================================

The first release 1.2 build (layouts of ``7586eef``, run record
2026-12-24-release-1.2) recovered power and area against two floors that
were lower than the plan's. Hold was held at the flow's 5 ps repair margin,
while the flow's hold slack at FF had read up to 8.25 ps above the
sign-off's on the top and 9.33 ps on the partition. The setup floor was
``min(recover_setup_floor, worst slack at the start)``, and the partition
started the stage at 6.78 ps, so every endpoint of the partition could be
spent down to 6.78 ps rather than the plan's 10 ps. The plan's design
review (P6) had asked for a floor for hold at FF as well as setup at SS.

This record measures the gap again on those layouts, states the floors
that follow from it, changes the recovery stage to hold them at every
endpoint, and gives the build of the release 1.2 layouts that came from
it. Builds ran with 6 threads, trials with 4 or 6.

What the first build spent
--------------------------

From ``6_recover_changes.rpt`` of the first build, the removed cells by the
name that the repair gave them:

.. list-table::
   :header-rows: 1

   * - Level
     - Removed
     - Hold buffers among them
     - Sign-off hold at FF
   * - ``cve_cascade``
     - 953
     - 801 (``BUFx2``)
     - +4.69 ps
   * - ``cve_top``
     - 2,261
     - 2,134 (1,607 ``BUFx2``, 527 ``BUFx4``)
     - +0.99 ps

Of the partition's 2,804 hold buffers left, 2,454 drive a scan input
(``SI``) and 339 a data input; each link needs one.

The gap on the first build's layouts
------------------------------------

``scripts/floor_gap.tcl`` reads each level's finished database and the
flow's extraction as the late stages do (setup at SS, hold at FF, func
mode) and writes the flow's slack at every endpoint that the sign-off
timed; ``scripts/floor_gap.py`` compares it with the sign-off's
``timing/func/SS`` and ``FF`` reports (the worse corner at each side).
Excess is the flow's slack less the sign-off's; every endpoint matched by
name.

.. list-table::
   :header-rows: 1

   * - Level, check
     - Endpoints
     - Largest excess
     - At (sign-off slack)
     - Median
     - 99th percentile
     - Over 5 ps
   * - partition, setup
     - 18,628
     - 4.35 ps
     - ``u_raster.cur_zt[4]$_DFF_P_/D`` (465.70 ps)
     - -3.14 ps
     - 0.32 ps
     - 0
   * - partition, hold
     - 18,628
     - 10.17 ps
     - ``u_xform.s3_b_pair[148]$_DFF_P_/D`` (99.98 ps)
     - 0.77 ps
     - 5.78 ps
     - 339
   * - top, setup
     - 22,376
     - 12.30 ps
     - ``u_drain_arb.skid_data[0]$_DFFE_PP_/D`` (47.95 ps)
     - -5.02 ps
     - 1.68 ps
     - 90
   * - top, hold
     - 22,368
     - 12.35 ps
     - ``u_param_buffer.g_bank[1].u_high.u_macro/wd_in[101]`` (60.08 ps)
     - 0.60 ps
     - 8.69 ps
     - 1,439

On the scan inputs alone the partition's hold excess is at most 6.10 ps
(median 0.54 ps). The largest excesses sit at endpoints with tens of ps at
sign-off, and the top's at the parameter buffer's write data, but the floor
is set by the largest over all endpoints. Together with release 1.1's
figures (run record 2026-12-24-port-pessimism: 4.79 and 9.33 ps in the
partition, 11.16 and 8.25 ps at the top) the floors are:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup floor
     - Hold floor
   * - ``cve_cascade``
     - 10 ps (was 10, and fell to 6.78 ps in the stage)
     - 10.5 ps (was 5)
   * - ``cve_top``
     - 12.5 ps (was 12)
     - 12.5 ps (was 5)

``make check-floor`` measures the excess again on every finished layout and
fails where it is above a floor; on a copy of the partition's configuration
with a 1 ps hold floor it fails, as it must (``check-floor-bad``).

What changed in the stage
-------------------------

- Each endpoint keeps its own floor: the level's floor, or, where it stood
  lower when a step began (the registers' flavours, the area step, the
  logic's flavours), that less 0.2 ps (``recover_tolerance``), and less
  1.0 ps in the area step (``recover_route_tolerance``), whose nets are
  routed again. No endpoint above a floor goes below it. The candidates,
  their budgets and the buffers' hold room count from the level's floors,
  not from the worst slack of the start.
- A changed cell that loads a net of a failing path is a suspect too: a
  smaller load makes the driving register's output faster, which takes
  hold from the scan path that the register starts.
- After routing, only setup-failing paths get their old sizes back, and
  the routed repair takes setup to the level's floor. A hold endpoint that
  routing still leaves under its own floor gets an ``HB1xp67`` at its pin
  (at most 50 a level), and its nets are routed again.
- Registers take their slower flavours ahead of the area step. An RVT
  ``SDFHx1`` has 34.6 ps of clock to output at FF against 28.8 ps in LVT,
  which gives the hold buffers after it room to come out.
- Buffers may become ``HB1xp67`` (0.058 um2 against 0.073 um2 for
  ``BUFx2``, 11.6 to 13.3 ps at FF into 0.36 to 0.72 fF against 12.8 ps
  for ``BUFx2`` into 1.44 fF), under the same slew and load floors as any
  other change.

Trials on the partition's ECO layout
------------------------------------

Each trial ran the stage on the ECO layout of the first build. The build
below repeats that layout exactly (its ``6_eco.spef`` is byte-equal), so the
trials hold for it.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it showed
   * - endpoint floors, old order
     - 392 buffers came out instead of 933; the smaller cells' round 1
       changed 3,383 of 8,971 chosen cells and ran out of timing updates,
       since scan inputs lost hold through their register's other loads
   * - with loads as suspects
     - 10,404 cells smaller, 9,326.3 um2 before routing; after routing the
       restore of old sizes took hold to 1.59 ps, and 114 endpoints stayed
       below their floors, so the area step was taken back
   * - registers first
     - 913 buffers out, 9,308.3 um2 before routing; 127 endpoints below
       their floors after the repair, taken back
   * - guard counted from the stage's start
     - nothing changed in the area step: endpoints that the registers' step
       had spent down to the floor counted as lost against the guard above
       it
   * - guard from the area step's start, setup restore only
     - 934 buffers out, 8,960 cells smaller, 9,307.6 um2; 23 endpoints
       below their floors after the repair (17 of setup at 7.6 to 9.99 ps,
       which a repair aimed at the start's 6.78 ps left, and 6 of hold at
       10.34 to 10.48 ps), taken back
   * - repair to the setup floor, hold buffers at the pins
     - kept, 9,315.4 um2; the logic's flavour step then took endpoints that
       the repair had lifted over 10 ps back to 8.85 ps, since their floor
       still counted from the stage's start
   * - each step from where the endpoints stand (the build)
     - as below

The build
---------

``make final`` at ``dbbba90``: every stage of both levels from the
floorplan, since the levels' configurations changed. The partition's route
stage (with the fix of run record 2026-12-24-partition-route, which drops
the previous route's markers) counts 0 gcell edges after repair, so the
partition's overflow row left ``signoff/pending``; the 2 edges of the first
build were the route before's markers. The top counts 4 edges on M6, in the
place of the first build's 2.

The recovery stage's lines::

    cve_cascade
    recover_floors    setup 10.00 ps, hold 10.50 ps at the endpoints (worst 6.78 and 5.38)
    recover_start                      0 changed, setup 6.78 ps, hold 5.38 ps, 65339 cells, 9521.2 um2, SLVT 31.8%
    recover_vt_L_R_registers        3790 changed, setup 6.78 ps, hold 5.99 ps
    recover_buffers                  934 changed, 64405 cells, 9452.5 um2
    recover_smaller                 8960 changed, 9308.5 um2
    recover_routed                 14556 changed, setup 5.06 ps, hold 5.94 ps
    recover_restored_1               343 changed, setup 4.28 ps, 9314.8 um2
    recover_repaired                   0 changed, setup 10.89 ps, hold 5.96 ps, 9315.1 um2
    recover_hold_mended                5 changed, 64395 cells, 9315.4 um2
    recover_finished                   0 changed, setup 10.00 ps, hold 5.85 ps, 64395 cells, 9315.4 um2, SLVT 23.0%

    cve_top
    recover_floors    setup 12.50 ps, hold 12.50 ps at the endpoints (worst 12.50 and 5.40)
    recover_start                      0 changed, setup 17.42 ps, hold 5.40 ps, 64454 cells, 8839.5 um2, SLVT 5.3%
    recover_vt_L_R_registers        7998 changed, setup 14.61 ps, hold 6.13 ps
    recover_buffers                 1588 changed, 62866 cells, 8712.3 um2
    recover_smaller                17646 changed, 8436.2 um2
    recover_buffers_again            590 changed, 62276 cells, 8401.5 um2
    recover_routed                 18009 changed, setup -14.02 ps, hold 7.25 ps
    recover_restored_1              1520 changed, setup -16.40 ps, hold 5.76 ps, 8432.4 um2
    recover_repaired                   0 changed, setup 13.94 ps, hold 5.70 ps, 62476 cells, 8466.8 um2
    recover_hold_mended               17 changed, hold 7.26 ps, 8467.7 um2
    recover_finished                   0 changed, setup 12.53 ps, hold 7.26 ps, 62493 cells, 8467.7 um2, SLVT 1.4%

Both routes end with 0 router violations and 0 wiring faults.

The partition ends 6.2 um2 below the first build and still 65.4 um2 above
its goal. The top starts 105 um2 higher than the first build (8,839.5
against 8,734.5 um2, its repairs having taken another course on the
partition's new views), and the new wires of its area step cost 66 um2 of
repair: it ends 45.7 um2 above its goal, where the first build had met it
by spending hold below the floor.

Sign-off of ``dbbba90`` and the top's clock
-------------------------------------------

Both record runs ended OPEN: the partition on its area goal alone (setup
+13.21 ps at SS, hold +5.70 ps at FF), the top on levels and its area goal
(setup +15.07 ps, hold +7.32 ps, against +0.99 ps in the first build).
Flat timing passed in both modes (func SS setup +12.13 ps, FF hold
+5.68 ps), and so did idle power (3.14 of 43.66 mW, 7.20%). The clock
through the hierarchy failed on the sign-off's extraction::

    clock_hierarchy cve_engine insertion      FAIL latest sink 647.4 ps, 544 over 640 ps
    clock_hierarchy cve_engine partition-pin  FAIL u_cascade0 325.8, u_cascade1 326.0, u_cascade2 336.4, u_cascade3 337.3 ps

and on the flow's extraction the port registers reached 641.0 ps (3 of 468
outside 610 to 640 ps). The first build had passed at 639.9 ps. The top's
ECO stage had trimmed the tree to 636.4 ps at most (partition pins 322.2 to
331.6 ps, port registers 612.5 to 631.6 ps). A trial of the top's
recovery on that ECO layout, timing a sample of 60 top sinks, the four
partition pins and the latest sink after every step, showed where it
moved::

    start              pins 322.2..331.7, sinks max 634.7 mean 627.0
    vt_L_R_registers   pins 322.2..331.7, sinks max 634.5 mean 626.8
    smaller            pins 322.2..331.7, sinks max 634.5 mean 626.8
    buffers_again      pins 322.2..331.7, sinks max 634.5 mean 626.8
    routed             pins 324.8..337.1, sinks max 644.4 mean 633.7
    finished           pins 324.8..335.1, sinks max 643.8 mean 632.5

Every edit before routing left the tree where it was; routing the changed
nets took it 9 ps later. No register moved (8,194 changed flavour in
place), and of the tree's 553 nets 30 had their wires changed, by under 1%
in length on the trunk, while ``clknet_1_0_0_clk`` went from 22.66 to
25.35 fF with its wire unchanged: the signal nets routed again beside the
trunks add to their capacitance. The top therefore keeps its threshold
steps and leaves out the area step (``recover_area 0``); the partition,
whose own clock check passes (pin to sink 274.1 to 297.2 ps, spread
21.9 ps), keeps it. A recovery that routes next to a trimmed tree needs the
trim after it, or room for the drift ahead of it; neither was tried here.

The build of ``8e36e88``
------------------------

``make final`` at ``8e36e88`` built the top again from its floorplan (its
configuration changed) and left the partition as it was. The top's stages
up to the ECO repeat ``dbbba90``'s; its recovery now reads::

    recover_start            0 changed, setup 17.42 ps, hold 5.40 ps, 64454 cells, 8839.5 um2, SLVT 5.3%
    recover_vt_L_R_registers 7998 changed, setup 14.61 ps, hold 6.13 ps
    recover_vt_SL_L_logic    2676 changed, setup 12.56 ps, SLVT 0.8%
    recover_vt_L_R_logic     9068 changed, setup 12.52 ps, hold 7.37 ps
    recover_finished         0 changed, setup 12.52 ps, hold 7.37 ps, 64454 cells, 8839.5 um2, SLVT 0.8%

Figures of the record runs and the own checks on the sign-off's layouts
(the partition's record run is the one of ``dbbba90``, on the same layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cve_cascade``
     - ``cve_top``
   * - Verdict
     - SIGNOFF OPEN (28 passed; goals)
     - SIGNOFF OPEN (28 passed; levels, goals)
   * - Setup at SS, hold at FF
     - +13.21 ps, +5.70 ps
     - +11.34 ps, +6.15 ps
   * - Cell area
     - 9,315.4 um2
     - 8,839.5 um2
   * - Static drop ``VDD`` / ``VSS``
     - 0.60% / 0.60%
     - 1.41% / 0.71%
   * - Power at TT (sign-off)
     - 105.4 mW
     - 466.7 mW
   * - Mutants, control mutants
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - Floor check: largest excess, setup / hold
     - 5.30 ps / 9.78 ps (floors 10 and 10.5), PASS
     - 8.73 ps / 11.68 ps (floors 12.5 and 12.5), PASS

- Flat timing: func SS setup +12.13 ps, FF hold +5.68 ps; shift SS setup
  +159.26 ps, FF hold +5.68 ps; all four PASS, and the broken case fails.
- Clock through the hierarchy: latest sink 640.8 ps against 640 ps (41
  sinks of ``u_cmd_dispatch.g_fifo[3]``), open and listed as
  ``cve_engine-clock-insertion``; partition pins 324.5 to 334.1 ps, port
  registers 615.3 to 632.8 ps, skew 42.2 ps, each passing. The flow's
  extraction reads the latest sink at 637.2 ps and passes; the ECO stage
  trims the tree on that extraction.
- On ``dbbba90``'s top, whose area step had run, the floor check had failed
  at the top: hold excess 15.10 ps at
  ``u_param_buffer.g_bank[1].u_high.u_macro/wd_in[32]`` (60.08 ps at
  sign-off) against the 12.5 ps floor. The excess moves with the layout
  by a few ps at the parameter buffer's write data; the floor was not
  raised for it, since that layout was replaced.
- Idle power: 3.13 of 43.69 mW of standard-cell power, 7.17% (PASS).
- Scan shift through every chain, the Vt mix (partition SLVT 23.0%, top
  0.8%), utilization and reset from X pass, each with its broken case
  failing.
- The partition's release run (``signoff run --release``) on its layout:
  SIGNOFF FAIL, 29 passed, failed: goals (the cell area). The top's release
  run was started on ``dbbba90``'s layout and stopped when that layout was
  replaced; it was not run on ``8e36e88``.
- ``make handoff``: 21 files for the partition and 20 for the top, each
  matching its manifest and the reads of the sign-off and the own checks
  (21 and 17); ``handoff-bad`` fails on the tampered SDC, as it must.
- The memory change record regenerated from the finished layouts equals
  ``doc/memory_change.rst``.
- ``make power-report`` against release 1.1 (engine standard cells at TT):
  leakage 1.276 to 0.930 mW busy (72.9%) and 1.629 to 1.218 mW idle
  (74.8%), full load 57.20 to 43.78 mW (76.5%), idle ratio 7.16%, SLVT
  23.0% and 0.8%, cell area 97.68% and 101.80% (both open, listed); PASS
  with the two area goals open, and its broken cases fail.

Targets of release 1.2 at ``8e36e88``: leakage, full load, SLVT and the
idle ratio met; cell area open at both levels. The top's area step reached
97.52% under the floors but broke the clock window, and was left out; the
top's area before recovery (8,839.5 um2) is 1.8% above release 1.1's.
