Pass starts back to back in the dispatch, and the top laid out again
===================================================================

A cascade's start of pass p+1 that stood right behind its start of pass p
in its command queue was offered with pass p's set. This record gives the
bench run that shows it, the RTL mend, the new layout of the top that the
mend needed, the two flow changes that the new layout asked for, and the
sign-off. Builds ran with 6 threads.

The failing run
---------------

The locked bench has ``test=passes``: pass p in three cascades, a commit of
a new set, then the fourth cascade's last start of pass p and its start of
pass p+1 on consecutive cycles of the command port, in eight rounds with
the late cascade at random. The top's bench takes it as ``+test=passes
+seed=1``. The bench allows twelve runs, so ``+test=random +seed=2`` moved
to an extra bench of its own, which counts for coverage and mutants but not
at a release. On the RTL of ``277a780`` (``signoff run --only
lock,design,bench``)::

    OPEN  bench        15 of 16 items passed, 31 s
            fail run/test=passes,seed=1: BENCH FAIL: 33 errors, after: BENCH ERROR
            cycle 2121: cascade 3 tile (33,3) serial 4 block 0 sample 0: depth 9456da,
            expected 0b6c2f

Cause and mend
--------------

In ``cve_cmd_dispatch``, ``pass_ok`` and ``pass_open`` read the registered
``applied`` mask. In the cycle in which the partition takes cascade 3's
start of pass p, the mask does not hold it yet, so the start of pass p+1 at
the head of the same FIFO pops in that cycle and is offered with
``cfg_*`` still at pass p's set; ``fix_now`` never runs ahead of it. One
cycle later the mask is full and clears, which drops the take of the second
start, and the cascade's next start is let through without waiting for the
next set.

Both now read ``applied | taken_pass``, and the clear keeps the takes of
its own cycle (``applied <= (&applied ? 0 : applied) | taken_pass``). The
clock gate's ``&applied`` term stays as it was: it clocks the clear, and a
take in the same cycle has its offer valid, which already enables the
gate. With the mend, every bench run passes, ``test=passes`` included.

The top laid out again
----------------------

The mend changes the top's RTL only, so the top was built again from
synthesis at ``9a808fa``. The build folder had been lost, so the partition
was built again too, from the same inputs as at ``f1e7f75``: its
synthesized netlist was byte-equal before and after the mend, its reports
gave ``f1e7f75``'s figures (64,386 cells, 9,145.7 um2), and its whole
sign-off run gave SIGNOFF PASS with setup +12.97 ps and hold +5.50 ps,
matching ``runs/signoff.csv``. The top's recovery then lost its area
step::

    recover_routed      20367 changed, setup -30.34 ps, hold 5.62 ps, 8159.1 um2
    Recovery clock before the trim: sinks 618.9 / 632.4 / 652.8 ps  ports 620.1 / 628.6 / 643.1 ps
    Recovery clock after the trim:  sinks 613.5 / 626.5 / 655.9 ps  ports 614.6 / 621.0 / 645.4 ps
    Recovery loss: 111 endpoints below their floors, first hold at
        u_param_buffer.g_bank[0].u_low.u_macro/wd_in[81] (8.237)
    Recovery: the area step misses a floor after routing, and is taken back

and the top ended at 8,618.2 um2 against its goal of 8,422 um2. A trial on
the build's ECO layout that printed the latest sinks after the area step's
routing found every one of the 8,879 sinks later by over 5 ps, and the
latest on the dispatch's gated branch (``clkbuf_leaf_20__011888_``, below
``u_cmd_dispatch.u_clock_gate``) at 652.8 ps against 631.2 ps. Walking that
branch from the port on both layouts put the first 9 ps on the trunk ahead
of the clock gate, every stage a little slower, and the rest on the gated
branch's long nets (134 um and 161 um), whose own wires kept their
length, so the new wires beside them add the load. The one restore turn
then upsized the leaf buffer to ``BUFx12f``, whose routing moved its input
net, and the sink came out later still.

The restore now runs in turns, each on the routed result of the last
(``recover_clock_turns``, 6 at the top), and ``recover_hold_mends`` goes
from 50 to 200. The trial on the same ECO layout, and the build after it,
gave:

.. list-table::
   :header-rows: 1

   * - After turn
     - Buffers resized
     - Sinks (min / mean / max, ps)
     - Port registers (ps)
   * - 1
     - 101
     - 613.5 / 626.5 / 655.9
     - 614.6 to 645.4
   * - 2
     - 37
     - 610.0 / 624.9 / 648.1
     - 611.1 to 637.7
   * - 3
     - 25
     - 611.3 / 621.7 / 641.3
     - 612.4 to 628.9
   * - 4 to 6
     - 15, 4, 2
     - 611.3 / 621.5 / 639.4
     - 612.4 to 628.9

The routed repair left 70 hold endpoints below their floors, which took an
``HB1xp67`` each, and the area step held::

    recover_repaired        0 changed, setup 13.04 ps, hold 7.05 ps, 60379 cells, 8237.2 um2
    recover_hold_mended    70 changed, setup 13.04 ps, hold 8.13 ps, 60449 cells, 8241.3 um2
    recover_finished        0 changed, setup 12.51 ps, hold 8.13 ps, 60449 cells, 8241.3 um2, SLVT 2.2%
    recover_clock_finished  sinks 609.4 / 619.0 / 635.2 ps  ports 610.5 / 617.3 / 626.1 ps
                            partition_pins 314.4 / 315.7 / 317.8 ps

The last turns resize a few buffers without moving the window, so the stage
spends about 6 minutes more than it needs. The partition runs none of the
changed code; its recovery, run again with the new script in a folder of
its own, wrote a database and extraction byte-equal to the build's.

Sign-off
--------

Whole runs (``signoff run``), the partition's on its unchanged layout and
the top's recorded (``--record``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cve_top``, ``f1e7f75``
     - ``cve_top``, ``beac22c``
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - Setup at SS, hold at FF
     - +11.76 ps, +6.47 ps
     - +10.61 ps, +4.82 ps
   * - Cell area (goal 8,422 um2)
     - 8,250.7 um2
     - 8,241.3 um2
   * - Cells, over the engine
     - 60,840, 261,277
     - 60,449, 259,991
   * - Static drop, power at TT
     - 1.41%, 466.5 mW
     - 1.41%, 466.4 mW
   * - Mutants, coverage
     - 29 of 30, 20 of 20; 100%
     - 29 of 30, 20 of 20; 975 of 975 lines, 516 of 516 branches
   * - Global route overflow
     - 3 edges
     - 5 edges

The top's release run (``signoff run --release``) on the same layouts
ended SIGNOFF PASS, 31 passed, its faults check with 6 faults.
``cve_cascade`` ended SIGNOFF PASS, 30 passed, with setup +12.97 ps and
hold +5.50 ps, and its record check matched ``runs/signoff.csv``.

The own checks on the sign-off's layouts (``make signoff``'s targets, run
on these runs):

- Clock through the hierarchy: latest sink 633.3 ps, partition pins 315.8
  to 319.7 ps (337.8 ps on ``f1e7f75``), skew 41.8 ps, all within their
  limits. Eight port registers (``u_tri_setup.entry_vertices``) stand at
  608.6 to 609.3 ps against the window's 610 ps, and the rest up to
  626.5 ps; the flow's extraction reads 610.5 ps at the earliest. They
  are listed as ``cve_engine-clock-port-registers``. The broken case now
  fails only on the pin that it delays, as it must.
- Floors: the top's setup excess is 6.73 ps (floor 12.5 ps). Its hold
  excess is 16.11 ps, again on bank 1's high SRAM write data, and stays
  listed. The partition's figures are those of ``f1e7f75``.
- Flat timing passes in both modes at SS and FF (func setup +12.91 ps at
  SS, hold +4.81 ps at FF). Scan shift on the
  sign-off's netlists passes through all 8 and 40 chains (8,351 and
  43,167 flops), and its broken case fails.
- Power report against release 1.1 (``make power-report``, engine standard
  cells at TT): leakage 0.952 mW busy (74.6%) and 1.240 mW idle (76.1%),
  full load 43.52 mW (76.1%), idle over full load 7.15%, cell area 95.90%
  and 94.91%, SLVT 24.6% and 2.2%; every goal passes. The idle-power check
  reads 3.11 of 43.42 mW (7.16%).
- Equivalence of both finished netlists with the RTL: EQUIVALENT. The hand-off
  wrote 21 and 20 files, each matching its manifest, and the memory change
  record regenerated from the layouts equals the committed one.

A clean clone of ``5682ff9`` (``.ci/run``, with a build folder of its own
and an empty ``HOME``) passed in 57 minutes, and its recovery stages ended
with the same figures at both levels (the top at 8,241.3 um2, setup
12.51 ps and hold 8.13 ps on the flow's extraction, its latest sink at
635.2 ps).

Not run or left open
--------------------

- Eight port registers stand under 610 ps at sign-off, and the top's hold
  excess stays above its floor; both are listed in ``signoff/pending``.
  Mending the first needs another build of the top, which was not run.
- The global route of this top keeps 5 gcell edges over their reserve,
  listed; the detailed route ends with 0 violations.
- The partition's release run was not repeated, since its layout did not
  change.
