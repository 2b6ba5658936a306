First route: the winner SRAM off the M4 grid
============================================

The route stage (``flow/lib/route.tcl``) took the database of
``first_clock_tree`` on 8 threads. Global routing with the stage's layer
reserves (M2 0.50, M3 0.35, M4 0.20, M5 0.15, M6 and M7 0.10) met no
overflow, and timing on the global routes was close:

=======================  ============  =================
Figure                   Global route  After its repair
=======================  ============  =================
WNS, TNS (SS)            -5.5 ps, -11  +0.8 ps, 0
Worst hold (FF)          +2.9 ps       +5.3 ps
Overflow                 0             0
=======================  ============  =================

Usage was 29% on M2 and M3, 22% on M4, 7% on M5 and under 1% on M6 and M7.

Detailed routing then stopped in its first pass, 10 min into the stage::

    [WARNING DRT-0418] Term u_sram_winner.u_ram/clk has no pins on routing grid
    [ERROR DRT-0255] Maze Route cannot find path of net u_sram_winner_clock in worker
    of routeBox ( 115710 39900 ) ( 119700 43890 ).

Cause
-----

The floorplan put ``u_sram_winner`` at y = 1.08 um, the core's lower edge.
Its pins lie on a 0.048 um pitch from the macro's origin, so all 75 of them
fell between M4 tracks, and the router warned about each. The column and top
SRAMs sit at 22.08 and 106.08 um, which are multiples of the M4 pitch, and
none of their pins was off the grid. A session that kept only the winner
SRAM's nets routed them alone, and six of them failed the same way (read data,
write data, the clock), so the clock branch was only the first to fail.

Fix
---

The winner SRAM must sit at a y that is a multiple of 0.048 um. A trial
floorplan placed it at 1.104 um, the next such value above the core edge, in
a scratch copy of the floorplan script. No pin was then off the grid, and the
same flow routed through to the database of ``first_signoff``. The floorplan
now places it so (commit 5b1c9fb).

What is unchecked
-----------------

The stage now stops only on overflow or on a slack floor. It does not look
for macro pins off the routing grid before detailed routing, so this fault
costs about 10 minutes before it shows.
