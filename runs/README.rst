Runs
====

One row for each run that decided something. Setup figures from synthesis are
the synthesis tool's layout estimate at SS, with the ideal-clock figure after
the slash; hold, overflow and DRC start with the layout. Each row links to
its record.

``signoff.csv`` holds the main figures of the last whole sign-off run of each
level. It is written by ``signoff run --record`` and not edited by hand; the
sign-off's record check compares every later run with it.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - `2026-12-22-synth-first <2026-12-22-synth-first.rst>`_
     - ``cve_cascade``
     - synthesis
     - +3 / -157
     - -82,208 (ideal)
     - not run
     - not run
     - not run
     - 10,386
   * - `2026-12-22-synth-first <2026-12-22-synth-first.rst>`_
     - ``cve_top``
     - synthesis
     - -23 / -106
     - -16,548 (ideal)
     - not run
     - not run
     - not run
     - 6,318
   * - `2026-12-22-samples <2026-12-22-samples.rst>`_
     - ``cve_cascade``
     - synthesis at SAMPLES 16, 8, 4
     - +3, -162, -132
     - not run
     - not run
     - not run
     - not run
     - 10,386, 9,277, 8,915
   * - `2026-12-22-place-first <2026-12-22-place-first.rst>`_
     - ``cve_cascade``
     - placement
     - 0.0
     - 0
     - not run
     - not run
     - not run
     - 8,838
   * - `2026-12-22-place-first <2026-12-22-place-first.rst>`_
     - ``cve_top``
     - placement
     - +33.9
     - 0
     - not run
     - not run
     - not run
     - 7,780
   * - `2026-12-22-route-first <2026-12-22-route-first.rst>`_
     - ``cve_cascade``
     - finished database (routed)
     - +13.5
     - 0
     - +7.5 (FF)
     - 0 after detailed route
     - 0
     - 9,676
   * - `2026-12-22-route-first <2026-12-22-route-first.rst>`_
     - ``cve_top``
     - finished database (routed)
     - +1.4
     - 0
     - +5.7 (FF)
     - 2,528 tracks at global route
     - 0
     - 8,803
   * - `2026-12-23-signoff-first <2026-12-23-signoff-first.rst>`_
     - ``cve_cascade``
     - whole sign-off, ``d6b88c0``
     - +5.8
     - 0
     - +9.0 (FF)
     - 0 after detailed route
     - 0
     - 9,606
   * - `2026-12-23-signoff-first <2026-12-23-signoff-first.rst>`_
     - ``cve_cascade``
     - whole sign-off, ``3afa539``
     - +5.4
     - 0
     - +8.3 (FF)
     - 0 after detailed route
     - 0
     - 9,631
   * - `2026-12-23-signoff-first <2026-12-23-signoff-first.rst>`_
     - ``cve_top``
     - whole sign-off, ``8502fd3``
     - +8.3
     - 0
     - +0.3 (FF)
     - 1,894 tracks at global route
     - 0
     - 8,548
   * - `2026-12-23-signoff-first <2026-12-23-signoff-first.rst>`_
     - ``cve_cascade``
     - whole sign-off, ``f14d434``, PASS
     - +7.0
     - 0
     - +9.5 (FF)
     - 0 after detailed route
     - 0
     - 9,644
   * - `2026-12-23-signoff-first <2026-12-23-signoff-first.rst>`_
     - ``cve_top``
     - whole sign-off, ``f14d434``, PASS
     - +33.6
     - 0
     - +8.4 (FF)
     - 2,617 tracks at global route
     - 0
     - 8,726
   * - `2026-12-23-signoff-clean <2026-12-23-signoff-clean.rst>`_
     - ``cve_cascade``
     - whole sign-off, ``cc99e42``, PASS
     - +15.9
     - 0
     - +8.6 (FF)
     - 0 at global route
     - 0
     - 9,536
   * - `2026-12-23-signoff-clean <2026-12-23-signoff-clean.rst>`_
     - ``cve_top``
     - whole sign-off, ``cc99e42``, FAIL on setup
     - -2.2
     - not kept (2 endpoints)
     - +8.1 (FF)
     - 10 edges one track over at global route
     - 0
     - 8,676
   * - `2026-12-23-eco-setup <2026-12-23-eco-setup.rst>`_
     - ``cve_top``
     - ECO and sign-off slack on the layout of ``cc99e42``
     - +16.9
     - 0
     - +8.1 (FF)
     - as routed
     - 0
     - 8,677
   * - `2026-12-23-signoff-release <2026-12-23-signoff-release.rst>`_
     - ``cve_cascade``
     - whole sign-off and release, ``76c74ad``, PASS
     - +15.9
     - 0
     - +8.6 (FF)
     - 0 at global route
     - 0
     - 9,536
   * - `2026-12-23-signoff-release <2026-12-23-signoff-release.rst>`_
     - ``cve_top``
     - whole sign-off and release, ``76c74ad``, PASS
     - +16.9
     - 0
     - +8.1 (FF)
     - 10 edges one track over at global route
     - 0
     - 8,677
   * - `2026-12-23-port-reference <2026-12-23-port-reference.rst>`_
     - ``cve_top``
     - late stages of ``76c74ad`` rerun with the reports of ``a29301e``, layout unchanged
     - +12.7
     - 0
     - +8.3 (FF)
     - as routed
     - 0
     - 8,677
   * - `2026-12-23-bench-exit <2026-12-23-bench-exit.rst>`_
     - ``cve_top``
     - bench on RTL, a failing run's exit status
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `2026-12-23-mutants <2026-12-23-mutants.rst>`_
     - both
     - bench, coverage and mutants on RTL, recorded
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `2026-12-23-eco-status <2026-12-23-eco-status.rst>`_
     - ``cve_top`` (release 1.1)
     - ECO on the finished 1.0 top, whole sign-off and release, PASS
     - +17.0
     - 0
     - +8.1 (FF)
     - as routed in 1.0
     - 0
     - 8,683
   * - `2026-12-24-port-pessimism <2026-12-24-port-pessimism.rst>`_
     - ``cve_top`` (release 1.1)
     - final stage rerun with restated output budgets, layout unchanged
     - +12.7
     - 0
     - +8.3 (FF)
     - as routed in 1.0
     - 0
     - 8,683
   * - `2026-12-24-port-pessimism <2026-12-24-port-pessimism.rst>`_
     - ``cve_cascade``
     - final stage rerun with restated output budgets, layout unchanged
     - +11.0
     - 0
     - +8.8 (FF)
     - as routed
     - 0
     - 9,536
   * - `2026-12-24-port-pessimism <2026-12-24-port-pessimism.rst>`_
     - ``cve_top``
     - late stages of 1.0 rebuilt with restated output budgets, not signed off
     - +12.9
     - 0
     - +8.2 (FF)
     - 11 edges at global route
     - 0
     - 8,642
   * - `2026-12-24-port-pessimism <2026-12-24-port-pessimism.rst>`_
     - ``cve_cascade``
     - late stages of 1.0 rebuilt, stopped at global route (finished with a trial pending row)
     - +10.9
     - 0
     - +8.9 (FF)
     - 1 edge at global route
     - 0
     - 9,631
   * - `2026-12-24-clock-power <2026-12-24-clock-power.rst>`_
     - ``cve_cascade``
     - finished database with clock gates on its idle registers
     - +9.5
     - 0
     - +6.0 (FF)
     - 0 at global route
     - 0
     - 9,594
   * - `2026-12-24-power-baseline <2026-12-24-power-baseline.rst>`_
     - ``cve_cascade`` / ``cve_top`` (release 1.1)
     - power, area and slack report on the release 1.1 sign-off layouts, the release 1.2 baseline; goals FAIL as they must
     - +15.9 / +17.0
     - 0
     - not run
     - not run
     - not run
     - 9,536 / 8,683
   * - `2026-12-24-route <2026-12-24-route.rst>`_
     - ``cve_top`` (release 1.1 RTL)
     - finished database, ``3941d60`` (macros paired by record half)
     - -4.8 at routing, +9.4 finished
     - -65.8 at routing, 0 finished
     - +8.9 (FF) at routing, +5.3 finished
     - 1 edge one track over at global route (3 before)
     - 0
     - 8,539
   * - `2026-12-24-release-1.2 <2026-12-24-release-1.2.rst>`_
     - ``cve_cascade``
     - release 1.2 record sign-off, OPEN (cell-area goal)
     - +10.0
     - 0
     - +4.7 (FF)
     - 2 edges at global route
     - 0
     - 9,322
   * - `2026-12-24-release-1.2 <2026-12-24-release-1.2.rst>`_
     - ``cve_top``
     - release 1.2 record sign-off, OPEN (levels)
     - +12.7
     - 0
     - +1.0 (FF)
     - 2 edges at global route
     - 0
     - 8,395
   * - `2026-12-24-hold-floor <2026-12-24-hold-floor.rst>`_
     - ``cve_cascade``
     - release 1.2 record sign-off at ``dbbba90``, OPEN (cell-area goal)
     - +13.2
     - 0
     - +5.7 (FF)
     - 0 edges at global route
     - 0
     - 9,315
   * - `2026-12-24-hold-floor <2026-12-24-hold-floor.rst>`_
     - ``cve_top``
     - release 1.2 record sign-off at ``dbbba90``, OPEN (levels, cell-area
       goal); own clock check failed (latest sink 647.4 ps)
     - +15.1
     - 0
     - +7.3 (FF)
     - 4 edges at global route
     - 0
     - 8,468
   * - `2026-12-24-hold-floor <2026-12-24-hold-floor.rst>`_
     - ``cve_top``
     - release 1.2 record sign-off at ``8e36e88`` (no area step), OPEN
       (levels, cell-area goal)
     - +11.3
     - 0
     - +6.2 (FF)
     - 4 edges at global route
     - 0
     - 8,840
   * - `2026-12-24-small-cells <2026-12-24-small-cells.rst>`_
     - ``cve_cascade``
     - release 1.2 sign-off at ``f1e7f75``, PASS (record run FAIL on the
       stale area row); own floor check open (hold excess 10.58 ps)
     - +13.0
     - 0
     - +5.5 (FF)
     - 0 edges at global route
     - 0
     - 9,146
   * - `2026-12-24-small-cells <2026-12-24-small-cells.rst>`_
     - ``cve_top``
     - release 1.2 record sign-off at ``f1e7f75``, PASS; own clock check
       open (partition pins 337.8 ps), own floor check open
     - +11.8
     - 0
     - +6.5 (FF)
     - 3 edges at global route
     - 0
     - 8,251
   * - `2026-12-25-pass-start <2026-12-25-pass-start.rst>`_
     - ``cve_top``
     - build at ``9a808fa`` (dispatch mend), finished; the recovery took
       its area step back (111 hold endpoints below their floors), not
       signed off; the flow's figures
     - +12.5
     - 0
     - +7.0 (FF)
     - 5 edges at global route
     - 0
     - 8,618
   * - `2026-12-25-pass-start <2026-12-25-pass-start.rst>`_
     - ``cve_cascade``
     - release 1.2 sign-off of the unchanged layout, PASS; own floor check
       open (hold excess 10.58 ps)
     - +13.0
     - 0
     - +5.5 (FF)
     - 0 edges at global route
     - 0
     - 9,146
   * - `2026-12-25-pass-start <2026-12-25-pass-start.rst>`_
     - ``cve_top``
     - release 1.2 record sign-off at ``beac22c``, PASS; own clock check
       open (8 port registers under 610 ps), own floor check open (hold
       excess 16.11 ps)
     - +10.6
     - 0
     - +4.8 (FF)
     - 5 edges at global route
     - 0
     - 8,241
   * - `2026-12-25-port-window <2026-12-25-port-window.rst>`_
     - ``cve_top``
     - build keeping the incremental route after repair (2 edges); the
       recovery took its area step back (dispatch's gated clock branch
       15 ps late), not signed off; the flow's figures; reverted
     - +12.5
     - 0
     - +8.1 (FF)
     - 2 edges at global route
     - 0
     - 8,622
   * - `2026-12-25-port-window <2026-12-25-port-window.rst>`_
     - ``cve_top``
     - release 1.2 record sign-off at ``8b456a9``, PASS; own clock check
       passes (port registers 614.7 to 629.0 ps), own floor check open
       (hold excess 15.31 ps)
     - +13.3
     - 0
     - +6.2 (FF)
     - 5 edges at global route
     - 0
     - 8,193
