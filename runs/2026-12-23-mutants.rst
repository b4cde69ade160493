Surviving mutants and the counter's saturation arms
===================================================

Release 1.0's sign-off left 4 of 30 drawn mutants alive in the partition (2
of 20 in control logic), 3 of 30 at the top, and the two saturation arms of
``cve_apb_regs_counter`` uncovered at the top (520 of 522 branches). The
mutant draw comes from the RTL, which is unchanged, so the same mutants came
back in these runs.

The new bench run ``+test=rules`` (``tb/cve_tb_rules.sv``) checks the
transfer's shortest ``STATUS.busy`` and the earliest end of
``STATUS.core_wait`` after ``rst_n``, both as ``doc/interface.rst`` now gives
them, and sends stray commands in every cascade. In the partition's extra
bench it also checks each cascade's ``stat_busy`` at the instance's port. A
first try put that check in the design's own bench, and the sign-off's design
check failed it (``fail bench/inside: 4 places where the bench reaches inside
the design``), so it moved to an ``[[extra_bench]]`` of
``signoff/cve_cascade.toml``, which counts for coverage and mutation but not
at a release.

Before each sign-off run, the new test was tried by hand on each survivor,
on Verilator builds of the release's mutated netlists with this bench:
mutants 6, 99 (partition), 7 and 14 (top) failed it, and 1, 16, 17, 109 and
18 passed it. The plan's Checks give the reason for each one that stays.

The saturation arms are excluded from the top's coverage, with the reason in
``signoff/cve_top.toml`` and the plan.

Both levels ran ``signoff run signoff/LEVEL.toml --only bench,coverage,mutants
--record -j 4`` (out folders ``build/so_rec_cascade`` and
``build/so_rec_top``). Each wrote its 11 recorded figures to
``runs/signoff.csv``, all of them bench figures equal to the committed ones,
so the file did not change. The mutants check took 356 s in the partition and
568 s at the top, coverage 117 s and 163 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - These runs
   * - Partition mutants, all
     - 26 of 30 (86.7%)
     - 27 of 30 (90%), 86.7% by the design's own bench
   * - Partition mutants, control
     - 18 of 20 (90%)
     - 19 of 20 (95%), 90% by the design's own bench
   * - Partition lines, branches
     - 445 of 445, 255 of 255
     - 445 of 445, 255 of 255
   * - Top mutants, all
     - 27 of 30 (90%)
     - 29 of 30 (96.7%), also by the design's own bench
   * - Top mutants, control
     - 20 of 20
     - 20 of 20
   * - Top lines, branches
     - 977 of 977, 520 of 522
     - 975 of 975, 518 of 518, with 4 points (lines 17 and 18) excluded
   * - Bench items passed (top, partition)
     - 14, 13
     - 15, 14

Still open: top mutant 18 and partition mutants 1, 16, 17 and 109 stay as
survivors. The ``stat_busy`` check does not bind at a release until release
1.1 brings those bits to ``STATUS``. The gate-level runs and the release
runs were not repeated.
