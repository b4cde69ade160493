Clean sign-off and release 1.0 of 76c74ad
=========================================

One ``make -j2 signoff`` (8 layout threads, sign-off at ``-j 8``,
``SIGNOFF_OPTIONS=--record``) ran from a fresh clone of ``76c74ad`` with an
empty build, from 12:59 to 14:14 (75 minutes). Both levels gave SIGNOFF
PASS, and every own check passed with its broken case failing. The make
itself ended with exit 2, because its closing step compared the verdict
lines exactly and the sign-off writes more after the verdict. That step is
fixed in ``293b01a`` (``make signoff-verdict``), which exits 0 on this run's
verdict files and 2 on a FAIL line. The release runs
(``signoff run LEVEL.toml --release``, each into ``build/release/LEVEL``)
and ``make handoff`` followed on the same build.

The partition's layout came out byte for byte as in ``cc99e42`` (its ECO
had nothing to repair). The top's differs from it only by the ECO of
``0189fe3`` (run record 2026-12-23-eco-setup): 623 hold buffers instead of
654 and 11 cells resized for setup. The clock trim is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cve_cascade``
     - ``cve_top``
   * - Verdict
     - SIGNOFF PASS, 29 checks; release PASS, 30 checks
     - SIGNOFF PASS, 30 checks; release PASS, 31 checks
   * - Setup at SS
     - +15.9 ps
     - +16.9 ps (``tri_data[23]`` into ``u_tri_setup.entry_vertices[7]``),
       from -2.17 ps in ``cc99e42``
   * - Hold at FF
     - +8.6 ps
     - +8.1 ps
   * - Port skew at SS (limit 37 ps)
     - 10.0 ps
     - 7.6 ps
   * - Static drop (limit 1% and 2%)
     - 0.65% (VDD), 0.63% (VSS)
     - 1.45% (VDD), 0.77% (VSS)
   * - Power at TT
     - 108.4 mW
     - 478.3 mW over the engine
   * - Cells finished, cell area
     - 65,251, 9,536 um2
     - 63,333, 8,677 um2
   * - Utilization at the scan stage
     - 62.1%
     - 80.2% (partitions as macros)
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 99.6%
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 27 of 30, 20 of 20
   * - Global route after repair
     - no edge over the reserve
     - 10 edges one track over (listed), 0 router violations

Excerpts::

    SIGNOFF PASS cve_cascade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS cve_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    PASS  slack        42 of 42 items passed, 402 s
    PASS  clocks       16 of 16 items passed, 844 s
    PASS  ir           2 of 2 items passed, 828 s
    SIGNOFF PASS cve_cascade: 30 passed; not applicable: frozen, antenna, rebuilt, levels    (release)
    PASS  faults       4 of 4 items passed, 3651 s                                                   (top release)
    PASS  record       27 of 27 items passed, 0 s                                                     (top release)
    SIGNOFF PASS cve_top: 31 passed; not applicable: frozen, antenna, rebuilt                     (release)

The top's release ran from 15:00 to 16:29, most of it in the faults check,
whose four planted faults (the withdrawn macro in the netlist, a newer
fetch not held, a same-cycle record not marked, and the partition's root
clock gate held open, which runs at a release only) each failed its check
or test and passed without the fault. The partition's fault (the drain's
clear depth taken unlatched) passed the same way in its record and release
runs. That check notes that its copies of the project leave
out 162 built files over 1 MB, because the project is over 3 GB.

The project's own checks on the sign-off's layouts and extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock through the hierarchy
     - PASS: port registers 611.3 to 622.8 ps (0 of 468 outside 610 to
       640), latest sink 634.5 ps, partition pins 300.9 to 326.4 ps, pin to
       sink at most 299.3 ps, spread 69.6 ps over the engine, 39.3 ps over
       the top, 33.1 ps in each partition; broken case fails (latest sink
       921.5 ps)
   * - Flat timing
     - PASS: func setup +15.57 ps at SS, +153.97 ps at FF; hold +19.52 ps at
       SS, +8.14 ps at FF; shift setup +198.52 ps at SS; broken case fails
       (-24.43 ps at a 700 ps clock)
   * - Idle power
     - PASS, 5.84% (3.33 of 57.07 mW); broken case fails at 58.73%
   * - Vt mix
     - PASS, SLVT 32.0% in the partition and 5.1% in the top; broken case
       fails at 40%
   * - Utilization
     - PASS, 62.1% at the scan stage; broken case fails at 50.1%
   * - Scan shift
     - PASS, 8 chains of the partition and 40 of the top; broken case
       fails
   * - Reset from X
     - PASS; broken case fails

Hand-off
--------

``make handoff`` took 46 s and wrote both levels' views under
``build/handoff`` with their manifests::

    handoff_gds PASS: cve_cascade placed 4 times in cve_top, 726169 shapes and 1010268 instances in its cell, the same as in its own GDS
    handoff PASS cve_cascade: 21 files match the manifest, and 21 reads by the sign-off and the own checks agree with them
    handoff PASS cve_top: 20 files match the manifest, and 17 reads by the sign-off and the own checks agree with them
    handoff-bad PASS: the check failed on the tampered SDC, as it must

Each manifest names commit ``76c74ad`` and the record run of its level
(verdict PASS). ``runs/signoff.csv`` is the one that the record runs wrote.

Open after this run: the top's global route keeps 10 gcell edges one track
over its reserve after repair (listed as ``cve_top-route-overflow``; the
detailed route ends with 0 violations).
