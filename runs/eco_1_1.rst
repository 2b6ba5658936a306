ECO of release 1.1
==================

This run made the release 1.1 layout from the routed 1.0 database. It is the
ECO part of the run ``release_1_1``: a clean clone on an empty build folder,
``make signoff THREADS=8`` at commit 06349ef, and the ECO again at commits
68d9dfc and a7f77ea (``runs/release_1_1.rst``). The 1.0 stages of that clone
were built from the empty folder at commit 6161553, whose 1.0 build inputs
are the same. The figures below are those of the first ECO (06349ef) unless
the second is named. Its 1.0 netlists have the MD5 of ``release_1_0``'s
(``1_synth.v`` 68bd398e759c14eca53fb6e2697b63be, ``6_final.v``
90d653faccf188082a7f6d3e1f6064e0), and so do its LEF and eight Liberty views.

Stages
------

==========================  ==========  ===============================================
Stage                       Minutes     Full 1.0 rebuild in the same clone
==========================  ==========  ===============================================
patched copy, synthesis     2.1         synthesis 2.0
netlist patch               1.2         floorplan 3.6, placement 12.4
ECO: place and route        22.9        clock tree 17.1, route 53.3
repair on extracted wires   2.7         repair on extracted wires 23.0
final                       4.2         final 5.3
total to the final layout   33.1        116.9
==========================  ==========  ===============================================

The machine was shared with the 1.0 scripts and sign-off run of the same
clone, which slows each stage but changes no result. The ECO's detailed route
takes most of its stage: the router reads and checks the whole design again,
however few nets change.

The patch
---------

``scripts/eco_patch.py`` compared the two synthesized netlists endpoint by
endpoint. Each register input, clock-gate enable and output port got a
signature from 4,096 random values of the registers, ports and SRAM outputs
that feed it, both netlists drawing the same values by name. Fifteen
endpoints changed besides the 36 new registers: the D pins of
``u_regs.apb_prdata[0]``, ``[1]`` and ``[16]`` (ID bits and the new read-back),
the outputs ``apb_prdata[17]`` to ``[25]``, ``[28]`` and ``[30]``, which in
1.0 shared the flop of the ID bits, and ``dsp_data[7]``. The patch copies the
1.1 logic cone of each back to registers and ports:

=========================  =====
Cells of the patch         Count
=========================  =====
logic in ``u_regs``        125
logic in ``u_sum``         42
registers                  36 (24 on ``pclk``, 12 on ``clk``)
input buffers              8 (``apb_pwdata[23:16]``, unread in 1.0)
=========================  =====

The resynthesized netlist differs from the 1.0 one outside the two changed
units as well, since Yosys numbers and orders the cells of every unit anew
(``u_path_left`` came out with 5,790 cells instead of 6,055). The patch
therefore compares functions, not structure, and the 1.0 logic stays
wherever the function is unchanged. The equivalence check of the 1.1
sign-off proves the result against the resynthesized netlist.

Placement, clocks and chains
----------------------------

The 211 new cells went to the mean place of what they connect to and were
legalized with every 1.0 cell locked: 342.8 um of displacement in all, 7.1 um
at most. No 1.0 cell moved or changed size. Each new register hangs on the
clock leaf of the nearest register that shares its clock net in the
resynthesized netlist, so it sits behind the same clock gate (the transfer
registers, the core copy and each queue slot) or on an ungated ``pclk`` leaf
(shadow and read data).

=======  ======  =====  ==============================================
Chain    1.0     1.1    New flops
=======  ======  =====  ==============================================
5        635     640    ``cfg_conf_min[6:2]``
6        638     640    ``cfg_conf_min[1:0]``
11       635     636    ``cfg_conf_min[7]``
12       635     636    ``queue_entry[2][16]``
13       635     638    ``dsp_data[7]``, ``queue_entry[1][16]``, ``queue_entry[3][16]``
15       112     136    every new ``pclk`` flop
others   635-636 same
=======  ======  =====  ==============================================

The siblings of the core copy lie on chains 5 and 6, which took seven of the
eight flops up to the limit of 640. ``cfg_conf_min[7]`` therefore follows the
nearest ``clk`` flop on a chain with room, ``u_sequencer.iss_pred_min[24]`` on
chain 11, while its clock comes from the leaf of its nearest sibling,
``u_regs.cfg_width[6]``, behind the core copy's gate. Its shift path from
chain 11 is timed like any other. In the first ECO of this run the flop took
the clock leaf of its chain neighbour too, and the sign-off failed on it
(``runs/release_1_1.rst``).

Routing and repair
------------------

The ECO touched 320 nets (316 in the second ECO): those of the new cells, the
clock leaves, scan enables and chain links they joined, and the D pins and
port buffers driven anew. Only these lost their wires. Detailed routing left
0 violations. Sign-off's ``frozen`` check of the first ECO counted 394 nets
rerouted, against at most 400: the router also moved some neighbours.

On the extracted wires one ECO path missed setup by 17.2 ps at SS::

    dsp_ready (in)                       424.0 external delay
    input4458/Y (BUFx2_ASAP7_75t_L)
    u_sum.eco_1061_/Y (INVx1_ASAP7_75t_R) ... 8 cells of the copied queue control
    u_sum.queue_entry[2][16]_reg/D       -17.2 ps

The patch copies the queue's shift and load control for the new bit, and the
copy has unsized cells where the 1.0 control had been repaired. The repair
stage held every 1.0 cell and untouched net and let ``repair_timing`` change
the new cells only. It swapped ``u_sum.eco_1061_`` and ``u_sum.eco_1923_``
from RVT to SLVT, and the ECO's worst setup slack became +16.9 ps at SS on
the flow's constraints, with no hold endpoint of the ECO under the 5 ps
margin. The swaps were made with incremental routing started, which took the
wires off the two cells' six nets, and sign-off found them open. The second
ECO (``cfg_conf_min[7]`` on its sibling's leaf) missed setup by 21.25 ps on
the same path and hold by 45.9 ps at that flop's scan input, and its repair
stage crashed in the first swap (``runs/release_1_1.rst``).

Flow timing of the first ECO, in ps, on its extracted wires (flow constraints,
``scan_en`` free, worst over all paths):

==================  ======  ======  =======
Figure              1.0     ECO     repair
==================  ======  ======  =======
setup, SS           +21.1   -17.2   +16.9
hold, FF            +3.3    +3.1    +3.1
hold, SS            +15.4   +15.5   +15.5
==================  ======  ======  =======

Sign-off's slack of the first ECO against ``release_1_0`` (``slack`` check,
extracted, 5% OCV), in ps. Six nets of the flag path were open in that
layout and had no parasitics, so its figures for those paths are not
reliable, and the layout did not pass sign-off:

=====  ======  ========================  ========================
Mode   Corner  Setup WNS, 1.1 (1.0)      Hold WNS, 1.1 (1.0)
=====  ======  ========================  ========================
func   SS      +20.7 (+21.1)             +15.9 (+15.8)
func   TT      +122.2 (+122.6)           +10.9 (+11.2)
func   FF      +173.4 (+174.0)           +3.1 (+3.3)
shift  SS      +711.2 (+775.4)           +15.9 (+15.8)
shift  TT      +789.3 (+829.4)           +10.9 (+11.2)
shift  FF      +831.5 (+858.2)           +3.1 (+3.3)
=====  ======  ========================  ========================

The worst setup path in shift mode became the new crossing from
``transfer_conf_min[6]`` to ``cfg_conf_min[6]``, bounded at one core period.

Attempts that failed
--------------------

* The first ECO's threshold swaps took the wires off six nets (above), and
  its clock leaf for ``cfg_conf_min[7]`` came from the chain neighbour behind
  another gate. Sign-off failed on both (``runs/release_1_1.rst``).
* In the second ECO the repair stage crashed in its first threshold swap
  (``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster``),
  because the router's callbacks were live without incremental routing.

* ``repair_design`` before routing, with the 1.0 cells held, stopped with
  RSZ-3006: it had to buffer a new net ahead of a held load
  (``u_regs.cfg_p1[3]_reg/SI``). Repair moved to the extracted wires.
* Timing the patched database on placement estimates read -41.7 ps of hold at
  the SRAM inputs and -19.7 ps of setup, on 1.0 paths that the routed wires
  meet. Estimates are not used to judge the ECO.
* A second detailed route in a new session on the routed ECO database broke
  the connectivity of untouched 1.0 nets (``checkConnectivity break`` on
  ``cost_data[10]`` and 14 placement buffers' nets) and crashed. The repair
  stage now routes again only when a cell moves or changes footprint.
* Reading a path end's properties in OpenSTA crashed the timer on this layout
  (``sta::Properties::getProperty(PathEnd*)``), so the repair stage reads the
  endpoint report as text.
* The first ECO gave the input buffers and their nets the same names, and the
  parasitics reader took the nets' nodes for pins (STA-1652, 1,000 warnings).
  The nets now carry a suffix.

Not checked by this run
-----------------------

The ECO's own figures are on the flow's constraints, in which ``scan_en`` is
free. The sign-off of 1.1 judges the layout in each mode and corner.
