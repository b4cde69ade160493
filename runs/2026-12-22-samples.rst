Choice of SAMPLES
=================

The first synthesis put the partition at 74,808 cells with ``SAMPLES`` = 16,
against the plan's 45,000, so the engine would place well over the 275,000
cells that the specification expects. The partition was synthesized again at
8 and 4 with the level's script and settings (high effort, LVT and SLVT,
3 threads), on the RTL of commit ``f0144be`` with only the header changed.

.. list-table::
   :header-rows: 1

   * - ``SAMPLES``
     - Partition cells
     - Cell area (um2)
     - Setup by estimate (ps)
   * - 16
     - 74,808
     - 10,386
     - +3
   * - 8
     - 67,352
     - 9,277
     - -162
   * - 4
     - 64,960
     - 8,915
     - -132

The raster scales with ``SAMPLES`` but is only about an eighth of the
partition; the transform's sixteen multiplies and the depth unit's 384-bit
rows and forwarding do not scale. With the top's 45,609 cells the engine
synthesizes to 305,449 cells at 4, the nearest of the three to 275,000, so
``SAMPLES`` is now 4 (``rtl/cve_params.vh``).

Both smaller runs miss the clock on the transform (for example
``u_xform.s2_dy[59]`` to ``u_xform.s3_cb_hi[108]`` at 8, and
``u_xform.s2_step[10]`` to ``u_xform.s3_b_part[49]`` at 4), although that
unit does not depend on ``SAMPLES``. The +3 ps at 16 therefore shows how
little margin the transform's third stage has, not a gain from the larger
raster; the stage is split further in the RTL rather than left to layout.

Cell areas leave out the twelve macros (2,809 um2), as in the first record.
