Scan chains ordered along the clock tree
========================================

The clock tree stage of ``first_clock_tree`` inserted 8,346 hold buffers, and
about 5,000 of them stood on the scan shift paths (QN to SI). A trial took one
placed database (flow of commit 74c83e8, scratch tree, 4 threads) through the
clock tree stage twice: with the chains as placement stitched them, and with
the chains ordered again after the tree is built. Two whole runs of the frozen
netlist then repeated the comparison through routing on 8 threads, from the
same ``3_place.odb`` (``stitched``, flow of commit 353cbb6, and ``ordered``,
commit 200e0b0).

Cause
-----

The placement stitches each chain by location alone, before any tree exists.
Once the tree is built, neighbours in a chain mostly sit on different leaf
nets, and often behind different clock gates. The figures below are hold at
FF before repair, read from the stage's own database with its placement
parasitics, clock wires on M5 and the flow constraints (``scan_en`` free).
9,627 of the 9,643 scan inputs are fed by a flop and 16 by a scan port.

==========================  ======  ==================  ======  ============
Neighbours in a chain       Paths   Below 10 ps margin  Missed  Median slack
==========================  ======  ==================  ======  ============
on one leaf net              2,896                   0       0      +19.9 ps
on two leaves of one gate    2,202                  54       1      +17.5 ps
behind different gates       4,529               3,167     641       +7.9 ps
==========================  ======  ==================  ======  ============

On the 642 flop paths that missed hold, the terms were (median, with the
range in parentheses):

==========================================  ===========================
Term                                        Value at FF
==========================================  ===========================
capture clock after launch clock, derated   53.4 ps (19.4 to 72.2)
clock reconvergence pessimism given back    8.1 ps (0 to 22.1)
clock to QN and the wire to SI              32.9 ps (28.2 to 56.5)
SI hold time                                4.7 ps (0.6 to 7.3)
clock uncertainty                           8.0 ps
slack                                       -22.6 ps (-44.1 to 0)
==========================================  ===========================

Flops on one leaf net share the whole tree above it. Their derated spread
(28 ps median) is given back almost in full as reconvergence pessimism, and
their worst slack was +13.4 ps, above the 10 ps repair margin. Where the
clock paths part near the root, as they do between gates, only about 8 ps
comes back, while the gated branches arrive later than the ungated ones. The
worst miss joins two sequencer flops whose clock paths part after
``max_length5189`` and pass through different gates::

     0.48  192.34 ^ u_sequencer.sram_low_write_data[254]_reg/CLK (SDFHx1_ASAP7_75t_L)
    28.88  221.23 v u_sequencer.sram_low_write_data[254]_reg/QN (SDFHx1_ASAP7_75t_L)
     0.05  221.27 v u_sequencer.sram_low_address[2]_reg/SI (SDFHx1_ASAP7_75t_L)
     ...
    15.86  197.71 ^ u_sequencer._2660_/GCLK (ICGx1_ASAP7_75t_L)
     ...
     4.98  262.97 ^ u_sequencer.sram_low_address[2]_reg/CLK (SDFHx1_ASAP7_75t_L)
     8.00  270.97   clock uncertainty
   -12.25  258.72   clock reconvergence pessimism
     6.61  265.33   library hold time
   -44.05   slack (VIOLATED)

Only 30% of the neighbours shared a leaf net and 53% a clock gate. Hold
repair then had 3,236 scan inputs below its margin (15 of them at the ports),
of 4,609 endpoints in all.

Fix
---

The clock tree stage now orders each chain again right after the tree and
the port-register trim (``reorder_scan_chains`` in ``flow/lib/scan_order.tcl``,
called from ``flow/lib/cts.tcl``). Each chain keeps its flops, its clock, its
ports and its two end flops, which are the port registers that the trim has
already placed near the mean arrival. The flops between the ends are grouped
by the clock gate above them and then by their leaf net. The gates are visited
as a U, like the first stitch, and the leaves and flops of each gate in the
direction of travel. A synchronizer's first stage keeps its second stage right
behind it, so no chain ends on a first stage. The stage writes the new order
to ``4_cts_scan_chains.tsv``. ``scan_chains.tsv`` keeps the placement order,
which the floorplan check and the fault test read with ``3_place.odb``.

The stage reported::

    cts: chain 0: 93 leaf nets under 15 clock gates
    ...
    cts: chain 15: 12 leaf nets under 2 clock gates
    [INFO RSZ-0046] Found 1498 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2911 hold buffers.

Neighbours now share a leaf net in 82.6% of the scan paths and a clock gate in
96.5%. Before repair, 111 paths between gates and 18 between leaves of one
gate were below the margin (52 missed), against 3,221 with the stitched
flow.

Results
-------

Setup is at SS and hold at FF unless noted, from ``4_cts_before_figures.rpt``,
``4_cts_figures.rpt`` and the stage log. The trial:

=========================================  ===============  ===============
Figure                                     Stitched         Ordered
=========================================  ===============  ===============
Scan inputs missing hold, before repair    654 (1)          64
Endpoints in hold repair                   4,609            1,498
Hold buffers                               7,070            2,911
Hold buffers ahead of scan inputs          4,583 (1)        245
Hold buffers ahead of SRAM inputs          2,102            2,027
WNS, TNS (SS)                              +7.7 ps, 0       +8.3 ps, 0
Worst hold (FF)                            +9.7 ps          +9.6 ps
Worst hold (SS)                            +19.2 ps         +19.2 ps
Cells (taps aside)                         47,005           42,846
Cell area                                  7,499 um2        7,196 um2
Utilization                                55.6%            54.9%
Port register skew (SS, FF)                33.8, 18.9 ps    33.8, 18.9 ps
Clock pin slew                             46.2 ps          46.2 ps
Chain length, flop to flop (2)             18.9 mm          32.8 mm
Stage time                                 514 s (3)        340, 362 s
=========================================  ===============  ===============

(1) The stage of 74c83e8 does not report these. They were counted on its
databases in a separate session with the stage's own procedures.
(2) Manhattan distance between the centres of consecutive flops, summed over
the chains. It estimates the scan wire, not the routed length.
(3) The stitched run shared the machine with a second tree build, so the
times are not comparable. The ordered flow ran twice, before and after a
change that left its netlist alone, with the same figures and chain file.

``scan_shift.py`` passed on the new database with the new chain file, all 16
chains at their lengths and polarity::

    scan_shift: ok: chain 6: 637 flops from scan_in[6] to scan_out[6]
    scan_shift: ok: scan_out[15] returns 590 bits after 112 cycles
    scan_shift: PASS (124 s)

The whole runs of the frozen netlist, from the stage figures (route: after
the hold repair on the extracted wires):

=========================================  ===============  ===============
Figure                                     Stitched         Ordered
=========================================  ===============  ===============
Hold buffers after the tree                8,516            4,836
Hold buffers ahead of scan inputs                           251
Hold buffers ahead of SRAM inputs          3,637            3,581
Cells after the tree                       48,971           45,291
Setup WNS (SS), tree                       +7.2 ps          +7.2 ps
Setup WNS (SS), global route               +1.5 ps          +0.6 ps
Hold (FF), extracted, before its repair    -2.5 ps          -0.9 ps
Setup WNS (SS), route                      +23.1 ps         +23.5 ps
Hold (FF), route                           +1.1 ps          +3.9 ps
Hold (SS), route                           +7.7 ps          +15.6 ps
Routing violations                         0                0
Cells, routed                              49,411           45,593
=========================================  ===============  ===============

Routing took the same time in both runs (about 27 min with the other run
on the machine). The ``ordered`` database is the one that ``freeze_signoff``
judges.

What failed on the way
----------------------

==============================================  ===============================================
Finding                                         Cause and fix
==============================================  ===============================================
Port register skew 54.5 ps at SS, over the      The first ordering also moved the chain ends.
47 ps limit, at                                 The new first flop of chain 0 sat on a late
``u_path_top_left.u_rf.entry[406]_reg``         register-file leaf, and the trim had already
                                                run. The ends now stay where the placement
                                                put them, and the skew is 33.8 ps as before.
STA-0363 ``pin ... not found`` for the          ``get_pins`` reads the escaped brackets of
new scan figure                                 register names as a pattern and found 120 of
                                                9,643 scan inputs. ``hold_misses`` now looks
                                                each pin up by name. On the stitched run's
                                                database it counts the same 543 SRAM misses.
1,124 neighbours behind different gates,        The trial grouped by leaf net alone, on the
in a trial on the database before repair        database saved before repair. Grouping by
                                                gate first took this to 334, for about 6 mm
                                                more of chain.
==============================================  ===============================================

What is weak or unchecked
-------------------------

- The ``stitched`` run was not signed off. Its sign-off was stopped early to
  free the machine for the ``ordered`` one.
- The chains are about 14 mm longer from flop to flop in the trial. Routed
  scan wire was not measured apart from the rest.
- The floorplan check compares ``scan_chains.tsv`` with ``3_place.odb``.
  ``make signoff`` runs the scan shift on ``6_final.odb`` with
  ``4_cts_scan_chains.tsv``, which the view ``mokolo_sgm_scan_chains.tsv``
  copies for the SoC's test program.
