Small cells in the area step, and the top's area step with its clock
======================================================================

The build of ``8e36e88`` (run record 2026-12-24-hold-floor) left both
levels above their cell-area goals under the recovery's floors: the
partition at 9,315.4 um2 (97.68% of release 1.1's 9,536.4 um2) and the top
at 8,839.5 um2 (101.80% of 8,682.8 um2), the top without its area step,
whose routing had taken the clock tree past its window. This record gives
the two changes of ``f1e7f75``, their trials on the ECO layouts of
``8e36e88``, the build of ``f1e7f75`` and its sign-off. Builds and trials
ran with 6 threads (the top's trials with 8).

Where the area stood
--------------------

The cell list of each finished layout of ``8e36e88`` by function (a
session of the layout tool over ``7_final.odb``, cells summed by LEF size)
showed the area step stopping at the x1 and x2 cells that synthesis gives.
In the partition, ``XOR2x2`` and ``XNOR2x2`` held 468 um2 in 2,920 cells,
and ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1`` and
``OAI22x1`` about 5,800 cells. Their smaller twins in the library are the
``xp`` cells (``XOR2xp5`` 0.131 um2 against 0.160 um2 for ``XOR2x2``;
``NAND2xp5`` and ``NOR2xp33`` 0.058 against 0.087 um2; ``AOI21xp5`` and
``OAI21xp5`` 0.073 against 0.117 um2; ``AOI22xp5`` and ``OAI22xp5`` 0.087
against 0.146 um2), which the platform's dont_use list (``*xp*`` and
``*x1p*``) keeps from synthesis and repair. The area step already took
``HB1xp67`` under the same rule. Were every such cell to take its twin, the
partition would save about 240 um2; the plan estimated half of that.

At the top, the step had reached 8,467.7 um2 on ``dbbba90``'s layout, but
the signal nets that it routed again beside the clock trunks took the tree
9 ps later after the ECO stage had trimmed it.

The changes
-----------

- ``recover_small_cells`` (``{*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}`` at both
  levels) replaces ``recover_small_buffers``: the smaller step may take any
  of those cells, under the same slew, load and timing floors as every
  other change. Of two cells of one area the stronger drive is taken
  (``NAND2xp5`` before ``NAND2xp33``).
- The top runs its area step again (``recover_area 1``). Its recovery
  records the midpoint of each clock buffer's sample of sinks at its
  start, and once the area step's nets are routed, resizes each buffer of
  the tree whose midpoint has moved by more than ``recover_clock_tolerance``
  (1 ps) to the cell that brings it closest to where it stood, top level
  first, the buffers over the partitions' pins included; then the
  restore and the routed repair run as before (``recover_clock_trim``).
  ``restore_sizes`` leaves those clock buffers as they were resized.
- The ECO's clock trim moved to ``flow/clock_trim.tcl``, shared by both
  stages. Its common delay keeps ``eco_late_allowance`` (4 ps) more room
  under the insertion ceiling than under the window's other bounds, since
  the sign-off's extraction put the latest sink 3.6 ps later than the
  flow's on the layouts of ``8e36e88``.

Trials
------

Each trial ran ``flow/recover.tcl`` (and the ECO stage, for the top's
second trial) in a folder of its own on the level's ECO or routed layout
of ``8e36e88``, with the partition's views of that build.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it showed
   * - partition, small cells
     - the smaller step changed 13,963 cells (8,960 before) in rounds that
       reached their 200 timing updates; 9,128.1 um2 before routing and
       9,145.7 um2 at the end (goal 9,250), setup 10.00 ps and hold
       5.70 ps on the flow's extraction, SLVT 24.6%, 0 router violations,
       17 minutes in place of 8
   * - top, small cells and area step, the ECO's trim after routing
     - 8,287.6 um2 before routing; after routing the latest sink had moved
       from 635.1 to 643.8 ps and the partitions' pins to 335.3 ps. The
       ECO's trim aims the top's own buffers at 618 ps from the clock
       port, but the ECO had already slowed the common delay by about
       10 ps, so the trim took the top's sinks 15 ps early, and the common
       delay could not bring the pins under their limit without taking the
       port registers under 610 ps (room 616.8 to 608.6 ps). The restore
       then tried to give a held common-delay stage its old cell and
       stopped the stage. This gave the restore of each buffer to its own
       start
   * - top, ECO with the allowance, then the restore of each buffer
     - the ECO aimed the port registers at 625.0 ps (room 626.9 to
       623.0 ps); the area step ended at 8,361.6 um2, the routing moved
       the latest sink from 635.1 to 644.0 ps and the pins from 329.8 to
       335.3 ps, and 20 buffers brought them to 635.6 and 332.0 ps; the
       stage finished at sinks 607.9 to 634.2 ps, port registers from
       608.1 ps, pins to 330.9 ps on the flow's extraction

The build of ``f1e7f75``
------------------------

``make -j2 final`` at ``f1e7f75`` built both levels from their floorplans,
since both configurations changed (synthesis was left as it stood: its
inputs did not change). The partition's stages up to the ECO repeat the
build of ``8e36e88``, and its recovery repeats the trial line for line::

    cve_cascade
    recover_floors    setup 10.00 ps, hold 10.50 ps at the endpoints (worst 6.78 and 5.38)
    recover_start                      0 changed, setup 6.78 ps, hold 5.38 ps, 65339 cells, 9521.2 um2, SLVT 31.8%
    recover_vt_L_R_registers        3790 changed, setup 6.78 ps, hold 5.99 ps
    recover_buffers                  934 changed, 64405 cells, 9452.5 um2
    recover_smaller                13963 changed, 9129.9 um2
    recover_buffers_again             29 changed, 64376 cells, 9128.1 um2
    recover_routed                 23946 changed, setup 5.69 ps, hold 5.69 ps
    recover_restored_1               519 changed, setup 2.35 ps, 9143.9 um2
    recover_repaired                   0 changed, setup 10.14 ps, hold 5.70 ps, 9145.1 um2
    recover_hold_mended               10 changed, 64386 cells, 9145.7 um2
    recover_vt_SL_L_logic           4809 changed, setup 10.01 ps, SLVT 24.6%
    recover_vt_L_R_logic            6792 changed, setup 10.00 ps, hold 5.70 ps
    recover_finished                   0 changed, setup 10.00 ps, hold 5.70 ps, 64386 cells, 9145.7 um2, SLVT 24.6%

The cells that the partition's recovery resized most often (from
``6_recover_changes.rpt``): 2,340 to ``HB1xp67``, 1,178 to ``XOR2xp5``,
1,012 to ``NAND2xp5``, 947 to ``XNOR2xp5``, 614 to ``NOR2xp33``, 415 to
``OAI21xp5``, 299 to ``AOI21xp5``, 184 to ``OAI22xp5`` and 137 to
``AOI22xp5``. The smaller cells leave the logic's flavour step less setup
to spend, so the partition's SLVT share ends at 24.6% (23.0% at
``8e36e88``).

The partition's views were written again from its new layout, and the top
was built on them. Its ECO stage and recovery read::

    cve_top
    Clock trim to 618.0 ps: 40 buffers resized, top sinks 607.5 / 617.6 / 627.9 ps
    Common delay: port registers' room 617.4 to 621.3 ps, aimed at 619.3 ps
    recover_floors    setup 12.50 ps, hold 12.50 ps at the endpoints (worst 12.50 and 5.90)
    recover_start                      0 changed, setup 16.12 ps, hold 5.90 ps, 62926 cells, 8656.8 um2, SLVT 6.6%
    recover_vt_L_R_registers        7700 changed, setup 12.90 ps, hold 6.63 ps
    recover_buffers                 1673 changed, 61253 cells, 8523.7 um2
    recover_smaller                17550 changed, 8212.8 um2
    recover_buffers_again            628 changed, 60625 cells, 8175.9 um2
    recover_routed                 19708 changed, setup -17.32 ps, hold 6.59 ps
    recover_clock_trimmed             64 changed, setup -23.48 ps, 8172.8 um2
    recover_restored_1              2285 changed, setup 7.50 ps, 8216.6 um2
    recover_repaired                   0 changed, setup 13.63 ps, hold 6.57 ps, 60812 cells, 8249.0 um2
    recover_hold_mended               28 changed, 60840 cells, 8250.7 um2
    recover_vt_SL_L_logic           2331 changed, setup 12.52 ps, SLVT 2.5%
    recover_vt_L_R_logic            6581 changed, setup 12.50 ps, hold 6.57 ps
    recover_finished                   0 changed, setup 12.50 ps, hold 6.57 ps, 60840 cells, 8250.7 um2, SLVT 2.5%
    recover_clock_start    sinks 609.8 / 620.2 / 631.3 ps  ports 614.2 / 618.6 / 624.6 ps  partition_pins 316.9 / 321.0 / 326.0 ps
    recover_clock_finished sinks 608.0 / 618.9 / 630.0 ps  ports 611.9 / 617.3 / 625.1 ps  partition_pins 320.9 / 326.4 / 332.4 ps

With the partition's new views the top's layout took another course from
its clock tree on (8,656.8 um2 before recovery, against 8,839.5 um2 at
``8e36e88``). Around the area step's routing the tree read::

    before the restore: sinks 617.4 / 631.1 / 646.5 ps  ports 621.3 / 627.9 / 636.6 ps  partition_pins 321.2 / 326.4 / 332.4 ps
    after the restore:  sinks 608.2 / 620.0 / 631.6 ps  ports 612.1 / 618.0 / 625.8 ps  partition_pins 320.9 / 326.6 / 332.6 ps

The restore brought the top's own sinks back within 1 ps of the start,
but not the partitions' pins, which stayed 6.4 ps later than at the start:
they hang on leaf buffers that are already ``BUFx12f`` and ``BUFx6f``
below a trunk of ``BUFx12f`` (``clkbuf_0_clk`` to ``clkbuf_leaf_*``), so no
larger cell could take back what the new wires beside the trunk added. The
routes after repair keep 3 gcell edges one track over their reserve (4 at
``8e36e88``), and the detailed routes of both levels end with 0 violations
and 0 wiring faults.

Sign-off of ``f1e7f75``
-----------------------

The partition's record run (``signoff run --record``) wrote
``runs/signoff.csv`` and ended SIGNOFF FAIL on one item: the goals check
fails a pending row under which nothing fails (``nothing fails under the
pending row cve_cascade:goals:cell_area_um2: remove the row``). Both
levels' area rows left ``signoff/pending``, and a whole run of the
partition after that ended SIGNOFF PASS, as did the top's record run (the
levels check reads the partition's PASS).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cve_cascade``
     - ``cve_top``
   * - Verdict
     - SIGNOFF PASS (30 passed)
     - SIGNOFF PASS (30 passed)
   * - Setup at SS, hold at FF
     - +12.97 ps, +5.50 ps
     - +11.76 ps, +6.47 ps
   * - Cell area (goal)
     - 9,145.7 um2 (9,250), 95.90% of release 1.1
     - 8,250.7 um2 (8,422), 95.02% of release 1.1
   * - Static drop ``VDD`` / ``VSS``
     - 0.60% / 0.58%
     - 1.41% / 0.71%
   * - Power at TT (sign-off, memories included)
     - 105.4 mW
     - 466.5 mW
   * - Mutants, control mutants
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0

The release runs (``signoff run --release``, each with its own
``--out``) on the same layouts ended SIGNOFF PASS at both levels: the
partition with 30 checks passed, the top with 31, its faults check
(6 faults) taking 52 minutes.

Own checks on the sign-off's layouts and extraction:

- Flat timing passes in both modes: func SS setup +12.91 ps, FF hold
  +5.48 ps; shift SS setup +125.63 ps, FF hold +5.48 ps; the broken case
  fails.
- Clock through the hierarchy: latest sink 635.9 ps (640 ps), port
  registers 612.7 to 629.6 ps (610 to 640 ps), skew 39.7 ps, partition
  insertion 297.4 to 298.1 ps, all passing; the partitions' pins fail at
  337.8 ps (``u_cascade2``) and 335.2 ps (``u_cascade3``) against 335 ps,
  listed as ``cve_engine-clock-partition-pin``. On the flow's extraction
  the same check reads pins 320.9 to 332.5 ps and latest sink 630.0 ps,
  and passes. The row ``cve_engine-clock-insertion`` left: the latest sink
  is 4.1 ps inside its limit at sign-off.
- The recovery's floors (``make check-floor``) fail at both levels:

  .. list-table::
     :header-rows: 1

     * - Level, check
       - Largest excess (floor)
       - At (sign-off slack)
       - Largest where the flow reads under 20 / 50 ps
       - Over 5 ps
     * - partition, setup
       - 4.83 ps (10), passes
       - ``u_raster.cur_zt[16]$_DFF_P_/D`` (484.56 ps)
       - -1.84 / -0.71 ps
       - 0
     * - partition, hold
       - 10.58 ps (10.5)
       - ``u_xform.s3_b_pair[149]$_DFF_P_/D`` (96.55 ps)
       - 3.03 / 6.15 ps
       - 365
     * - top, setup
       - 14.04 ps (12.5)
       - ``scan_out[35]`` (262.80 ps)
       - 3.18 / 4.43 ps
       - 23
     * - top, hold
       - 20.13 ps (12.5)
       - ``u_param_buffer.g_bank[1].u_high.u_macro/wd_in[119]`` (78.82 ps)
       - 8.16 / 17.56 ps
       - 1,327

  The top's hold excess sits on the write data of one SRAM, bank 1's high
  half, and is 16.71 ps at ``wd_in[82]``, where the sign-off reads
  12.79 ps and the flow 29.50 ps: had the recovery spent that pin to the
  12.5 ps floor, the sign-off would read it near -4 ps. The same figure
  was 11.68 ps at ``8e36e88`` (no area step at the top) and 15.10 ps at
  ``dbbba90`` (with it), so it grows with the area step's routing. The
  three misses are listed as ``cve_cascade-floor-hold``,
  ``cve_top-floor-setup`` and ``cve_top-floor-hold``; the floors were not
  raised, since that needs another build of both levels, and that build
  was not run.

- The clock check's broken case (twelve buffers ahead of ``u_cascade2``'s
  pin) makes the check fail as it must, but is judged failed on the
  sign-off's extraction: it wants ``u_cascade2`` alone over the pins'
  limit, and ``u_cascade3`` is over it in the layout too. On the flow's
  extraction, as CI runs it, the case passes.
- Idle power: 3.26 of 43.48 mW of standard-cell power, 7.49% (PASS).
- Scan shift through every chain, the Vt mix, utilization and reset from X
  pass, each with its broken case failing.
- ``make handoff``: 21 files for the partition and 20 for the top, each
  matching its manifest and the reads of the sign-off and the own checks;
  ``handoff-bad`` fails on the tampered SDC, as it must. The memory change
  record regenerated from the layouts equals ``doc/memory_change.rst``.
- The pins and outline of both levels' ``7_final.def`` (``DIEAREA`` and the
  753 and 667 pin entries) equal those of release 1.1's build.

Targets
-------

``make power-report`` against release 1.1 (engine standard cells at TT, on
the idle-power check's workload):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ``8e36e88``
     - ``f1e7f75``
     - Target
   * - Leakage, busy window
     - 1.276 mW
     - 0.930 mW (72.9%)
     - 0.952 mW (74.6%)
     - at most 80%, met
   * - Leakage, idle window
     - 1.629 mW
     - 1.218 mW (74.8%)
     - 1.239 mW (76.1%)
     - at most 80%, met
   * - Full load
     - 57.20 mW
     - 43.78 mW (76.5%)
     - 43.57 mW (76.2%)
     - at most 95%, met
   * - Idle over full load
     - 5.84%
     - 7.16%
     - 7.48%
     - at most 15%, met
   * - Cell area, partition
     - 9,536.4 um2
     - 9,315.4 um2 (97.68%)
     - 9,145.7 um2 (95.90%)
     - at most 97%, met
   * - Cell area, top
     - 8,682.8 um2
     - 8,839.5 um2 (101.80%)
     - 8,250.7 um2 (95.02%)
     - at most 97%, met
   * - SLVT share, partition and top
     - 32.0% and 5.1%
     - 23.0% and 0.8%
     - 24.6% and 2.5%
     - at most 25%, met

Leakage rose by 2.3% against ``8e36e88``: the smaller cells left the
logic's flavour step less slack, so more cells stay SLVT (24.6% of the
partition's cells against 23.0%). The buffers and inverters that the top's
layout steps added now take 1,208.8 um2 against 1,545.5 um2 at
``8e36e88``: hold repair's 403.7 um2 fell to 186.4 um2 and setup repair's
626.7 um2 to 488.4 um2, while the tree's own buffers rose from 107.0 to
118.1 um2.

What is open
------------

- The partitions' clock pins (337.8 ps against 335 ps at sign-off), from
  the area step's routing beside the trunk that feeds them. The restore of
  the tree cannot reach them: their leaf buffers are the largest clock
  buffers, and the common delay moves the port registers with them,
  whose earliest stands at 612.7 ps against 610 ps. Neither a guard of
  the trunk's neighbours during the area step's routing nor a slower
  branch to the earliest port registers was tried.
- The recovery's floors at both levels, as above. The top's hold excess on
  bank 1's SRAM write data grows with the area step's routing; the floors
  would have to rise (the top's hold floor to about 20.5 ps) with a new
  build of both levels, or the cause of the excess on those pins be found.
- The top's overflow row stays, at 3 edges.
