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
