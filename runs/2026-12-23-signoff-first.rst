First whole sign-off of both levels
===================================

Both levels were built from clean worktrees of the commits named below
(``make signoff-cve_cascade`` and ``make signoff-cve_top``, 6 layout threads,
the sign-off at 6 to 8 cores) and run through every check of ``signoff run``.
Figures are the sign-off's own unless a row says otherwise.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Verdict
     - Failed
     - Setup SS (ps)
     - Hold FF (ps)
     - IR drop
     - Port skew SS (ps)
   * - ``d6b88c0``
     - first run
     - FAIL
     - structure, ir
     - +5.8
     - +9.0
     - 1.79% (VDD)
     - 12.8
   * - ``d285634``
     - M5 straps over the depth macros, unread inputs allowed
     - stopped after ir
     - ir
     - pass
     - pass
     - 1.16% (VDD)
     - not run
   * - ``94d56db``
     - core M5 straps at 2.7 um
     - FAIL
     - slack
     - -3.3
     - +9.3
     - 0.59%
     - 35.6
   * - ``3afa539``
     - repair 10 ps above the clock
     - FAIL
     - clocks
     - +5.4
     - +8.3
     - 0.59%
     - 41.2

The first run failed on two counts. Structure found 35 inputs that nothing
reads: record bits 255:223, which the record format reserves, and the tile
command's cascade field, which only steers a command at the top. They are
now listed under ``[[allow]]`` with that reason. The static drop reached
1.79% on VDD and 1.68% on VSS against 1.0%, at the depth macros' pins::

    fail drop/VDD: 1.7883 % (at most 1), 12.5 mV at u_depth.g_slice[4].u_ram_a.u_macro (34.9, 13.92)

The sign-off gives each depth macro 8.1 mW, the kit view's own 6.6 mW
(1.345 pJ a clock edge on ``rclk`` and ``wclk``) plus the specification's
1.5 mW, so the twelve macros draw 97.6 of the partition's 108 mW. The plan
had estimated 45.5 mW for the whole partition. At the core's 5.4 um strap
pitch only one or two M5 straps crossed each macro, and one M4-M5 via
carried 1.18 mA of a macro's 11.6 mA. M5 straps at 1.08 um over each macro
took the macro drop below 1%, and the worst point moved to a row end beside
a macro clock buffer, fed from a strap 5.4 um away on one side only (8.1 mV,
1.16%). With the core's M5 straps at 2.7 um the worst drop is 4.1 mV
(0.59%).

The denser M5 cost the transform's paths 5 to 8 ps in routing, and setup at
SS missed by 3.3 ps on two endpoints. With repair aimed 10 ps above the
clock it passes at +5.4 ps. The last run then failed only the port skew at
SS: two of 712 port registers arrive more than 37 ps from the mean
(``command_seen`` at 311 ps against a mean of 270 ps). The tree's spread
over all sinks rose from 23 ps in the first run to 46 and 49 ps once the
core grid was denser, and the port skew moves by about 5 ps between runs.
The miss is listed in ``signoff/pending``.

Everything else passed on ``3afa539``: DRC (0 violations; 20,913 markers in
the twelve rules that stock blocks break too are not judged by the
sign-off), LVS, routing (0 violations, opens or shorts), equivalence with
the synthesized netlist and the RTL, the bench on RTL and both netlists,
coverage (453 of 453 lines, 262 of 262 branches), mutants (26 of 30, 18 of
20 in control logic), crossings, structure, grid, power (108.5 mW at TT on
the workload run) and the drop. The sign-off's DRC ran on 40 of the die's
196 windows, as it does for a die of this size.

Top
---

The top's first whole run, on commit ``8502fd3`` and the partition views of
the run above, passed 27 checks and failed three:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ir
     - 2.83% (VDD) and 2.64% (VSS) against 2.0%, at the partitions' pins
   * - levels
     - the partition's own run says FAIL (its port skew)
   * - record
     - ``runs/signoff.csv`` had no row for ``cve_top`` yet

Setup at SS was +8.3 ps, hold at FF +0.3 ps, shift setup +185 ps. DRC found
no violation (the deck ran on 250 of the die's 1,247 windows; 227,328
markers lie in the seventeen rules that stock blocks break too), and LVS,
routing, equivalence, crossings (now listed: the handshake synchronizers,
both resets and the held configuration and counters), structure (the 125
reserved input bits allowed), coverage (989 of 989 lines, 527 of 529
branches), mutants (27 of 30, 20 of 20 in control logic), the bench, gate
simulation, the clocks check (port skew 24.0 ps) and the sustained-rate goal
(4.0 of 4 samples a cycle) passed. The engine drew 478.8 mW at TT on the
workload run.

Before this run the top's bump sites stood 60 um apart per rail, and a
layout-only run (``--only drc,lvs,power,ir,routing``) on that grid read
3.88% (VDD) and 4.24% (VSS). The plan sized the grid for 45.5 mW a
partition, and each partition draws 108.5 mW at sign-off, most of it in
the depth macros. Bump sites every 40 um took the drop to 2.83%. The rest
lies mostly along the M7 straps over the partitions, which stood every
10.8 um; commit ``87a462c`` puts them every 2.7 um over the partitions.

A first try at the insertion that design review S2 asks for (delay chains
to 623 ps at our sinks and 252 ps at the partition pins) met the top's own
spread (44.2 ps) but spread the engine's sinks over 136 ps and failed
setup at SS by 9.2 ps on 50 input-port paths, so the flow leaves the
chains off (see Clocks in the plan).

Final runs
----------

The partition's clock was mended in the tree stage (commit ``c6c7189``):
the two registers on the ungated clock (the gate's enable register and the
reset hold) now hang on the net of their buffer chain nearest the gated
registers' mean, and the port skew at SS fell from 41.2 to 20.0 ps. The
top's M7 straps over the partitions went to 2.7 um (``87a462c``) and its
repair keeps 5 ps of hold margin (``f14d434``). On the layouts of
``f14d434``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cve_cascade``
     - ``cve_top``
   * - Verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks (run ``so_top2``)
   * - Setup at SS, functional / shift
     - +7.0 ps / +6.73 ns
     - +33.6 ps / +227 ps
   * - Hold at FF
     - +9.5 ps
     - +8.4 ps
   * - Port skew at SS
     - 20.0 ps
     - 13.8 ps
   * - Static drop
     - 0.60%
     - 1.45%
   * - Power at TT, workload run
     - 108.5 mW (97.6 mW in macros)
     - 478.9 mW over the engine
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - Finished cells, utilization
     - 66,407, 68.9%
     - 63,952, 81.8%

Excerpts::

    SIGNOFF PASS cve_cascade: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    PASS  ir           2 of 2 items passed
        drop/VDD 0.60314 % (at most 1), 4.22 mV at macro_clock13476 (40.5, 26.19)
    PASS  clocks       port_skew/func/SS/clk 0.020019 ns (at most 0.037)
    SIGNOFF PASS cve_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  ir           drop/VDD 1.4527 % (at most 2), 10.2 mV at u_cascade0 (68.256, 212.08)
    PASS  levels       cve_cascade: build/signoff/cve_cascade/report.json says PASS

The first whole run of the top on these layouts started while the
partition's run was still going, so the partition's report did not exist
when the top's power check ran. That run took the partitions at their
Liberty power, read 44.9 mW and a drop of 0.55%, and failed levels because
its configuration named the partition's GDS by its hand-off copy. Its other
figures equal the rerun's. The rerun (``so_top2``) named the partition's
GDS where the partition's run had judged it (``37ba801``) and started after
that run had ended; its power includes each partition's 108.5 mW.

The project's own checks on the sign-off's layouts and extraction
(``make signoff``'s part, run on the same build):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, functional
     - setup +7.0 ps and hold +21.1 ps at SS; setup +173.8 ps and hold
       -2.41 ps (3 endpoints) at FF
   * - Flat timing, shift
     - setup +226.7 ps and hold +21.1 ps at SS; setup +467.1 ps and hold
       -2.41 ps at FF on the same paths
   * - Clock through the hierarchy
     - latest sink 506.0 ps, partition pins 164.4 to 172.9 ps, pin to sink
       at most 325.4 ps, engine skew 62.1 ps, partition spread 43.8 ps, top
       spread 35.3 ps; port registers 470.7 to 493.7 ps (S2 window missed)
   * - Idle power
     - idle 3.33 mW against busy 57.75 mW of standard-cell power, 5.77%
       (limit 15%); the whole engine's netlists, activity from the workload
       run's own windows

The flat hold miss is on scan-input paths (worst ``scan_in[35]`` into a
crossbar shadow register's scan input). The flat session's port budgets
count from the engine's mean clock arrival, which it finds at a partition
register (241 ps at FF), while the top's sign-off counts from its own port
registers near 283 ps and passes the same paths. Both misses stand in
``signoff/pending``. The broken cases of the flat check (clock cut to
700 ps) and of the idle-power check (each partition's root gate held open:
idle 33.32 mW against busy 57.75 mW, 57.7%) failed as they must on this
build; the idle-power pair took 60 minutes. The broken clock case ran here
with its previous expectation (a stale row for the partitions' spread,
which now fails on the flow's extraction) and did not match; with the
expectation moved to the top's spread (``9a158e0``) it passes in the CI
run of ``63ca108``.
