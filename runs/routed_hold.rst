Port skew, stacked SRAMs and hold on the routed wires
=====================================================

These runs followed ``first_signoff``, whose layout missed on port skew, two
M4 spacing markers and hold at FF. Each started from a scratch tree with the
flow of commit 5269e74 and one trial change to the floorplan script, on 8
threads. The trial change leaves 0.48 um (ten M4 pitches) between the two
SRAMs of each column, which that floorplan stacked flush. Commit 74c83e8
takes the gap and the route changes below into the flow.

Stacked SRAMs
-------------

The two markers of ``first_signoff`` lay where the upper SRAM's lowest pin
meets the lower SRAM's top edge::

    violation type: Metal Spacing
        srcs: inst:u_sram_top_left_high.u_ram net:u_path_top_left.fill_low[0]
        bbox = (34.3060, 106.0800) - (34.3300, 106.1280) on Layer M4

With the 0.48 um gap every later route ended with no marker, and sign-off's
routing check passed. ``check_floorplan.py`` held the columns to flush
stacking, so sign-off's fault check ``floorplan_macro_flipped`` erred on the
clean copy. The check now expects the gap (commit 8fc6080).

Port skew
---------

The tree stage now moves each register on a port path that lies more than
35 ps from the mean arrival at SS to a nearby net of its own clock domain (the
same gate). In the second run it moved one register::

    cts: u_skid.entry\[0\]\[132\]_reg moves from clknet_3_5__leaf__30405_, 43.6 ps off, to clknet_0__30405_

The worst port register then lay 33.8 ps from the mean at SS in the stage and
30.4 ps in sign-off, against 48.9 ps in ``first_signoff``, and the port skew
check passed.

Hold on the routed wires
------------------------

Hold on the global routes did not hold once the wires were extracted. The
misses moved between the SRAM inputs, the scan inputs and a few flop paths,
so a larger margin chased them at a high cost:

=========================================  ==========  ==========  ==========
Route run                                  Margin      Hold FF     Cells
=========================================  ==========  ==========  ==========
second (hold at FF on the global routes)   5 ps        +5.8 ps     47,007
second, extracted                                      -4.8 ps
third, margin raised                       15 ps       +14.4 ps    49,231
third, extracted                                       -3.0 ps
fourth, margin raised again                25 ps       stopped     (9,667
                                                                   endpoints
                                                                   in repair)
=========================================  ==========  ==========  ==========

The fourth run was stopped after 30 min in hold repair. The route stage now
keeps 10 ps on the global routes, and a second session (``hold_eco.tcl``)
repairs what is left on the routed wires, moving only new and displaced cells
and routing only their nets again.

A first trial of that repair in the route session itself failed. The router
reported over a million violations and then crashed::

    Error: checkConnectivity break, net net3494
    ...
    Segmentation fault

Extraction had dropped the router's patches in that session. Read from the
saved database and the route stage's SPEF, the same repair inserted one
buffer, routed two nets again with no violation in 16 min, and took hold at
FF from -3.0 to +2.8 ps.

Results
-------

The fifth run used the route stage with 10 ps and the repair session. The
sixth repeated the repair session on the same routes once it read the SPEF
before the constraints, and a whole sign-off run judged its final database
(``signoff run``, scratch tree, flow of commit 74c83e8). Stage figures are at
SS for setup and FF for hold, on extracted parasitics.

============================  ============  ============
Figure                        Fifth run     Sixth run
============================  ============  ============
Nets routed again             59            180
Setup WNS (SS), stage         +44.4 ps      +73.4 ps
Hold (FF), stage              +3.1 ps       +4.1 ps
Hold (FF), sign-off           -5.0 ps       +4.1 ps
Port skew (SS), sign-off                    31.4 ps
Routing violations            0             0
Cells                         47,276        47,296
============================  ============  ============

The fifth run's sign-off still missed hold at FF by 5.0 ps on five scan-input
paths (``scan_in[14]`` to ``u_path_top_right.u_rf.entry[153]_reg/SI``), and
by 0.8 ps at TT. The repair session had read the constraints before the SPEF.
The port budgets count from the register nearest the mean arrival, and that
register was then chosen on bare wires. The session read hold at FF as
-2.7 ps where sign-off reads -5.0 ps. Read in the other order, the stage and
sign-off agreed on the sixth run to 0.1 ps.

The sixth run's sign-off passed slack in both modes at every corner, port
skew, routing (0 violations) and DRC. Its only failures were the RTL
register comparison, which the synthesis of commit 3497fdd mends, the stale
pending rows, a floorplan check that still read a removed setting, and the
missing record::

    PASS  slack        setup/func/SS 0.074051 ns, hold/func/FF 0.004137 ns
    PASS  clocks       port_skew/func/SS/clk 0.031359 ns (at most 0.04705)
    PASS  routing      rules 0 violations

Stage times
-----------

==================  ==========  ==========
Stage               Fifth run   Sixth run
==================  ==========  ==========
route               26.5 min
hold repair         12.6 min    14.2 min
final               4.8 min     4.9 min
==================  ==========  ==========

What is weak or unchecked
-------------------------

- The route and clock tree stages still read the constraints at their start
  on placement estimates. Their port-budget register may differ from
  sign-off's, which moves scan-input hold by a few ps. The repair session is
  the one that judges hold.
- The repair session reads hold at SS and FF only. Sign-off also times TT.
- The SRAM timing views are typical only, so every SRAM figure is an
  estimate.
