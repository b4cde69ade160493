Clean sign-off of cc99e42
=========================

One ``make -j2 signoff`` (8 layout threads, sign-off at ``-j 8``,
``SIGNOFF_OPTIONS=--record``) ran from a fresh clone of ``cc99e42`` with an
empty build, from 08:49 to about 10:25. It ended with exit 2: the partition
passed and the top failed on setup by 2.17 ps. The partition's release run
(``signoff run signoff/cve_cascade.toml --release``) passed on the same
layouts afterwards. The top's release was not run, since its sign-off does
not pass. Two earlier starts of this run were stopped: one because the
withdrawn-macro fault ran with the partition before a top netlist existed,
and one because ``--record`` and ``--release`` cannot share a run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cve_cascade``
     - ``cve_top``
   * - Verdict
     - SIGNOFF PASS, 29 checks; release PASS, 30 checks
     - SIGNOFF FAIL, 29 passed, slack failed
   * - Setup at SS
     - +15.9 ps
     - -2.17 ps on 2 of 22,016 endpoints (``tri_data[3]``, ``tri_data[0]``)
   * - Hold at FF
     - +8.6 ps
     - +8.1 ps
   * - Port skew at SS
     - 11.5 ps
     - 7.5 ps
   * - Static drop
     - 0.65%
     - 1.45% (VDD), 0.77% (VSS)
   * - Power at TT
     - 108.4 mW (97.6 mW in the depth macros)
     - 478.2 mW over the engine
   * - Cells, utilization
     - 65,251 finished, 68.3%; 62.1% at the scan stage
     - 63,364 finished
   * - SLVT share
     - 32.0%
     - 5.1%
   * - Coverage, mutants
     - 100%, 100%; 26 of 30, 18 of 20
     - see the top's report
   * - Global route after repair
     - no edge over the reserve
     - 10 edges one track over (listed), 0 router violations

Excerpts::

    SIGNOFF PASS cve_cascade: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF FAIL cve_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, record
    fail setup/func/SS: -0.00217 ns (at least 0), tri_data[3] to u_tri_setup.entry_slot_q[3]$_DFFE_PP_/D; 2 of 22016 endpoints miss

The project's own checks on the sign-off's layouts and extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock through the hierarchy
     - PASS: port registers 611.7 to 622.8 ps (0 of 468 outside 610 to
       640), latest sink 634.5 ps, partition pins 300.6 to 326.4 ps, pin to
       sink at most 299.3 ps, engine spread 69.8 ps; broken case fails
   * - Flat timing
     - func SS setup -2.68 ps on the same 2 input paths (FAIL); func FF,
       shift SS and shift FF pass, FF hold +8.14 ps; broken case fails
   * - Idle power
     - PASS, 5.84% (3.33 of 57.06 mW); broken case fails at 58.74%
   * - Vt mix, utilization, scan shift (40 chains), reset from X
     - PASS, each broken case fails

Hand calculation on the input path ``tri_data[5]`` at SS (sign-off's
parasitics): the budget counts from the reference register
``u_cmd_dispatch.g_fifo[0].u_fifo.entries[5][15]``, whose late arrival is
616.2 ps, 159.3 ps of it in the common delay. The capture register's early
arrival is 541.2 ps past the edge (1281.2 - 740), with 881.2 - 740 =
141.2 ps in the same stages. The 18.1 ps between the two readings of the
shared stages is the 5% derate taken twice, and the timer credits none of
it (reconvergence pessimism 0.0) because the launch is a port delay, not a
register. The output path ``drain_data[7]`` gets no credit either, but its
budget leaves 166 ps. At FF the input path holds by 34.1 ps and the output
path by 67.1 ps. The common delay therefore costs the input ports about
0.1 of its length at SS, and the ECO clock trim took the rest of the
margin (+13.7 to +0.95 ps on the flow's extraction).

Open: the top's setup (2.17 ps, two input paths), the top's release run,
``make handoff`` on these layouts, and the top's residual global-route
overflow.
