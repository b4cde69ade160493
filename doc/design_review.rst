Shebelle-CVE design review
==========================

The plan was reviewed twice from the requirements and the plan alone. Each
row below is a fault that was shown with a concrete case, and the fix that
the Shebelle-CVE plan and the Shebelle-CVE interface now carry. At commit
``f67ff6b`` every bench run named here passes in the sign-off's bench
check: R1, R2, R5 and R9 in run
``test=review``, S1, S3, S4 and S5 in run ``test=second``, R3 and R4 in run
``test=workload``, R6 in run ``test=row0``. The Murphi models' results are in
the models document. At commit ``b77b180`` these runs pass again, and
``test=row0`` also passes at 16 samples in the extra run that CI builds with
``SAMPLES`` = 16. The sign-off's gate-level simulation (R1) passes on both
synthesized netlists, on the routed partition and on the placed top. The
hierarchy clock check that R8 and S2 name runs in CI and in ``make
signoff``. In the clean run of ``76c74ad`` (run record
2026-12-23-signoff-release) it passed every row, with the top's port
registers at 611.3 to 622.8 ps.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - serious
     - A partition's clock gate opened only for work. After power-up with
       every busy flag clear the gate stayed shut and the partition never
       saw its reset. A one-record tile after an idle gap shut the gate with
       the fetch still out, and the record was lost. In four-state
       simulation the enable was unknown.
     - Every gate enable also holds the domain's reset for the length of the
       reset pipeline, the unit's incoming valid and any outstanding fetch.
       Enable logic, synchronizers and the reset pipeline run on the ungated
       clock.
     - Four-state reset simulation, tiles of one record after idle gaps,
       gate-level reset from a random start state
   * - R2
     - serious
     - The depth SRAMs are never reset, so power-up contents, a tile cut
       short by ``rst_n``, scan data or an old clear depth were tested
       against and drained.
     - A written flag per row. An unwritten row reads as the buffer's clear
       depth, and its first write is a full row. The drain writes nothing.
       The clearing of flags on a clear-depth change was later dropped (S1).
     - A tile with no records after reset drains the clear depth,
       ``rst_n`` in mid-tile followed by a tile in that buffer, the depth
       Murphi model
   * - R3
     - serious
     - At six layers of work per tile the drain port is full. One idle
       cycle per handover gives 384/388 = 0.9897, under the 0.99 goal.
     - The drain arbiter leaves no idle cycle between tiles of different
       cascades, and a cascade's own next tile follows after one idle
       cycle. It skips partitions with nothing finished. The sustained
       workload has at least 448 raster cycles per tile.
     - Sustained run, throughput goal, ``drain_valid`` high across
       handovers in steady state
   * - R4
     - serious
     - Triangles of 2x2 blocks met the old workload definition but give at
       most a quarter of the configured rate, since triangles come one per 4
       cycles and one command per cycle serves four cascades. One full
       command FIFO stopped all cascades.
     - The plan derives the drain, triangle-rate and command-rate bounds,
       and the sustained workload keeps a margin on each (448 cycles per
       tile, 8 blocks per record, commands interleaved by cascade). Command
       FIFOs hold at least 16.
     - Sustained run, which prints its workload figures beside the rate
   * - R5
     - serious
     - Configuration applied when the engine looked idle took effect at a
       moment neither software nor the binner could see, so part of a pass
       used the next pass's scale. ``rst_n`` alone dropped a pending update
       that APB still read back, and the core's copy had no defined value
       after power-up.
     - Staging, commit and pending sets. Each cascade applies the set at a
       TILE command marked as pass start. After ``rst_n`` the core is
       loaded again before it accepts a command. Refined by S3 and S4.
     - Configuration written mid-pass takes effect at the next pass start
       in every cascade, ``rst_n`` alone then a pass, ``preset_n`` alone in
       mid-traffic
   * - R6
     - serious
     - At ``SAMPLES`` = 4 the last block's four masked writes land at n+4 to
       n+7, but the drain could start at n+5 and read row 0 stale.
     - The drain starts only 4 + 16/``SAMPLES`` cycles after the first cycle
       of the tile's last block.
     - Depth Murphi model at 4 and 16 samples, a bench run at 4 samples
       ending a tile on row 0
   * - R7
     - minor
     - Port delays against an ideal clock left every core-clock output 224
       to 344 ps short once the tree was built.
     - Port delays count from the mean clock arrival at the port registers
       (``at_mean_arrival``), as for neighbours clocked to the same delay.
       Extended by S2.
     - ``signoff`` constraint and slack checks at the top
   * - R8
     - minor
     - Partitions 123 um high left a 14 um channel between the two on a
       side, and the plan put their clock pins both mid-edge and at the die
       centre.
     - Partitions are 124 um high, leaving 12 um. The clock pin sits in the
       middle of the pin edge, 140 um of route from the centre, and the
       top's 260 ps share is checked against that route.
     - Floorplan check in CI (channels, pin sides), hierarchy clock check
       in CI (partition pins and insertion)
   * - R9
     - minor
     - ``rst_n`` in mid-drain left a partial tile on the port with nothing
       to mark it, and the binner lost triangles it had handed over.
     - ``rst_n`` also resets the interface state of the binner and the
       drain receiver, and a cut tile is not continued.
     - ``rst_n`` at beat 40 of a drain, with the scoreboard restarting its
       tile count at reset
   * - R10
     - minor
     - Stitched scan outputs differ from the RTL's tied-low outputs, so
       equivalence failed on every landing.
     - Equivalence holds ``scan_en`` at 0 and leaves the scan outputs out,
       with the reason written beside the setting.
     - Equivalence step in CI
   * - S1
     - serious
     - Software applied a new clear depth while a finished tile was
       draining. Clearing the written flags on that change turned the
       draining tile's unwritten and written rows alike into the new clear
       depth.
     - Each buffer latches the clear depth at tile start. Written flags are
       cleared only by ``rst_n`` and by the drain.
     - Directed bench test (clear depth changed during a drain), depth
       Murphi model
   * - S2
     - serious
     - The port budgets assume that our port registers are clocked when the
       neighbours' are, but only a 640 ps cap was set, and nothing held the
       tree to the neighbours' 640 ps.
     - The budgets still count from our mean arrival. The tree is built to
       a target of 640 ps at SS at the port registers, within the port-skew
       window (610 to 640 ps), a lower limit beside the cap.
     - Hierarchy clock check in CI and ``make signoff`` (port registers
       within 610 to 640 ps). Met in the clean run of ``76c74ad`` by a
       common delay at the clock port and the ECO's clock trim (611.3 to
       622.8 ps, latest sink 634.5 ps; run records 2026-12-23-clock,
       2026-12-23-clock-eco and 2026-12-23-signoff-release).
   * - S3
     - serious
     - A commit during a pass reached some cascades before their pass-start
       command and others after it, so one pass ran with two sets.
     - The first pass-start command of a pass fixes one set, kept until
       every cascade has applied it. The binner gives every cascade a pass
       start in every pass, and sends pass p+1's starts only after all of
       pass p's.
     - Directed bench test (commit between the cascades' pass starts)
   * - S4
     - serious
     - The configuration replay after ``rst_n`` could be lost when
       ``preset_n`` was asserted at the time, or ended later.
     - The core holds a level asking for configuration, which the APB side
       answers whenever it is out of reset. The set loads directly into
       every cascade.
     - Directed bench tests (``rst_n`` ends before ``preset_n``,
       ``preset_n`` pulses during the replay)
   * - S5
     - serious
     - A tile covered by more than 1,024 triangles never finished, since the
       old contract let the binner rewrite a slot only after every tile
       naming it had begun to drain.
     - The engine orders slot reuse itself. Accepted RECORD commands not yet
       granted are kept in shadow lists, a triangle waits at an entry
       register until the older commands naming its slot are granted, and
       newer fetches wait for its write. The binner may rewrite a slot as
       soon as it has sent the commands naming the old content.
     - Slot Murphi model, directed bench test (a tile of more than 1,024
       records)

Release 1.1 change
------------------

The change that brings each cascade's busy level to ``STATUS`` bits 7:4
(interface, Cascade status; plan, Release 1.1) was reviewed from the
requirements, the interface, the plan and the change alone, with the ECO's
first trial as the plan then reported it. The interface and the plan now
carry the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - C1
     - serious
     - No test checked bits 7:4. A mutant that ties one bit to 0, or swaps
       two bits, broke no check, since release 1.0 left ``stat_busy``
       unconnected at the top.
     - A bench patch in ``eco/`` with a test of its own: each cascade busy
       and idle alone and together, reads before and after the stated
       latency, every reset case, and the other ``STATUS`` bits.
     - Run ``test=status`` in the release 1.1 sign-off, its faults
       ``busy_sync_bypassed`` and ``busy_bits_swapped``, and its mutants
   * - C2
     - serious
     - The reset table said that ``preset_n`` clears the APB side of every
       crossing, and the cascade status said that it does not. With cascade
       0 busy throughout, the first read after ``preset_n`` returns bit 4 =
       1 by one text and 0 by the other.
     - The reset table names the two synchronizers that only ``rst_n``
       clears, and the plan states the exception to the rule that the
       other domain's reset holds each crossing.
     - ``test=status``, reads just after ``preset_n`` with a cascade busy
   * - C3
     - serious
     - The crossing's estimate left out the slew of an unbuffered 193 um net
       driven by the partition's output (about 400 ps). The repair stage
       then buffered the net, and in the first trial the crossing of
       cascade 1 missed its bound by 57.5 ps.
     - A ``BUFx6f`` beside each partition pin. The plan gives the routed
       slack of the crossings.
     - Slack and electrical checks of the release 1.1 sign-off; the ECO's
       run record
   * - C4
     - serious
     - A clear bit did not mean that the cascade's work had left the engine.
       With ``drain_ready`` low and the last beat of cascade 0's tile in the
       drain arbiter's output register, bit 4 reads 0 while ``drain_valid``
       is still high. A command waiting in the dispatch's queue is not
       counted either.
     - The bit stays the partition's ``stat_busy``, which this release does
       not change. The interface says what it counts, names the work that
       waits at the top, and states when the engine is idle.
     - ``test=status`` checks each bit against the busy level that the
       commands and drain beats at the ports bound
   * - C5
     - minor
     - A read of 0x004 with ``apb_write`` high: the patch's read value has
       no write term, while the ECO's select has one, so the two could
       differ.
     - None needed. The RTL returns 0 on every write (``apb_rdata`` is
       ``apb_write ? 0 : read_value``), as the ECO's select does.
     - Equivalence of the ECO's netlist with the resynthesized netlist and
       with the patched RTL
   * - C6
     - minor
     - The plan's count of routed nets was 57, where its own list gives 55
       (59 with the pin buffers).
     - The plan and the goal are corrected (at most 79 nets rerouted).
     - Goals of the release 1.1 sign-off
   * - C7
     - minor
     - Two testbench writers could expect different values: "as it stood at
       the start of its access phase" read as before or after that edge,
       the pulse that can be missed had no positive rule, and with both
       resets asserted one could expect reads of 0 where no read completes.
     - The interface says that a read returns the value that the second
       stage took at the edge that began its access phase, gives the pulse
       that is always seen (20.74 ns), states that the rule holds in a
       netlist simulation without delays, and that no read completes while
       ``preset_n`` is asserted.
     - ``test=status`` on the RTL and on both netlists

Release 1.2 recovery
--------------------

The plan's section on the release 1.2 power and area recovery was reviewed
from the requirements, the interface and that section alone, with the
kit's Liberty and LEF for cell figures, before the first recovery run. The
plan now carries the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - P1
     - serious
     - The plan said that recovery leaves hold no worse on data paths. An
       ``HB4xp67`` in front of a parameter-buffer SRAM pin (50 ps of hold at
       every corner) gives +11 ps at FF. The pin has hundreds of ps of setup
       slack, so recovery takes it first: made an ``HB1xp67`` it leaves
       -9 ps, removed -25 ps. A capture flop moved from SLVT to RVT needs
       4 ps more hold (8.7 to 12.7 ps at FF).
     - Every resize, swap or removal is kept only if hold at FF stays above
       the flow's hold margin, timed again after each batch. Hold buffers and
       delay cells are never made smaller or removed on setup grounds.
     - Sign-off hold at FF in both modes at each level, and flat timing at FF,
       which covers every SRAM pin
   * - P2
     - serious
     - A tree rebuilt from smaller buffers, or clock buffers moved to RVT,
       changes the SS to FF ratio of a branch (LVT ``BUFx12f`` 1.93, RVT
       2.10 to 2.18). A partition branch of 300 ps at SS that is balanced at
       SS arrives 7 to 12 ps earlier at FF than the top's unchanged tree, and
       paths from the partition to the top's SRAMs lose that hold margin. A
       ``BUFx4f`` leaf of 40 flops breaks the 60 ps clock slew limit.
     - Clock buffers and gates keep their cells in the threshold swap, so the
       tree stays in one flavour. A change of the tree's buffers is judged at
       SS and FF and against the slew limit.
     - The hierarchy clock check, the sign-off's clocks and clock_slew_ps,
       flat hold at FF across the boundary
   * - P3
     - serious
     - The widest registers that hold are port registers (the 256-bit
       triangle register loads once in four cycles). A gate in front of one
       adds 23 to 50 ps to its branch (``ICGx1`` 51 to 88 ps at SS), which
       takes a port register at 625 ps past the 640 ps cap and out of the
       610 to 640 ps window.
     - No new clock gate in front of a port register. A gate elsewhere
       replaces a buffer stage of its branch.
     - The hierarchy clock check (port registers 610 to 640 ps), the
       sign-off's clocks at both levels
   * - P4
     - serious
     - A gate inferred with its test enable tied low stops its registers in
       shift whenever the functional enable is low (``tri_valid`` is 0 in
       shift), so 256 flops never shift, while equivalence and gate-level
       simulation, which hold ``scan_en`` at 0, still pass. An unbalanced
       gate also costs 12 to 17 ps of shift hold at FF on each hop from an
       ungated flop.
     - Every new gate takes ``scan_en`` on its test enable. Chains are
       stitched after the gates exist, and hold is repaired in shift mode too.
     - The scan shift check through every chain on the finished netlists, the
       sign-off's shift-mode hold at FF
   * - P5
     - serious
     - A partition's port paths show large slack inside the partition, so
       recovery takes them first and the top pays. An ``SDFHx1`` output
       register in RVT has 90 ps more clock to Q than ``SDFHx2`` LVT, and an
       input buffer, gate and flop moved to RVT add 73 ps on the crossbar's
       return path. A top timed on release 1.1's views misses this.
     - The partition's port registers and port buffers keep their cells. The
       partition is recovered first, its views are written again one corner a
       session, and the top is built and recovered on them.
     - Flat timing at SS and FF in both modes, the top's sign-off on the new
       views
   * - P6
     - serious
     - The floor covered setup at SS only, was to be measured on release
       1.1's layouts before the output-port fix moved the very endpoints it
       came from, and kept nothing for hold buffers added later (an
       ``HB1xp67`` at a D pin costs 36 ps at SS).
     - The floor is set for setup at SS and hold at FF at each level, from
       the flow against the sign-off on the same layout after the port fix,
       and is measured again on the recovered layout. Hold repair runs before
       setup recovery.
     - Run record of the flow against the sign-off (port pessimism), the
       recovery run record
   * - P7
     - minor
     - Eight cells of one path swapped together, each with slack alone: LVT to
       RVT costs 7 to 14 ps a stage, so eight add about 88 ps to a path that
       had 60 ps above the floor, and it ends 28 ps below it.
     - Swaps go in batches, and the design is timed again after each batch.
     - The recovery stage's log, sign-off setup at SS
   * - P8
     - serious
     - A register with a synchronous reset behind a new gate whose enable is
       only its load term keeps its old value through the whole ``rst_n``,
       while the check of the netlist against the RTL passes because the RTL
       has the same fault.
     - A new gate's enable also holds its domain's reset, as every gate of the
       RTL does. An RTL change follows the freeze rule of the plan.
     - The locked bench's mid-traffic reset runs on RTL and netlists, the
       mutants
   * - P9
     - minor
     - A clock gate that synthesis adds has no RTL name, so activity taken
       from an RTL simulation would give its clock pins the clock's own rate
       and read no gain.
     - Power is measured from a simulation of the finished netlists, with at
       least 95% of the pins annotated, clock pins included.
     - The power script's annotated share for release 1.1 and release 1.2
   * - P10
     - minor
     - The core side's request synchronizer has nearly a cycle of slack, so
       a swap to RVT takes it first and cuts the time it has to resolve from
       644 to 592 ps, with a slower flop.
     - Synchronizer flops keep their cells.
     - The recovery stage's list of cells it leaves alone, the threshold check
   * - P11
     - minor
     - The plan's ``INVx1`` leakage figures were half the Liberty's
       (5,104, 503 and 51 pW), since the zero rows of the ground pin were
       averaged in.
     - Figures corrected; the ratios stand.
     - None needed
   * - P12
     - serious
     - SRAM pins need about 50 ps of hold, about five buffers an input. Those
       buffers look like repair buffers that no longer serve, and removing
       two of them takes 26 ps from a margin sized to pass.
     - As P1: hold-repair cells are never removed on setup grounds.
     - As P1

The same review recomputed the estimates. The leakage ratios hold (median
over 202 cells 10.1 from SLVT to LVT, 9.6 from LVT to RVT). A clock gate
saves about 0.95 mW for each 1,000 flops held 80% of the time, twice the
plan's first figure, because a held flop that is clocked costs its full
clock-pin energy, not the workload's average. The idle ratio stays near 6%
with the estimated gains, and every technique lowers the static drop.
