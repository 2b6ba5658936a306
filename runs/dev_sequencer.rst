First builds with the mended sequencer
======================================

The sequencer mend of commit 9a72260 (``commit_due``) changes the synthesized
netlists of all three releases, so each was laid out again. Run
``dev_sequencer`` is that first build: one ``make -k signoff THREADS=8`` in a
clone of 9a72260 under ``/var/cache``, then the stages and checks named below
again after each fix, in the same clone and in a second clone that took over
its 1.0 stages up to detailed routing. It found one hold miss that the flow
did not see, and it gave the layouts from which the hand-off views of commit
fc3b179 were written. The release run ``rebuild_sequencer`` then built the
three releases again from a clean clone (``runs/rebuild_sequencer.rst``).

scan_en hold in 1.2
-------------------

On the first 1.2 layout, ``scan_en_timing.py`` failed::

   scan_en_timing: SS     clk   flops          9543   1107.3     80.7   4768.4     -2.4
   scan_en_timing: FAIL: SS: clk hold slack from scan_en -2.4 ps
   scan_en_timing: ok: FF: clk hold slack from scan_en 1.5 ps

The endpoint was ``u_path_top_right.u_rf.entry[896]_reg/SE``. It hangs on
``wire2175``, the first buffer after the ``scan_en`` port, 80.7 ps from the
port, and its clock comes through a register-file clock gate at 306.3 ps,
63.7 ps after the reference register
(``u_path_top_right.u_rf.chunk_select[4]_reg``, 242.6 ps). The routed hold
stage had read +0.9 ps at SS on the same wires and left the layout as it was::

   route hold: hold on the routed wires 0.2 ps at FF, 0.9 ps at SS
   route hold: no hold miss, database written unchanged

The two disagree about the reference register. The shift constraints hold
``scan_en`` at 1, so OpenSTA clocks only the ungated registers, and their
budgets count from the register nearest those registers' mean arrival at the
one corner of each sign-off session. The flow times functional mode with
``scan_en`` free, and ``at_mean_arrival`` picks one register for all registers
and both corners, which arrives later. An input's hold budget then starts
later in the flow than in shift mode.

The hold stage (``flow/lib/hold_eco.tcl``, shared by 1.0 and 1.2) now finds
each corner's shift-mode reference register of each clock, with ``scan_en``
held at 1, and adds it as a further minimum input delay on the inputs of that
clock: chain 15, ``presetn`` and the APB ports on ``pclk``, every other input
on ``clk``, ``scan_en`` on both (commits 78e18f9, 3c54675 and d36bda7). Hold
takes the earliest arrival. On the same 1.2 database::

   route hold: hold of 77 inputs also timed from u_path_top_right.u_rf.chunk_select[4]_reg/CLK (clk)
   route hold: hold of 77 inputs also timed from u_path_top_left.lane[0].u_lane.min_plus_p2[0]_reg/CLK (clk)
   route hold: hold on the routed wires -5.5 ps at FF, -5.2 ps at SS
   [INFO RSZ-0032] Inserted 1 hold buffers.
   route hold: rerouted_nets 11

The references are those that ``scan_en_timing.py`` uses at SS and at FF. On
1.0 the stage found -6.7 ps at FF and rerouted 123 nets, where it had found
no miss before.

====================================  ================  ================
``scan_en`` hold, ``clk``, ps         first 1.2 build   after the fix
====================================  ================  ================
SS                                    -2.4              +23.9
FF                                    +1.5              +13.5
====================================  ================  ================

Shift-mode timing models
------------------------

The views session now releases ``scan_en`` and holds SE at 1 on the scan
flops alone (commit 5ac069d), and ``model_check.py`` fails on any port with a
check or arc in flat timing and none in the model. On the dev layouts:

==========================  ==================  ===================  ==================
Shift models                ``scan_in`` with    ``scan_out`` with    ``model_check.py``
                            setup and hold      clock-to-output
==========================  ==================  ===================  ==================
1.0, views session before   8 of 16             9 of 16              FAIL, 124 ports
1.0, views session after    16 of 16            16 of 16             PASS
1.2, views session before   6 of 16             8 of 16              FAIL, 140 ports
1.2, views session after    16 of 16            16 of 16             PASS
==========================  ==================  ===================  ==================

The functional models, the hand-off SDC files and the LEF were byte-identical
from both sessions.

Register-file read path
-----------------------

``rf_report.py`` now times the lookup read as well as the window read
(commit 81741ae). The lookup read binds in every release:

=======  ===========  ===========  ========================================================
Build    Window, ps   Lookup, ps   Worst lookup path
=======  ===========  ===========  ========================================================
1.0      +173.5       +39.4        ``lookup_index[7]_reg`` to ``next_min[9]_reg``
1.1      +173.2       +39.0        ``lookup_index[7]_reg`` to ``next_min[9]_reg``
1.2      +154.6       +42.7        ``lookup_index[13]_reg`` to ``next_min[21]_reg``
=======  ===========  ===========  ========================================================

Sign-off of the dev layouts
---------------------------

The sign-off runs here had no ``--record`` and are not the release's. 1.0 at
81741ae, with the new hold stage: 29 passed, and ``rebuilt`` failed since the
views were not yet committed (faults 13 of 13). 1.2 at 81741ae on the layout
of the new hold stage: 31 passed, and ``rebuilt`` failed for the same reason
(faults 4 of 4). 1.1 at fc3b179, with its views committed: SIGNOFF PASS,
32 passed (faults 11 of 11). The clock-tree script on 1.2 measured a ``clk`` skew of
61.2 ps at SS against 60 ps, so ``clock_skew_1_2`` stays in
``signoff/pending``.

==========================  ===============  ===============  ===============  ===========
Figure                      1.0              1.1              1.2              limit
==========================  ===============  ===============  ===============  ===========
Setup at SS, func           +38.9 ps         +35.2 ps         +38.6 ps         >= 0
Hold at SS / FF             +5.7 / +3.5 ps   +5.7 / +2.5 ps   +7.5 / +2.5 ps   >= 0
Power at the workload, TT   99.19 mW         99.21 mW         95.93 mW         1.2: 97.0
Standard-cell area          7,469.5 um2      7,498.0 um2      6,833.4 um2      1.2: 7,200
Synthesized cells           36,603           36,936           36,936           75,000
==========================  ===============  ===============  ===============  ===========

Not checked here: the dev runs did not compare MD5 sums with one another.
