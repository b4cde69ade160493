Power, area and slack baseline of release 1.1
=============================================

Release 1.2 recovers standard-cell power and area at the same clock,
constraints, outlines and pins. Its goals are set against release 1.1 over
the engine's standard cells at TT: leakage at most 80%, full-load power at
most 95% and cell area at each level at most 97% of release 1.1's, SLVT at
most 25% of the cells at each level, and idle power at most 15% of full
load. ``make power-report`` measures a build for these goals and holds it
to them, and this record is its run on the release 1.1 layouts, which
become the baseline (``scripts/power_baseline.txt``).

How the report measures
-----------------------

The report never simulates. It reads the busy and idle SAIF windows that
``check-idle-power`` recorded on the same netlists, and OpenSTA
(``scripts/power_report.tcl``) loads the engine flat at TT as that check
does: the top's finished netlist with the partition's in each of
``u_cascade0`` to ``u_cascade3``, the TT Liberty of the three threshold
flavours, each level's TT extraction and the top's functional SDC with the
clocks propagated. Every one of the 1,289,246 pins takes its activity from
the SAIF file in both windows. Macros and pads are left out.

Each cell's power comes from the timer's per-instance figures, summed in
double precision. The clock network is every cell whose outputs are all
clock pins (the tree's buffers and inverters and the clock gates, as in
``report_power``'s Clock group) plus the internal power of the registers'
clock pins. ``report_power`` puts the latter in Sequential, so a second
pass gives every other pin of each register zero activity, with its duty
kept, and takes what remains of the register's internal power as its clock
pin's. The registers' leakage, which depends on the duties alone, moved by
less than 0.001% in that pass. The switching power of the clock nets,
register clock pins included, is the tree's own, since the timer books a
net's switching on its driver.

``report_power``'s Total row less Macro and Pad reproduces the idle-power
check's figures exactly (57.0728 and 3.3338 mW, 5.84%), but it falls
0.12 mW short of the sum of its own group rows in the busy window. Its
running sum is kept in single precision with 359 mW of macros in it. The
report therefore uses the sum over the cells (57.1983 and 3.3379 mW) and
fails if the two differ by more than 0.5%.

Cell counts and areas exclude taps and fillers, which the netlists do not
hold. Areas are the LEF sizes of the cells, which gives the flow's own
``cell_area_um2`` of both ``7_final.rpt`` files (9,536.4 and 8,682.8 um2).
Taps and fillers are counted apart from each level's DEF, whose other
cells must be the netlist's. Buffers and inverters are sorted by the
instance names that each step gives (the tree builder's ``clkbuf_``, the
flow's ``macro_clock`` and ``clock_delay``, ``buffer_ports``'s ``input``
and ``output``, ``repair_design``'s ``load_slew`` and ``max_length``,
setup repair's ``rebuffer`` and ``remap``, hold repair's ``hold`` and the
scan stitch's ``scan_out_driver_``). The rest carry synthesis's numbers.

Setup slack at SS comes from OpenROAD (``scripts/slack_histogram.tcl``) on
each level's sign-off database and SS extraction, with its functional SDC
and the clock gate read as the sign-off reads it. The top takes the
partition's SS Liberty view. The worst endpoints agree with the sign-off's
(+15.91 and +16.95 ps, against +15.9 and +16.96 ps). OpenSTA on the
Verilog netlist read the top at +18.40 ps, because the port budgets then
counted from another reference register (``u_cmd_dispatch.pending_set[54]``
instead of ``u_crossbar.g_shadow[2].u_shadow.slots[34][4]``), so the
database is read instead. Each endpoint's worst slack over all path groups
is checked against a path search over every group.

Inputs
------

The release 1.1 build in ``/var/cache/cve-build`` is read-only, so
``build/release-1.1`` holds links to the files the report reads. These are
the ECO'd top's and the partition's sign-off layouts and extraction, the
partition's SS view from its hand-off, the ECO sign-off's idle-power windows
(``eco/power/check``) and the platform's Liberty and cell LEF::

    cd build && S=/var/cache/cve-build && R=release-1.1
    for level in cve_top_eco cve_cascade; do
        mkdir -p $R/signoff/$level/layout $R/signoff/$level/parasitics
        for f in final.v final.def final.odb; do ln -s $S/signoff/$level/layout/$f $R/signoff/$level/layout/; done
        for c in TT SS; do ln -s $S/signoff/$level/parasitics/$c.spef $R/signoff/$level/parasitics/; done
    done
    mkdir -p $R/handoff/cve_cascade/abstract $R/power/check $R/platform/lib/merged $R/platform/lef
    ln -s $S/handoff/cve_cascade/abstract/cve_cascade_SS.lib $R/handoff/cve_cascade/abstract/
    for f in busy.saif idle.saif windows; do ln -s $S/eco/power/check/$f $R/power/check/; done
    ln -s $S/platform/lib/merged/*.lib $R/platform/lib/merged/
    ln -s $S/platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef $R/platform/lef/

The windows are 3,354.8 to 11,311.3 ns (busy) and 12,003.2 to 12,299.2 ns
(idle). The measurement and the baseline came from one command at four
threads, in 18 minutes, the power session taking under 8 GB::

    make -j3 power-baseline

Power
-----

Engine standard-cell power at TT (mW):

.. list-table::
   :header-rows: 1

   * - Window, part
     - Internal
     - Switching
     - Leakage
     - Total
   * - Busy, clock network
     - 27.7401
     - 9.5677
     - 0.0106
     - 37.3183
   * - Busy, rest
     - 6.3258
     - 12.2883
     - 1.2658
     - 19.8799
   * - Busy, all
     - 34.0659
     - 21.8560
     - 1.2764
     - 57.1983
   * - Idle, clock network
     - 1.1355
     - 0.5180
     - 0.0128
     - 1.6663
   * - Idle, rest
     - 0.0310
     - 0.0249
     - 1.6157
     - 1.6716
   * - Idle, all
     - 1.1664
     - 0.5429
     - 1.6285
     - 3.3379

Idle power is 5.84% of full load. In the busy window the clock network
draws 65% of the standard cells' power: the registers' clock pins 22.5265
mW, the tree's buffers and inverters 14.6899 mW and the clock gates 0.1020
mW. In the idle window these are 0.5459, 1.1124 and 0.0080 mW. Leakage
depends on the cells' states in the Liberty, and the idle window's states
leak 28% more than the busy window's, so the leakage goal is held in both.

Power and leakage by level and threshold flavour (mW; the partition is the
mean of its four copies, the engine the top and four copies):

.. list-table::
   :header-rows: 1

   * - Level, window
     - Total
     - Register clock pins
     - Leakage
     - LVT
     - RVT
     - SLVT
   * - ``cve_top``, busy
     - 8.5478
     - 4.6078
     - 0.0926
     - 0.0443
     - 0.0042
     - 0.0442
   * - ``cve_top``, idle
     - 1.5821
     - 0.5324
     - 0.0993
     - 0.0472
     - 0.0047
     - 0.0474
   * - ``cve_cascade``, busy
     - 12.1626
     - 4.4797
     - 0.2959
     - 0.0441
     - 0.0019
     - 0.2500
   * - ``cve_cascade``, idle
     - 0.4389
     - 0.0034
     - 0.3823
     - 0.0500
     - 0.0024
     - 0.3299
   * - Engine, busy
     - 57.1983
     - 22.5265
     - 1.2764
     - 0.2207
     - 0.0116
     - 1.0441
   * - Engine, idle
     - 3.3379
     - 0.5459
     - 1.6285
     - 0.2471
     - 0.0143
     - 1.3671

SLVT cells give 82% of the engine's leakage, almost all of it in the
partitions.

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - LVT
     - RVT
     - SLVT
     - SLVT share
     - Cell area (um2)
     - Taps (um2)
     - Fillers (um2)
   * - ``cve_top``
     - 63,372
     - 22,697
     - 37,447
     - 3,228
     - 5.09%
     - 8,682.8
     - 8,320 (242.6)
     - 698,193 (20,042.8)
   * - ``cve_cascade``
     - 65,251
     - 26,434
     - 17,937
     - 20,880
     - 32.00%
     - 9,536.4
     - 3,109 (90.7)
     - 184,799 (5,119.9)
   * - Engine
     - 324,376
     - 128,433
     - 109,195
     - 86,748
     - 26.74%
     - 46,828.6
     - 20,756 (605.2)
     - 1,437,389 (40,522.3)

Buffers and inverters by the step that added them (count, area in um2):

.. list-table::
   :header-rows: 1

   * - Step
     - ``cve_top``
     - ``cve_cascade``
   * - Clock tree (``clkbuf_``)
     - 429, 79.83
     - 391, 87.96
   * - Flow's clock stages (``macro_clock``, ``clock_delay``)
     - 14, 2.01
     - 12, 2.43
   * - Port buffers
     - 521, 40.39
     - 628, 50.84
   * - ``repair_design``
     - 4,824, 393.97
     - 8, 0.86
   * - Setup repair
     - 6,798, 560.29
     - 6,561, 498.53
   * - Hold repair
     - 5,313, 444.79
     - 4,419, 346.84
   * - Scan stitch
     - 8, 0.42
     - 7, 0.50
   * - All layout steps
     - 17,907, 1,521.70
     - 12,026, 987.97
   * - Synthesis and others
     - 10,271, 465.07
     - 8,275, 386.85

The layout steps' buffers and inverters are 17.5% of the top's cell area
and 10.4% of the partition's. Hold repair alone takes 444.8 and 346.8 um2.

Setup slack
-----------

Endpoints by worst setup slack at SS, functional mode (the top with the
partitions as their SS view):

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - ``cve_cascade``
     - ``cve_top``
   * - below 0
     - 0
     - 0
   * - 0 to 10
     - 0
     - 0
   * - 10 to 20
     - 16
     - 15
   * - 20 to 30
     - 405
     - 168
   * - 30 to 40
     - 551
     - 152
   * - 40 to 50
     - 352
     - 238
   * - 50 to 60
     - 261
     - 244
   * - 60 to 70
     - 223
     - 142
   * - 70 to 80
     - 165
     - 105
   * - 80 to 90
     - 133
     - 80
   * - 90 to 100
     - 70
     - 69
   * - 100 to 110
     - 146
     - 127
   * - 110 to 120
     - 141
     - 283
   * - 120 to 130
     - 219
     - 400
   * - 130 to 140
     - 346
     - 539
   * - 140 to 150
     - 374
     - 539
   * - 150 and over
     - 15,203
     - 19,275
   * - Endpoints (unconstrained)
     - 18,605 (38)
     - 22,376 (150)
   * - Worst
     - +15.91
     - +16.95

Release 1.1 against the goals
-----------------------------

The check holds release 1.1 to its own targets, which it must fail::

    make power-report POWER_REPORT_SOURCE=release-1.1

    power_goals goal                                      measured release 1.1    share  limit  status
    power_goals engine leakage, busy window (mW)            1.2764      1.2764  100.00%    80%  FAIL
    power_goals engine leakage, idle window (mW)            1.6285      1.6285  100.00%    80%  FAIL
    power_goals engine power at full load (mW)             57.1983     57.1983  100.00%    95%  FAIL
    power_goals cve_cascade cell area (um2)              9536.4427   9536.4400  100.00%    97%  FAIL
    power_goals cve_top cell area (um2)                  8682.8420   8682.8400  100.00%    97%  FAIL
    power_goals cve_cascade SLVT share of cells (%)        31.9995     31.9995             25%  FAIL
    power_goals cve_top SLVT share of cells (%)             5.0937      5.0937             25%  pass
    power_goals engine idle power over full load (%)        5.8357      5.8357             15%  pass
    power_goals FAIL: cve_engine-power-leakage, cve_engine-power-full-load, cve_cascade-power-area, cve_top-power-area, cve_cascade-power-slvt

It exits 1, and make with 2. ``make power-report-bad`` then runs three
broken cases in 15 s, which all fail as they must: release 1.1's committed
figures against its targets with a pending list that holds the top's area
(reported as open) and the idle goal (reported as stale), a figure that
cannot be read, and a SAIF file of one net, which annotates 1 of 1,289,246
pins and stops the measurement before its long steps.

A new build is measured after ``make signoff``, whose idle-power check
writes the windows on the sign-off's layouts, with ``make -j3
power-report``. It reads ``build/signoff/cve_top``, ``build/signoff/cve_cascade``,
the partition's SS view in ``build/handoff`` and ``build/power/check``; each
path has its own ``POWER_REPORT_*`` variable.

Not run
-------

Neither ``make signoff`` nor ``make ci`` runs the report; it runs by hand.
The measurement's own failures past the annotation check (a missing group
row, a per-cell sum that disagrees with ``report_power``, a register pass
that moves leakage, a DEF that disagrees with its netlist) were not
provoked by a broken input. The histogram covers setup at SS in functional
mode only, and the power figures use the macros' Liberty, which carries
their leakage and internal power only as estimates.
