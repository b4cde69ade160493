First full-size synthesis
=========================

This is the first synthesis of both levels on the complete RTL, at commit
``b23454c`` with ``SAMPLES`` = 16. Both levels were built at SS from their
functional constraints with LVT and SLVT cells (``make synth``), and the
equivalence of each netlist against its RTL was checked (``make equiv``).
The top reads ``cve_cascade`` as a black box, so its figures leave out the
four partitions.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Buffers
     - LVT
     - SLVT
     - Cell area (um2)
     - Macros
     - Setup by estimate (ps)
   * - ``cve_cascade``
     - 74,808
     - 11,327
     - 732
     - 58,000 (77.5%)
     - 16,808 (22.5%)
     - 10,386
     - 12 ``fakeregfile_64x64``
     - +3
   * - ``cve_top``
     - 45,609
     - 9,498
     - 130
     - 41,854 (91.8%)
     - 3,755 (8.2%)
     - 6,318
     - 8 ``fakeram_256x128``
     - -23

Counts come from ``scripts/cell_counts.tcl`` on each netlist and leave out
the macros. Buffers are BUF cells only; the layout will add its own for
fan-out and hold. No netlist holds ``DFFHQx4``, a scan flop or the withdrawn
register file, and the instantiated clock gates (1 in the partition, 5 at
the top) are kept.

Size
----

The partition came out at 74,808 cells against the 45,000 that the plan
estimated, so the engine as placed will be about 345,000 synthesized cells
(four partitions and the top) against the planned 220,000. The partition
is still under the 90,000 cells of its limits and the 110,000 that sign-off
fits in one level, but it leaves about 20% for scan, the tree and repair.
Registers alone are 11,327 of its cells.

Timing
------

At medium effort the partition missed the clock by 39 ps by the estimate,
on the raster's block walker::

    the latest path runs from u_raster.walking$_DFF_P_/QN to u_raster.block_edge[31]$_DFFE_PP_/D

High effort met it with 3 ps to spare, with 3% fewer cells, so synthesis now
runs at high effort (about 2 minutes for both levels on 4 threads). The
ideal-clock report still shows -157 ps on the fetch FIFO's read pointer into
``u_xform.s1_tile_py``, because it counts the unbuffered fan-out of the
pointer, which the layout buffers.

The top misses by 23 ps on an output port::

    the latest path runs from u_core_reset_sync.stage2$_DFF_PN0_/QN to drain_valid

Here the port budget of 370 ps is counted from the clock source, so the
estimate takes the whole clock tree off the path, while the constraints count
it from the mean arrival at the registers. The miss is therefore pessimistic
by about the tree's latency, and is to be judged after the clock tree.

The SLVT share decided the leakage price. These trials ran at medium effort
on the same RTL:

.. list-table::
   :header-rows: 1

   * - Cells offered
     - Leakage price
     - SLVT share
     - Setup by estimate (ps)
   * - LVT, SLVT
     - 0.04 (default)
     - 35.6%
     - -24
   * - LVT, SLVT
     - 0.10
     - 23.2%
     - -39
   * - LVT, RVT, SLVT
     - 0.10
     - 12.7%
     - -213

The default breaks the 35% cap, and RVT costs far too much time, so the
levels are synthesized with LVT and SLVT at a price of 0.10.

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Time
   * - ``cve_cascade``
     - equivalent (exit 0)
     - 26 s
   * - ``cve_top``
     - equivalent (exit 0)
     - 10 s

Both proofs hold ``scan_en`` at 0 and take the RTL's unknown values as free
(``golden_x: dont_care``), because the reference has reads past the end of
arrays in ``cve_fifo`` (depths 15 and 10) and ``cve_crossbar_shadow``. The
top checks both clocks with the control rule off. The chains were not yet
stitched, so ``scan_out`` stayed in both designs.

Not run
-------

Layout, hold, the scan netlists and ``signoff run --early`` on the real
sign-off configurations, which did not exist yet, were not run. The
constraints passed the early checks (lock, sdc, constrained, exceptions) only
on stand-in RTL and a scratch configuration with the port entries for scan
and shift mode added.
