Release 1.1: cascade status ECO on the finished top
===================================================

Release 1.1 brings each partition's ``stat_busy`` to ``STATUS`` bits 7:4
through a two-flop synchronizer into ``pclk`` (interface, Cascade status;
plan, Release 1.1). The RTL and bench changes are the patches in ``eco/``,
and ``flow/eco_cascade_busy.tcl`` makes the change on the finished top of
release 1.0. The flow's own ECO stage (``flow/eco.tcl``) and finished stage
(``flow/final.tcl``) then run on it unchanged, with the settings of
``flow/config/cve_top_eco.tcl`` (no clock trim, setup repaired to the
stages' margin of 0 ps).

The trials below ran on a copy of the clean build of ``76c74ad`` (record
2026-12-23-signoff-release), whose late stages of both levels were run
again by make with the stage reports of ``ec10fdb`` and came out byte for
byte as before (``7_final.def``, ``7_final.v`` and ``7_final.spef``),
apart from the GDS, whose stream carries its write time.

The result was then built again from nothing: a fresh checkout of
``9788b1c`` (the sources of ``8bd5840`` and a record's wording) with an
empty build folder, from 23:20 UTC on 2026-12-23 to 03:00 the next
morning, at 8 layout threads::

    make -j2 signoff FLOW_THREADS=8 SYNTH_THREADS=4 SIGNOFF_JOBS=8   # 23:20 to 00:50
    make eco FLOW_THREADS=8 SYNTH_THREADS=4                          # 1 min 41 s
    make -j2 eco-equiv eco-checks SYNTH_THREADS=4
    make -j2 signoff-eco SIGNOFF_JOBS=8 ECO_SIGNOFF_OPTIONS=--record
    signoff run signoff/cve_top_eco.toml --release -j 8 --out build/release/cve_top_eco
    signoff run signoff/cve_cascade.toml --release -j 8 --out build/release/cve_cascade

Release 1.0 came out as signed off: both levels SIGNOFF PASS (30 and 31
checks), setup +16.92 ps at SS and hold +8.15 ps at FF at the top, +15.9
and +8.6 ps in the partition, 241,986 DRC markers in the stock rules as
before, and every own check passed. The ECO's figures below are this
run's; the first build's were the same in every figure shown.

Trials
------

The first trial placed no buffer at the partition pins. The ECO stage found
slew misses on the long read terms and a flow setup of +12.87 ps, below the
15 ps that the top's ECO keeps. It buffered the two long nets from the pins of
cascades 1 and 3 (they run from a hardened block's pin), cascade 1's with a
``BUFx2`` and a ``BUFx3``, resized one cell on a 1.0 path, and after the
route and extraction the crossing of cascade 1 missed its bound::

    435.9  435.9 ^ u_cascade1/stat_busy (cve_cascade)
    119.7  555.7 ^ load_slew34029/Y (BUFx2_ASAP7_75t_R)
    169.7  725.3 ^ load_slew34027/Y (BUFx3_ASAP7_75t_R)
     49.4  774.7 ^ cascade_busy_first_gate_1/Y (AND2x2_ASAP7_75t_L)
    -22.8  717.2   library setup time
           -57.5   slack (VIOLATED)

The ECO stage took its edits back, as it must. Two changes followed. The
script now puts a ``BUFx6f`` beside each pin, so that the partition's
output drives a short net and the long wire has a strong driver. The ECO's
configuration repairs setup only to the stages' margin, so that the
release 1.0 paths, which the sign-off passed at +16.9 ps, are not resized
for the flow's more pessimistic reading.

The second trial kept its edits: 34 cells of the script and 5 repair
buffers on the read terms and the reset synchronizer's output, 0 router
violations. Its sign-off failed ``parasitics`` on 19 nets, and ``power``
and ``ir`` stopped (``net u_apb_regs.g_busy_sync\[0\]...stage2$_DFF_P_ not
found``). The script had created the flops with the netlist's plain
brackets, where every 1.0 register keeps them escaped in the database. With
the names escaped the same checks passed.

Result
------

``make eco`` took 1 minute 41 seconds with the patched top's
resynthesis. The sign-off of ``signoff/cve_top_eco.toml`` with
``--record`` gave SIGNOFF PASS on 31 checks (``build/signoff/cve_top_eco``,
29 minutes at 8 jobs), and its row in ``runs/signoff.csv`` came out equal
to the first build's. The release run (``signoff run
signoff/cve_top_eco.toml --release -j 8``, ``build/release/cve_top_eco``,
90 minutes) gave SIGNOFF PASS on 32 checks with the same figures. Its
six faults each failed as they must: ``busy_sync_bypassed`` (22 errors)
and ``busy_bits_swapped`` (31 errors) in ``test=status``, the two hazard
faults in ``test=hazard``, the withdrawn register file in the netlist, and
the partition's root clock gate held open in idle power. The unchanged
partition's release run (``build/release/cve_cascade``, 17 minutes) gave
SIGNOFF PASS on 30 checks, setup +15.9 ps at SS and hold +8.6 ps at FF,
mutants 26 of 30 and 18 of 20 by the design's own bench (survivors 1, 6,
16, 17, 99 and 109; the extra bench kills 6 and 99, and does not count at
a release).
``make handoff handoff-bad handoff-eco handoff-eco-bad`` passed: 21 files
of the ECO'd top, and 18 reads by the sign-off and the own checks agreeing
with them.

Lines of the release run's log (``build/release/cve_top_eco.log``, times
in seconds from its start), and the partition's verdict::

    PASS  equiv        6 of 6 items passed, 190 s
    PASS  crossings    8 of 8 items passed, 253 s
    PASS  frozen       4 of 4 items passed, 323 s
    PASS  slack        42 of 42 items passed, 345 s
    PASS  coverage     5 of 5 items passed, 349 s
    PASS  rtl          7 of 7 items passed, 704 s
    PASS  lvs          7 of 7 items passed, 799 s
    PASS  routing      6 of 6 items passed, 1132 s
    PASS  mutants      2 of 2 items passed, 1325 s
    PASS  drc          3 of 3 items passed, 1858 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       6 of 6 items passed, 3551 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS cve_top_eco: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS cve_cascade: 30 passed; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (sign-off of ``76c74ad``)
     - Release 1.1 (ECO sign-off)
   * - Setup, func, SS / FF
     - +16.92 / +153.92 ps
     - +16.96 / +154.34 ps
   * - Hold, func, SS / FF
     - +20.98 / +8.15 ps
     - +20.98 / +8.15 ps
   * - Setup, shift, SS / FF
     - +198.95 / +465.25 ps
     - +191.60 / +423.68 ps
   * - Hold, shift, SS / FF
     - +20.98 / +8.15 ps
     - +20.98 / +8.15 ps
   * - Crossings from the pins (flow, SS)
     - none
     - +190.8 to +224.2 ps against 717 ps
   * - Port skew, clk / pclk
     - 7.6 ps / not read
     - 7.8 ps / 4.2 ps
   * - Router violations, routing check
     - 0, 0 of 66,867 nets open
     - 0, 0 of 66,906 nets open
   * - DRC
     - pass, 241,986 markers in the 17 rules that stock blocks break
     - pass, 242,044 markers in the same rules
   * - LVS
     - pass, 0 shorts, 0 of 753 ports unlabelled
     - pass, 0 shorts, 0 opens of 66,908 nets
   * - Frozen (pins, pin order, outline, placement)
     - not judged
     - 0 changes each
   * - Cells added, moved, resized, removed
     -
     - 39, 0, 0, 0
   * - Nets rerouted
     -
     - 75
   * - Standard cells, area
     - 63,333, 8,676.8 um2
     - 63,372, 8,682.8 um2
   * - Static drop, power
     - 1.45%, 478.25 mW
     - 1.45%, 478.25 mW
   * - Mutants, all / control
     - 27 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - Lines, branches
     - 100%, 99.6%
     - 100%, 100% (the counter's saturation arms excluded)

Equivalence proves the ECO's netlist equal to the resynthesized patched RTL
(9,772 registers, 296 outputs) and to the patched RTL (9,406 registers by
proof, the rest by 64 random runs of 20,000 cycles, as for 1.0), and
``make eco-equiv`` proves it equal to the patched RTL with the project's
equivalence tool. The crossings check finds the four new crossings under
their entry and none unlisted.

Own checks on the ECO'd engine, with the partitions as signed off:

- Flat timing: func setup +15.57 ps at SS and +154.21 at FF, hold +19.52
  and +8.14 ps; shift setup +196.00 and +463.84 ps, hold +19.52 and +8.14.
  The broken case fails as it must.
- Clock through the hierarchy: every row passes with the figures of 1.0
  (port registers 611.3 to 622.8 ps, latest sink 634.5 ps, spread 69.6 ps).
  The broken case fails as it must.
- Scan shift through all 40 chains with the ECO's chain list (43,167
  flops, 0 out of place), Vt mix 5.1% SLVT, reset from X on the patched
  RTL (8 seeds from X and from a random start).
- Idle power: 3.33 mW idle against 57.07 mW busy in the standard cells,
  5.84% against the 15% limit, as in release 1.0 (``build/eco/power``).

Estimate against result
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Hand estimate (plan)
     - Result
   * - Cells added
     - 34 of the script, up to 10 repair buffers
     - 34 and 5 (goal 34 to 44)
   * - Cells moved
     - 0
     - 0
   * - Nets rerouted
     - about 59 of the script, two for each repair buffer
     - 59 routed by the script, 75 by the sign-off's count (goal at most
       79)
   * - Longest new wire
     - 193 um, from the pins of cascades 1 and 3
     - the same route, its crossing the worst at +190.8 ps
   * - Crossing delay
     - 590 to 660 ps unbuffered
     - 774.7 ps with the repair's two small buffers (first trial), 533.6
       ps with the pin buffer
   * - Clock leaf
     - 31 sinks, within 60 ps at TT
     - no clock pin over 60 ps (worst 47.6 ps elsewhere)

The unbuffered estimate left out the slew of the partition's output into
33 fF, which the design review also found (C3).

What failed or went unchecked
-----------------------------

- DRC: the sign-off runs its deck on a draw of 250 of the die's 1,247
  windows. ``make eco-drc-windows`` counts the new cells in the drawn
  windows: 22 of 39 in the sign-off's and the release's draw, 18 in a
  second draw (``signoff run ... --only drc --seed 2``, PASS, 236,732
  markers in the stock rules), 24 in the two together. The four read
  gates, five select gates and four merge gates near the APB pins (x about
  8 um) and the pin buffers of cascades 1 and 2 lay in neither draw, so no
  deck has looked at them; their wires were checked by the routing check
  and the router, which found no violation on any net.
- The flow's GDS stream writes its time into the file, so any rerun of the
  stream changes the GDS's hash, and the sign-off runs that judged the old
  file then no longer match (the levels check and ``make handoff`` say so).
  It is left as it is in this release.
- Flow and sign-off still differ at the output ports by 32 to 55 ps of
  setup, the flow the more pessimistic (run record
  2026-12-23-port-reference).
- ``test=status`` bounds each cascade's busy level from the commands and
  drain beats at the ports, since the sign-off takes no bench that reads
  inside the design; it does not compare a bit with the partition's
  ``stat_busy`` itself (design review C4).
