Threshold recovery of release 1.2
=================================

The recovery stage (``flow/mokolo_sgm_1_2/recovery.tcl``) runs on the routed
1.2 database after the hold repair, times the extracted wires with the 1.1
flow constraints, and moves logic cells with setup slack to a slower
threshold. The swaps keep every footprint and pin, so no net is routed again.
Figures below are from the stage's own reports (``5_recovery.rpt`` and
``report_power -corner slow`` before and after), at SS with the timer's
default activity, 8 threads. The sign-off power at TT with the workload's
activity is in the record of the release run.

First run: stopped
------------------

The first version moved every logic cell whose output had more than 60 ps of
setup slack at SS, and took a move back where the cell's own output fell
under the slack that the design had before. On the routed database of the
1.2 run at commit fa9b937 it stopped, as it must when setup falls by more
than 1 ps::

   recovery: before: setup 32.0 ps at SS, hold 4.5 ps at FF
   recovery: round 1: 3207 cells moved, 0 taken back, setup 30.5 ps at SS
   recovery: round 2: 1514 cells moved, 0 taken back, setup 30.5 ps at SS
   Error: recovery.tcl, 159 setup fell from 32.0 to 30.5 ps

No moved cell was on the worst path (``u_sequencer.lookup_index[13]_reg``
to ``u_sequencer.next_min[18]_reg``, through ``place3243`` with 91 loads and
``place3242`` with 67). The path's own cells timed alike before and after
the swaps, but its arrival rose by 1.3 ps: RVT twins loaded the two buffer
nets a little more, and the slower slews of moved cells on side inputs
reached the outputs of the path's gates, where the timer keeps the worst
slew over all inputs. A second try that also required the drivers of a
cell's inputs to have the margin still lost 2.0 ps (30.0 ps after round 1),
since the slew effect comes from the loads' side.

Fix
---

A cell now moves only when its own output, the drivers of its inputs and the
outputs of the cells it drives all have more than 60 ps of setup slack at SS.
The take-back uses the same three slacks against the slack before the stage.
Clock tree cells (657 found from the ``clk`` and ``pclk`` ports through
buffers, inverters, HB cells and clock gates), flops, clock gates and hold
cells keep their threshold.

Result on the same database (a scratch run of the stage at commit 0722ebf)::

   recovery: round 1: 3109 cells moved, 0 taken back, setup 32.1 ps at SS
   recovery: round 2: 1461 cells moved, 0 taken back, setup 32.1 ps at SS
   recovery: round 3: 0 cells moved, 0 taken back, setup 32.1 ps at SS
   recovery: 0 slew and capacitance misses after the swaps

=====================  ==========  ==========
Move, first to last    Cells       Rounds
=====================  ==========  ==========
LVT to RVT             1,601       1
SLVT to RVT            1,461       1 and 2
SLVT to LVT            47          1
=====================  ==========  ==========

Power by group on that database, SS, default activity, mW, before and after
the stage:

==============  ===========  ===========  =============  ===========
Group           Internal     Switching    Leakage        Total
==============  ===========  ===========  =============  ===========
Combinational   12.0, 11.4   10.7, 10.7   0.120, 0.040   22.8, 22.2
Sequential      9.75, 9.77   3.31, 3.31   0.261, 0.261   13.3, 13.3
Clock           0.97, 0.97   1.19, 1.19   0.023, 0.023   2.18, 2.18
Macro           20.1, 20.1   0, 0         0.902, 0.902   21.0, 21.0
Total           42.8, 42.3   15.2, 15.2   1.31, 1.23     59.3, 58.7
==============  ===========  ===========  =============  ===========

Setup at SS went from +32.0 to +32.1 ps and hold at FF stayed at +4.5 ps.

In the release run
------------------

The tree nets were renamed after this (84b8ce8), which changed the routing,
so run ``release_1_2`` recovered another routed database::

   recovery: before: setup 23.7 ps at SS, hold 5.0 ps at FF
   recovery: round 1: 3111 cells moved, 0 taken back, setup 23.7 ps at SS
   recovery: round 2: 1491 cells moved, 0 taken back, setup 23.7 ps at SS
   recovery: round 3: 0 cells moved, 0 taken back, setup 23.7 ps at SS

=====================  ==========  ==========
Move, first to last    Cells       Rounds
=====================  ==========  ==========
LVT to RVT             1,589       1
SLVT to RVT            1,491       1 and 2
SLVT to LVT            31          1
=====================  ==========  ==========

==============  ===========  ===========  =============  ===========
Group           Internal     Switching    Leakage        Total
==============  ===========  ===========  =============  ===========
Combinational   12.0, 11.4   10.7, 10.7   0.120, 0.039   22.8, 22.2
Sequential      9.80, 9.82   3.31, 3.31   0.261, 0.261   13.4, 13.4
Clock           1.00, 1.00   1.79, 1.79   0.023, 0.023   2.81, 2.81
Macro           20.1, 20.1   0, 0         0.902, 0.902   21.0, 21.0
Total           42.9, 42.3   15.8, 15.8   1.31, 1.23     60.0, 59.4
==============  ===========  ===========  =============  ===========

Setup and hold did not move, and the final netlist keeps 18 SLVT cells of
39,711 (``slvt_share.py``). Sign-off's power at TT on the workload, after the
stage, is 95.81 mW, of it 6.19 mW combinational (*Release 1.2*, the run
record).
Combinational leakage at SS fell by two thirds, and combinational internal
power by 0.6 mW. At TT, where leakage is about a seventh of that at SS, the stage
should save well under 1 mW of the workload power. That is an estimate,
since no sign-off was run on the database before the stage.

Not done
--------

The stage does not downsize cells. A smaller drive strength changes the
footprint and pin shapes, so each downsized cell would need its nets routed
again, as the hold repair does. Downsizing was not tried on the routed 1.2
database.
