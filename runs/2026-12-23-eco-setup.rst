Top setup after the clock trim: port budgets read again
=======================================================

The clean sign-off of ``cc99e42`` (record 2026-12-23-signoff-clean) missed
the top's setup at SS by 2.17 ps on ``tri_data[3]`` and ``tri_data[0]``
into ``u_tri_setup.entry_slot_q``, and flat func setup at SS by 2.68 ps on
the same paths, while the flow's ECO ended at +0.95 ps. This record finds
why the flow and the sign-off disagreed, gives the change (``0189fe3``) and
its figures on the routed layout of ``cc99e42``.

Each trial ran ``flow/eco.tcl`` and ``flow/final.tcl`` by hand, at 8
threads, on copies of that run's ``6_route.odb``, ``6_route.spef`` and
router report, then ``signoff run --only slack,clocks,electrical`` on the
top and the flat and clock checks with ``HIER_SOURCE=flow``.

The path
--------

At SS the sign-off times the input path from the register chosen as the
budget's reference (``-reference_pin``, the register nearest the mean
clock arrival of the top), launched late through the common delay, and
captures at ``entry_slot_q`` early through the same six stages, with no
reconvergence credit, since a port's budget is no clock path of the engine.
Excerpt of the sign-off's report of trial 1 (ns)::

    0.6148   reference pin (u_cmd_dispatch.g_fifo[0].u_fifo.entries[5][15]/CLK)
    1.0148   input external delay (0.400)
    1.0366 ^ tri_data[4] (in)
    1.0807 ^ rebuffer7767/Y (BUFx3_ASAP7_75t_L)
    1.1659 ^ max_length11466/Y (BUFx2_ASAP7_75t_R)
    1.2143 ^ _069375_/Y (AO32x1_ASAP7_75t_L)
    1.2419 ^ hold33566/Y (BUFx2_ASAP7_75t_R)
    1.2799   capture clock at entry_slot_q[4]/CLK
    1.2406   data required time
   -0.0013   slack (VIOLATED)

Cause
-----

The late stages read the constraints once, right after the database, and
only then the routed extraction. The budget's reference register is chosen
while the constraints are read (the sign-off's ``at_mean_arrival``), so in
the ECO it was chosen on the database's estimates and before the clock trim
moved the top's mean by about 7 ps (the port registers' by about 10). The ECO then repaired against budgets that
counted from a register the sign-off no longer chooses. Read again on the
finished layout of trial 1, the same session's worst setup at SS fell from
+4.21 to +2.48 ps (``write_sdc`` showed one minimum and one maximum delay a
port after the second read, so reading again replaces the budgets and adds
none).

The rest of the difference is the extraction: on ``tri_data[4]`` the
sign-off gives the data path 6.7 ps more than the flow (the port's wire and
``max_length11466``'s load), and the capture clock 4 ps less.

Change (``0189fe3``)
--------------------

- ``read_extraction`` (``flow/late_stages.tcl``) reads a stage's SPEF at SS
  and FF and then the constraints again. The ECO uses it on the routed
  extraction and on its own.
- After the clock trim the ECO reads the constraints again before it
  judges and repairs.
- ``eco_setup_margin`` (``flow/config/cve_top.tcl``, 15 ps) is the ECO's
  setup target; the edits are still taken back only below
  ``setup_margin``. The partition gives none and keeps its 10 ps.
- Hold is repaired first with that setup margin kept, then, if hold still
  misses, at any setup cost down to zero.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (``cve_top``)
     - ``cc99e42`` (clean run)
     - Trial 1: margin 10 ps, budgets as read first
     - Trial 2: ``0189fe3``
   * - ECO setup at SS, before / after the trim (flow)
     - +13.72 / +7.56 ps
     - +13.72 / +7.56 ps
     - +14.19 / +7.56 ps
   * - ECO setup at SS when done (flow)
     - +0.95 ps
     - +10.91 ps
     - +12.69 ps
   * - Setup repair
     - none
     - 1 endpoint, 1 cell resized
     - 5 endpoints, 11 cells resized
   * - Hold buffers (ECO)
     - 654
     - 637
     - 623
   * - Sign-off setup at SS
     - -2.17 ps
     - -1.35 ps (``tri_data[4]``)
     - +16.9 ps
   * - Sign-off hold at FF
     - +8.1 ps
     - not read
     - +8.1 ps
   * - Flat func setup at SS (flow's extraction)
     - -2.68 ps
     - +3.92 ps
     - +10.99 ps (inside the partition)
   * - Flat func hold at FF (flow's extraction)
     - +8.14 ps
     - not run
     - +8.30 ps
   * - Port registers (flow's extraction)
     - 615.3 to 624.9 ps
     - 615.1 to 624.9 ps
     - 615.3 to 624.9 ps
   * - Router violations after the ECO
     - 0
     - 0
     - 0

The clock check passed every row in both trials with the figures of the
clean run (latest sink 635.8 ps, top spread 39.0 ps, partition spread
33.9 ps). The partition's ECO found nothing to repair with the constraints
read again (setup +10.99 ps, hold +8.81 ps at FF), so its layout is the
routed one, as before. On trial 2 the sign-off's ``slack``, ``clocks`` and
``electrical`` checks passed (42, 16 and 13 items); the other checks ran
only in the clean run of ``76c74ad`` (record 2026-12-23-signoff-release).
