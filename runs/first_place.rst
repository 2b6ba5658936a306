First placement of the full design
==================================

This is the first run that took the full RTL through ``make place``: scan
flops swapped in at the floorplan, timing-driven global placement, 16 chains
stitched by location, port buffers, ``repair_design``, ``repair_timing`` at the
slow corner with the fast corner loaded, detailed placement and a global
route. It ran on 8 threads, on the RTL and scripts that were then committed
as 8e710a9. ``make place`` took 10 min 48 s from synthesis, of which
placement took about 4 min 30 s. ``make ci-flow`` then passed in both modes
in 3 min 34 s. A rerun from synthesis after the last edits to the scripts'
comments and settings gave the same figures, in 10 min 6 s.

Results
-------

The timing is the flow's own, at SS with ideal clocks and global-route
parasitics, with scan flops, clock gates, 5% derates and 28 ps of setup
uncertainty. Hold is at FF, before the clock tree.

==========================  ===================================
Figure                      Value
==========================  ===================================
WNS, TNS (SS)               +10.6 ps, 0
Worst hold (FF)             -11.3 ps, at SRAM data inputs
Global-route overflow       0
Standard cells, area        37,572 cells (taps aside), 6,713 um2
Utilization                 54% (cells, taps and SRAMs)
SLVT share                  4.4% of cells
Scan chains                 15 of 635 to 637 flops on clk, 112 on pclk
==========================  ===================================

The worst setup path starts at ``dsp_ready``, whose 424 ps budget leaves
about 490 ps for the output queue's write select in ``u_sum``::

    424.0  424.0 ^ input external delay
     51.8  479.3 ^ input4978/Y (BUFx2_ASAP7_75t_L)
     81.5  560.9 v u_sum._967_/Y (NAND2x1_ASAP7_75t_R)
     ...
     38.9  873.6 ^ u_sum._981_/Y (OA21x2_ASAP7_75t_R)
                              10.5   slack (MET)

By unit, over the 2,000 worst setup endpoints (``3_place_units.rpt``):

================================  =====  ==========
Start unit, end unit              Paths  Worst ps
================================  =====  ==========
port, u_sum                          67       10.5
u_sequencer, u_sequencer            122       33.9
u_skid, u_sequencer                  19       61.3
u_skid, port                          4       95.3
u_path_top_right, itself            345      101.6
port, u_sequencer                   111      103.7
u_sum, itself                       103      106.6
================================  =====  ==========

The ``u_sequencer`` paths are the minimum lookup: ``lookup_index`` fans out
to the top path's register file, whose read mux returns through about nine
gates to ``next_min``. The hold misses are the SRAM inputs' 50 ps hold
against ideal clocks, and are left for the tree stage.

The top pair's channel (``3_place_channel.rpt``) reads a mean routing usage
of 50.3% between the pin faces and 58.6% over the 30 um south of the pair,
with the worst tile at 94.4% and no overflow. The pictures are
``first_place.png`` and ``first_place_channel.png`` beside this file.

Where the units went
--------------------

No unit has a region, so the placer put each by its connections. Centres are
in um from the die's lower left corner.

================  ======  ==============  ======================================
Unit              Cells   Centre          Against the plan
================  ======  ==============  ======================================
u_path_left        5,928  (106, 62)       south of centre, not at the west
                                          column's foot
u_path_top_left    7,384  (64, 72)        against the west column
u_path_top         7,220  (117, 110)      in the channel and south of it
u_path_top_right   7,220  (170, 67)       against the east column
u_sum              2,463  (156, 88)       south of centre toward the east
u_sequencer        4,644  (118, 108)      spread over most of the core
u_skid               450  (54, 23)        about 50 um east of the cost pins
u_regs               543  (105, 12)       at the south edge by the APB pins
================  ======  ==============  ======================================

What failed on the way
----------------------

The first placements stopped four times. Each fix is in the scripts.

==================================================  ===================================================
Tool's line                                         Cause and fix
==================================================  ===================================================
``invalid command name "NULL"`` in the stitcher     odb escapes the brackets in register names, so a
                                                    lookup by STA name failed. The stitcher now maps
                                                    STA instances with ``sta::sta_to_db_inst``.
``[ERROR EST-0104] inconsistent parasitics state``  The chains changed the netlist under the placement
                                                    estimate. It is estimated again before
                                                    ``buffer_ports``.
``Found 9492 endpoints with setup violations``,     ``scan_en`` had 470 ps to reach 9,600 SE pins. The
WNS -664.7 ps at ``u_regs.shadow_width[3]_reg/SE``  flow SDC now bounds it at 9 ns, about a shift
                                                    period, with no hold check. Sign-off holds it by
                                                    case analysis in both modes.
``[WARNING DPL-0004] Placed in rows check failed``  The legalizer takes the 50% blockages at the SRAM
(2069 taps and end caps), ``DPL-0033``              pin faces as hard. They are released after global
                                                    placement, which has left room there.
==================================================  ===================================================

A first bound on ``scan_en`` by a ten-cycle multicycle path was wrong for the
pclk chain, where the cycles count in pclk periods, and gave a hold slack of
-27.4 ns at ``u_regs.apb_prdata[16]_reg/SE``. The maximum delay replaced it.

What is weak or unchecked
-------------------------

- The clocks are ideal. Port budgets, the SRAM clock skew and hold wait for
  the tree.
- In shift mode OpenSTA passes no clock through a gate whose SE is held at 1,
  which left 9,645 endpoints unclocked. The CI check of that mode holds SE at 1
  on the scan flops only, and lets ``scan_en`` reach the gates as data.
- ``signoff run --early`` on this database passed lock, placement (taps),
  exceptions and constrained, and failed sdc: no limit gives the scan ports a
  budget in functional mode, where the SDC gives them half of their chain's
  clock period.
- The left path has no placement region yet, and the skid buffer's input
  flops sit about 50 um from the cost pins, not in the strip under the west
  column. Both meet timing here (the cost ports' worst slack is +163 ps).
- The chains are longer than the plan's 550 flops (see ``first_synthesis``).
