Sign-off of the frozen RTL
==========================

This run took the frozen RTL through every stage and the whole sign-off.
Synthesis, floorplan and placement ran with ``make final views`` on 8 threads
from the flow of commit 3497fdd. The clock tree, route, finish and view stages
ran on 8 threads from the flow of commit 200e0b0, which orders the scan
chains along the tree (``scan_order``). The earlier stages' inputs are the same
in both commits. ``make signoff`` at commit 200e0b0 then found every stage up
to date, ran the project's scripts and ``signoff run ... --record``::

    SIGNOFF PASS mokolo_sgm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The fixes behind the pass, against ``first_signoff``, are in
``routed_hold`` (SRAM gap, port-register trim, hold repair on the extracted
routes), ``scan_order`` (chains ordered along the tree) and the synthesis of
commit 3497fdd, which keeps the RTL's element names on the ``u_sum`` flops.

Timing
------

Slack in ns, from sign-off's ``slack`` and ``clocks`` checks, with extracted
parasitics, 5% OCV and the specification's uncertainty. TNS is 0 in every mode
and at every corner, since no path fails.

=========  ======  =========  =========  ===========  ==========
Mode       Corner  Setup WNS  Hold WNS   Output hold  Port skew
=========  ======  =========  =========  ===========  ==========
func       SS      +0.0235    +0.0172    +0.0921      0.0335
func       TT      +0.1244    +0.0115    +0.0605      0.0233
func       FF      +0.1741    +0.0039    +0.0425      0.0191
shift      SS      +0.7758    +0.0172    +0.0921      0.0335
shift      TT      +0.8296    +0.0115    +0.0605      0.0233
shift      FF      +0.8584    +0.0039    +0.0425      0.0191
=========  ======  =========  =========  ===========  ==========

Port skew is for the ``clk`` port registers, against 0.04705 ns. The worst
setup path at SS lies inside the left path::

    setup/func/SS  0.023519 ns, u_path_left.res_cost[42]_reg/QN to u_path_left.u_min.chunk_min[1]_reg/D
    hold/func/FF   0.00386 ns, u_sequencer.window_right_top[1]_reg/QN to u_sequencer.window_center_top[1]_reg/D

Hold at FF is thin. The route stage's repair session read +3.9 ps on the same
database, which agrees with sign-off.

Layout and power
----------------

=====================================  ==============================================
Figure                                 Value
=====================================  ==============================================
Die, core                              237.60 x 191.16 um, 235.44 x 189.0 um
Cells in the final netlist             45,593 (2,067 SLVT, 4.5%), 7 SRAMs
Cells at synthesis                     36,567 (SLVT 6.3%, ``slvt_share.py``)
Cell area, utilization                 7,520 um2, 55.6%
Routed wire                            383 mm on M1 to M7
DRC                                    0 markers of the deck's 258 rules
LVS                                    0 opens, 0 shorts, 196 ports labelled
Static IR drop, VDD                    1.38% (9.63 mV at ``u_sram_top_left_low``)
Static IR drop, VSS                    1.32% (9.21 mV at ``u_sram_top_right_low``)
Power, TT, workload run                99.2 mW
Clock slew at TT                       28.6 ps, against 60 ps
=====================================  ==============================================

The IR figures use the specification's feed points, the M9 strap segments
under each bump pad (review row DR8). At the floorplan, with 56 mW a rail,
the same grid read 1.58% on VDD and 1.47% on VSS.

The top pair's channel (review row DR7) read at placement a mean usage of
51.1% between the pin faces, worst tile 91.7%, and 58.7% at its mouth, worst
tile 94.4% (``3_place_channel.rpt``). Global routing ended with no overflow,
and detailed routing with no violation.

The SRAM clocks hang on the register tree 30 to 61 ps ahead of the flops'
mean arrival at SS (392.3 ps), as ``4_cts_sram_clocks.rpt`` gives them (review
rows DR9 and R4). No SRAM input missed hold after the tree, with 3,581 hold
buffers on SRAM input paths, 2.2 for each of the 1,638 inputs.

The project's scripts, run by ``make signoff`` ahead of sign-off, all passed:
the floorplan check, the register-file report (97.9% of 4,184 flops behind 28
gates, worst read-path slack +263 ps at SS on the placed database), the SLVT
share, the loop depth (7 register stages), the four-state simulation and the
scan shift through all 16 chains on the final database.

Repeat from a clean clone
-------------------------

``make signoff THREADS=8`` then ran in a fresh clone of commit 12571e1, with
an empty build folder and an empty HOME. It rebuilt every stage, and the
synthesized netlist, the final netlist and the chain file came out
bit-identical to the ones above (same MD5 sums). Its sign-off gave::

    SIGNOFF PASS mokolo_sgm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check had no limits folder beside the clone to compare, and the
figures it wrote to ``runs/signoff.csv`` equal the committed ones.

Stage times
-----------

Wall-clock times on 8 threads, from the files' dates. In the first run a
second flow of the same size shared the machine during the tree and route
stages. In the clean clone a CI run on 6 threads shared it up to the clock
tree.

==================  ===============  ===============
Stage               First run        Clean clone
==================  ===============  ===============
synthesis           1.4 min          1.1 min
floorplan           2.9 min          1.9 min
placement           6.2 min          6.3 min
clock tree          7.9 min          6.8 min
route               27.1 min         24.0 min
hold repair         11.6 min         10.6 min
finish              3.0 min          2.9 min
views               2.8 min          2.2 min
project scripts     3.0 min          3.0 min
sign-off            23.1 min         21.8 min
==================  ===============  ===============

Synthesis runs on one thread. Placement includes its pictures. The final
picture takes another 1.8 min, and ``make signoff`` now builds it too.

What is weak or unchecked
-------------------------

- Hold at FF passes by 3.9 ps and setup at SS by 23.5 ps. Both rest on the
  SRAMs' typical timing views, derated as the kit allows, so every path
  through an SRAM is an estimate.
- The register-file report times the placed database, not the routed one.
- ``slvt_share.py`` judges the synthesized netlist (6.3%). The final share of
  4.5% was counted from ``6_final.v`` by hand.
- The left path has no placement region (review row DR10).
- Two coverage branches were reachable and not reached in this run. The
  tag-error cases of commit 32dc154 reach both, and design, bench, gatesim
  and coverage passed with them on this layout (``signoff run ... --only
  design,bench,gatesim,coverage``: 815 of 815 lines, 318 of 318 branches).
