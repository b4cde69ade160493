Bench exit status on a failing run
==================================

Release 1.0's testbench reported a miss only by its last line. ``finish_run``
printed ``BENCH FAIL: N errors`` and then called ``$finish``, so both the
sign-off's Verilator build and the project's simulator ended the run with exit
status 0. The sign-off reads the line and was not misled, but any script or
make target that judges a run by its status would have taken a failing run
as passing.

The fix follows the line with ``$fatal(1, "bench failed")``. The line stays
as it was, passing runs still end with ``BENCH PASS`` and ``$finish``, and
both simulators now end a failing run with status 1.

The failing run is the sustained workload with its watchdog cut to 3,000
cycles, which stops it long before its last tile. The sign-off's Verilator
binary (``signoff run signoff/cve_top.toml --only bench --out build/so_bench
-j 4``, built from ``tb/`` of this change) was run from the project's root::

    build/so_bench/bench/obj/bench +verilator+seed+1 +test=workload +seed=1 +max_cycles=3000 +period_ns=0.74

and the project's simulator with the command of ``tools/sim.mk``, seed 1, on
its file list in ``tb/`` with ``+test=workload +max_cycles=3000``. Both print::

    BENCH ERROR cycle 3000: watchdog: 3000 cycles
    RECORD and triangle of one slot accepted in one cycle: 0 times
    FIGURE cycles 3000
    BENCH FAIL: 1 errors

The Verilator run then prints ``%Fatal: cve_tb.sv:274: Assertion failed in
cve_tb.finish_run: bench failed`` and the simulator ``FATAL:
tb/cve_tb.sv:274: bench failed``. The same run on release 1.0's bench used
the sign-off's binary of the release build and that commit's ``tb/cve_tb.sv``.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0 bench
     - This change
   * - Verilator, failing run above
     - exit 0
     - exit 1
   * - Simulator, failing run above
     - exit 0
     - exit 1
   * - Verilator, ``+test=rules +seed=1``
     - (no such test)
     - exit 0, ``BENCH PASS``
   * - Simulator, the 11 runs of ``designs/cve_top.json``
     - not run
     - exit 0, ``BENCH PASS`` in each
   * - ``signoff run signoff/cve_top.toml --only bench``
     - PASS, 14 items (release build)
     - PASS, 15 of 15 items, 30 s

Not checked here: the gate-level runs of the sign-off (gatesim), which use the
same ``finish_run``.
