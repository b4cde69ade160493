Clock power: gates on the partition's idle registers
====================================================

Release 1.1 draws 57.07 mW in its standard cells at TT over the busy window
of the workload (the idle-power check of the release, on the sign-off's
netlists and extraction). Of that, 25.56 mW is sequential, nearly all of it
the internal power of about 43,000 ``SDFHx1`` clock pins at 1.35 GHz,
16.85 mW combinational and 14.79 mW the clock buffers and gates. Release
1.2 asks for 5% less at full load (about 2.9 mW), with the clock's
insertion delay and skew through the hierarchy as they are.

Where the power goes
--------------------

We read the release's busy-window SAIF with a TT ``report_power`` per
instance on the same netlists and extraction, which gives the check's group
totals to the last digit, and grouped the registers by bus name
(``scripts/instance_power.tcl`` and ``scripts/register_activity.py``). Clock
is the share of the window's 10,752 cycles in which a register's clock pin
saw an edge, load the share in which its output changed. Power is register
internal power over the whole engine (four partitions), and the gate is the
nearest clock gate above the register.

.. list-table:: Release 1.1, busy window, largest register groups
   :header-rows: 1

   * - Level
     - Group
     - Bits
     - Clock
     - Load
     - Internal (mW)
     - Nearest gate
   * - partition
     - ``u_fetch.u_tile_fifo.entries``
     - 1,728
     - 100%
     - 0.00%
     - 2.921
     - ``u_cg_root``
   * - partition
     - ``u_tile_drain.tile_data``
     - 1,024
     - 100%
     - 2.69%
     - 1.750
     - ``u_cg_root``
   * - partition
     - ``u_tile_drain.skid_data``
     - 1,024
     - 91.9%
     - 2.69%
     - 1.633
     - ``u_cg_skid`` (open on ``!skid_valid``)
   * - partition
     - ``u_fetch.return_record``
     - 892
     - 100%
     - 0.41%
     - 1.414
     - ``u_cg_root``
   * - partition
     - ``u_fetch.u_command_fifo.entries``
     - 832
     - 100%
     - 0.02%
     - 1.345
     - ``u_cg_root``
   * - partition
     - ``u_raster.block_edge``
     - 444
     - 100%
     - 12.3%
     - 0.827
     - ``u_cg_root``
   * - partition
     - ``u_depth`` pipeline slices (5 groups)
     - 1,920
     - 100%
     - 23.3 to 23.7%
     - 3.869
     - ``u_cg_root``
   * - partition
     - ``u_raster.sample_depth``
     - 384
     - 100%
     - 18.1%
     - 0.731
     - ``u_cg_root``
   * - partition
     - ``u_fetch.in_config``, ``in_command``
     - 444
     - 100%
     - 0.00 to 0.16%
     - 0.747
     - ``u_cg_root``
   * - partition
     - ``u_fetch.applied``
     - 384
     - 100%
     - 0.00%
     - 0.650
     - ``u_cg_root``
   * - partition
     - ``u_depth.written_a``, ``written_b``
     - 512
     - 100%
     - 0.06%
     - 0.792
     - ``u_cg_root``
   * - top
     - ``u_cmd_dispatch`` FIFOs, ``pending_set``, ``cfg_*``
     - 1,784
     - 79.5%
     - 0.00 to 0.01%
     - 2.37
     - ``u_cmd_dispatch.u_clock_gate``
   * - top
     - ``u_apb_regs_core.counters``
     - 256
     - 100%
     - 0.00%
     - 0.436
     - ``u_apb_regs_core.u_clock_gate``

The root gate is open for the whole busy window, so every partition
register without a gate of its own is clocked in every cycle. A clock pin
costs 1.69 uW at full rate (the tile FIFO's 2.921 mW over 1,728 bits, which
never load), and its share of a full-rate leaf buffer another 0.7 uW (a
``BUFx12f`` leaf draws 8.0 uW internal and 12.1 uW on its net for 28.5
sinks). Gating a group therefore saves about 2.4 uW a bit for each cycle in
which its gate stays shut. The gated xform stages show how little a shut
branch costs: 1,344 bits of ``s3_box_pair`` at 1.1% clock draw 0.028 mW.

The clock tree, by depth below the partition's clock pin (one copy; power
over the four):

.. list-table:: Release 1.1 partition clock buffers
   :header-rows: 1

   * - Depth
     - Buffers
     - Mean fanout
     - Mean activity
     - Internal (mW)
     - Net switching (mW)
   * - 1 to 4
     - 28
     - 1.0 to 6.5
     - 1 to 100%
     - 0.45
     - 0.93
   * - 5
     - 55 (38 ``BUFx12f``)
     - 1.0 to 11.8
     - 0.1 to 100%
     - 0.42
     - 0.90
   * - 6 (leaves mostly)
     - 266 (188 ``BUFx12f``, 55 ``BUFx6f``)
     - 4.8 to 28.7
     - 18 to 72%
     - 1.98
     - 4.08
   * - 7 (leaves)
     - 50 (31 ``BUFx12f``, 18 ``BUFx6f``)
     - 1.0 to 22.7
     - 100%
     - 1.29
     - 1.79
   * - 8 to 11 (ungated registers)
     - 4 ``BUFx4``
     - 1 to 2
     - 100%
     - 0.04
     - 0.02

A ``BUFx12f`` costs 8.0 uW internal at full rate and a ``BUFx6f`` 4.0 uW.
Turning all 222 ``BUFx12f`` leaves of a partition into ``BUFx6f`` at their
mean activity of 28% would save about 1.0 mW over the engine, before the
extra leaves that the weaker cell needs for the same slew. Dropping a level
saves at most the 0.42 mW internal of depth 5, since the wire it drives
stays. Both are below the 2.9 mW asked for, and both move the insertion
delay, which the top's partition pins depend on. The registers are where the
power is, so we gated them.

Change
------

The gates go in the RTL with the ``cve_clock_gate`` wrapper, since the
enables are few and plain, and each register's reason is in the table
above (``f98c3f4``). Synthesis inference would also have gated the top, and
needed the scan swap and the equivalence job changed for it.

.. list-table:: New gates in each partition
   :header-rows: 1

   * - Registers
     - Gate
     - Enable
     - Why it is safe
   * - tile FIFO, 4 rows of 108 bits
     - one per row (``cve_fifo`` with ``ROW_GATES``)
     - push to that row
     - a row is read only below the count
   * - command FIFO, 16 rows of 13 bits
     - one per row
     - push to that row
     - as above
   * - ``return_record``, 223 bits
     - ``u_cg_return``
     - ``record_valid``
     - read only while ``return_valid``
   * - ``in_command``, ``in_config``, 111 bits
     - ``u_cg_input``
     - ``tcmd_ready``
     - read only while ``in_valid``, which follows a cycle with ``tcmd_ready``
   * - ``tile_data``, 256 bits
     - ``u_cg_port``
     - ``skid_valid || push``; the ``advance`` mux stays
     - a load in any other cycle clears ``tile_valid``
   * - ``skid_data``, 257 bits
     - ``u_cg_skid`` (was ``!skid_valid``)
     - ``push``
     - read only after a cycle in which it took a beat

``cve_fifo`` keeps its plain storage when ``ROW_GATES`` is 0, as at the top,
whose FIFOs now take ``test_enable`` from ``scan_en``. The top's synthesized
netlist is byte for byte the one from the RTL before the change. Gates for
``applied`` (its enable holds ``cfg_load``, the partition's tightest input
port), the ``written`` flags (their enable is the depth loop's write) and
the top's own groups were left out.

The clock tree then had to be rebuilt to the old delay. With the gated
netlist the tree builder lowered its own slew aim from 37.5 to 33.1 ps
(LPN-0154) and built 731 buffers with 524 leaves, where release 1.1 had
391 and 316, with the sinks at 310.8 to 328.4 ps from the pin. The aim is
now set to 37.5 ps (``clock_max_slew``, ``85fa3f2``), which gives 433
buffers and 334 leaves. That tree is faster than release 1.1's (mean 276.5
against 286.6 ps at the tree stage), and the top places the partition pins
for the old delay, with ``u_cascade2`` at 326.3 ps against its limit of
335 ps. A first try evened the tree out to 287 ps (``33227a6``); it met the
mean but left the tree stage 6.9 ps short of setup, one gcell edge one track
over the global route's reserve, and the routed partition at 36.2% SLVT.
The tree now keeps its own even-out, and the top's common delay step also
runs in the partition (``clock_tree_mean``, ``8c21025``): one stage at the
clock pin, sized to ``BUFx6f`` by that step, takes the mean from 276.4 to
291.4 ps.

Results
-------

The partition was built by make from synthesis to ``7_final`` at 4 threads,
on a copy of the release 1.1 partition build. Figures are the flow's stage
reports at SS (hold at FF), release 1.1's from its own build of the same
stages.

.. list-table:: Partition
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Gated
   * - Synthesized cells, area (um2)
     - 54,559, 10,640
     - 55,254, 10,709
   * - Clock buffers in the tree
     - 403
     - 446 (one the delay stage)
   * - Buffers under the root gate alone
     - 156
     - 127
   * - Tree stage: sinks from the pin (ps)
     - 272.7 to 306.8 (34.1)
     - 279.9 to 305.2 (25.3)
   * - Tree stage: setup, hold, SLVT
     - +0.6, +5.5 ps, 34.1%
     - +4.5, +5.9 ps, 32.0%
   * - Finished: sinks from the pin (ps)
     - 267.6 to 301.5 (33.9)
     - 277.4 to 300.1 (22.7)
   * - Finished: setup, hold
     - +11.0, +8.8 ps
     - +9.5, +6.0 ps
   * - Finished: port registers at SS (ps)
     - 273.0 to 293.3, 11.4 from the mean
     - 283.1 to 293.5, 5.7 from the mean
   * - Finished: cells, area (um2), SLVT
     - 65,251, 9,536.4, 32.0%
     - 65,653, 9,593.5, 32.0%
   * - Router violations
     - 0
     - 0

The flow gate passes the finished partition (``make gate-cve_cascade``:
setup +9.55 ps at SS, hold +5.98 ps at FF). Equivalence proves the finished
netlist equal to the RTL (``make build/equiv/cve_cascade.pass``: eqcheck
exit 0 in 19 s), and the locked bench passes on the RTL
(``signoff run signoff/cve_top.toml --only lock,design,bench``: design 14 of
14, bench 16 of 16; no lock folder to compare).

Through the hierarchy, the check ``make check-clock-hierarchy
HIER_SOURCE=flow`` ran with the release 1.1 top (``7_final`` of its ECO)
and each partition's ``7_final``::

    clock_hierarchy cve_engine partition-pin          pass u_cascade0 309.0, u_cascade1 298.6, u_cascade2 323.2, u_cascade3 316.7 ps
    clock_hierarchy cve_engine partition-insertion    pass u_cascade0 298.6, u_cascade1 298.6, u_cascade2 300.7, u_cascade3 300.5 ps
    clock_hierarchy cve_engine skew                   pass 61.3 ps over 42379 sinks
    clock_hierarchy PASS cve_engine

.. list-table:: Clock through the hierarchy (SS, flow's extraction)
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1
     - Gated partition
   * - Latest sink
     - 640 ps
     - 635.8 ps
     - 635.8 ps
   * - Port registers
     - 610 to 640 ps
     - 615.3 to 624.9 ps
     - 615.3 to 624.9 ps
   * - Partition pins
     - 335 ps
     - 300.2 to 326.3 ps
     - 298.6 to 323.2 ps
   * - Partition pin to sink
     - 305 ps
     - 263.1 to 299.7 ps
     - 275.9 to 300.7 ps
   * - Partition spread
     - 45 ps
     - 33.9 ps
     - 22.7 ps
   * - Top spread
     - 45 ps
     - 39.0 ps
     - 39.0 ps
   * - Engine spread
     - 120 ps
     - 72.4 ps
     - 61.3 ps

Power was measured by the idle-power check on the release 1.1 top's
sign-off netlist and extraction with the gated partition's ``7_final``
netlist and SPEF (``make check-idle-power``, ``build/power/check``). The
workload passed on those netlists with the same window edges, 3,354.8 to
11,311.3 ns. Since the gated partition has only the flow's extraction,
release 1.1 was measured again the same way, on its partition's
``7_final`` and the same SAIF files (``scripts/idle_power.tcl``).

.. list-table:: Standard-cell power at TT, engine
   :header-rows: 1

   * - Figure
     - 1.1, sign-off extraction
     - 1.1, flow's extraction
     - Gated, flow's extraction
   * - Busy, sequential (mW)
     - 25.56
     - 25.61
     - 16.28
   * - Busy, combinational (mW)
     - 16.85
     - 17.03
     - 17.72
   * - Busy, clock buffers and gates (mW)
     - 14.79
     - 15.01
     - 11.46
   * - Busy, standard cells (mW)
     - 57.07
     - 57.53
     - 45.33
   * - Idle, standard cells (mW)
     - 3.334
     - 3.335
     - 3.386
   * - Idle over busy (limit 15%)
     - 5.84%
     - 5.80%
     - 7.47%

Full load falls by 12.20 mW (21.2%) against the same measure of release
1.1, and by 11.74 mW (20.6%) against its sign-off figure. Register internal
power went from 24.31 to 14.93 mW. The gated groups now draw 0.023 mW
(``return_record``, clock 1.1%), 0.007 mW (``in_config``, 1.0%), 0.275 mW
(``tile_data``, 13.4%) and 0.149 mW (``skid_data``, 5.4%), and the FIFO rows
almost nothing. The partition's clock buffers went from 4.18 to 3.16 mW
internal and 7.72 to 5.37 mW on their nets. Our estimate from the tables
above was 13.3 mW (2.4 uW a bit over the cycles each gate stays shut). The
partition's buffer figures compare the sign-off's extraction before with the
flow's after. Combinational power rose by 0.70 mW, with the 1.3% more cells
of this synthesis.

Open
----

No sign-off ran on the gated partition, so its extraction, port skew at
sign-off, gate-level bench, mutants, coverage and the RTL check are
unchecked; the port registers' spread above is the flow's figure. The
partition's views and hand-off were not rebuilt, and the top was not built
on them, so the pins in the hierarchy table are those that the release 1.1
top placed for the old partition. The power figures rest on the one
workload and its busy window. The top's own candidates (``u_cmd_dispatch``
at 79.5% clock, ``u_apb_regs_core.counters``) were not gated, and the
partition's ``applied``, ``written`` and ``clear`` registers (1.6 mW
together) keep their clock.
