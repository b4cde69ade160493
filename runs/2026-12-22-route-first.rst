First clock tree and routing of both levels
===========================================

Both levels went from a clean checkout of commit ``d0ee9c5`` through
synthesis, placement, clock tree, routing and the finished database in the
CI run of that commit (``make ci``, 6 threads for the layout). The figures
below are the flow's own reports (``7_final.rpt``) and the flow gate's
fresh timing on extracted wires, at SS and FF with 5% OCV. They are not
sign-off figures: no whole ``signoff run`` has been made on these layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Utilization
     - Setup SS (ps)
     - Hold FF (ps)
     - Router violations
     - Insertion (ps)
     - Sink spread (ps)
     - SLVT
   * - ``cve_cascade``
     - 66,487
     - 69.1%
     - +13.5
     - +7.5
     - 0
     - 289.6
     - 33.9
     - 32.0%
   * - ``cve_top``
     - 64,426
     - 81.9% (partitions as macros)
     - +1.4
     - +5.7
     - 0
     - 498.8 (top sinks)
     - 34.6
     - 4.6%

The partitions' clock pins are reached 190.9 to 196.6 ps after ``clk``, so a
partition register sees about 190 + 290 = 480 ps of insertion through the
hierarchy, within the 640 ps cap but well short of the 610 to 640 ps window
that the design review asks of the port registers (case S2). The tree has
not yet been built to a target insertion; that stays open, together with
the hierarchy script that measures it.

The clock tree bounds skew at 30 ps in the partition and 25 ps at the top,
hangs the depth and parameter-buffer macros' clock pins on the register
tree, and the routed tree is evened out before repair. Between the first
routed run and this one the top's sink spread fell from 71 to 34.6 ps.

The top's global route left an overflow (the router warns of 2,528 tracks
over their gcell edges, mostly around the crossbar band at the die centre),
but detailed routing finished with no violation at either level. The flow
gate passes on both levels: no unmatched constraint or unconstrained
endpoint, twelve legal macros at each level, every supply pin on its net,
every signal net wired. It notes that the macro pairs abut with no halo
between them, which the kit's DRC may flag.

Not run on these layouts: the whole sign-off (DRC, LVS, IR drop, power,
parasitic timing by the sign-off's own extraction), flat timing across the
hierarchy, and the idle-power measurement.

In the same CI run the partition's finished netlist proved equal to its RTL,
but the top's ended inconclusive after 803 s (exit 2, "no relation between
the registers was found"). The synthesis stages that guide the search named
the partition without defining it, so none of them was read. With the
partition's box added to every stage and the top proved from reset (commit
``4d4c025``), the top's finished netlist proved equal in under a minute of
search, and ``make equiv`` passed at both levels on that commit.
