ECO of release 1.1
==================

This run made the release 1.1 layout from the routed 1.0 database. It is the
ECO part of the run ``release_1_1`` (``runs/release_1_1.rst``): a clean clone
on an empty build folder under ``/var/cache``, with an empty HOME, whose 1.0
stages were built from the empty folder at commit 6161553 (the 1.0 build
inputs of every later commit are the same). The layout that was signed off was
made at commit 551dbe9 by ``make build/mokolo_sgm_1_1/6_final.odb`` and ``make
eco-views`` (8 threads); the attempts before it are listed at the end. Its 1.0
netlists have the MD5 of ``release_1_0``'s (``1_synth.v``
68bd398e759c14eca53fb6e2697b63be, ``6_final.v``
90d653faccf188082a7f6d3e1f6064e0), and so do its LEF and eight Liberty views.

Stages
------

==========================  ==========  ===============================================
Stage                       Minutes     Full 1.0 rebuild in the same clone
==========================  ==========  ===============================================
patched copy, synthesis     2.1         synthesis 2.0
netlist patch               1.2         floorplan 3.6, placement 12.4
ECO: place, repair, route   23.6        clock tree 17.1, route 53.3
repair on extracted wires   1.5         repair on extracted wires 23.0
final                       3.8         final 5.3
total to the final layout   32.2        116.9
==========================  ==========  ===============================================

The synthesis of the patched RTL and the netlist patch ran at commit 06349ef
and were not redone later, since their inputs did not change; their times are
those of that build. The ECO and the stages after it ran at 551dbe9 on 8
threads; the views took 7.8 minutes more, beside a sign-off run of the
``frozen`` check alone. The ECO's detailed route takes most of its stage: the
router reads and checks the whole design again, however few nets change.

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

The 211 cells of the patch went to the mean place of what they connect to
and were legalized with every 1.0 cell locked: 342.8 um of displacement in
all, 7.1 um at most. No 1.0 cell moved or changed size. Each new register
hangs on the clock leaf of the nearest register that shares its clock net in
the resynthesized netlist, so it sits behind the same clock gate (the
transfer registers, the core copy and each queue slot) or on an ungated
``pclk`` leaf (shadow and read data).

=======  =======  =====  ==============================================
Chain    1.0      1.1    New flops
=======  =======  =====  ==============================================
5        635      640    ``cfg_conf_min[6:2]``
6        638      640    ``cfg_conf_min[1:0]``
11       635      636    ``cfg_conf_min[7]``
12       635      636    ``queue_entry[2][16]``
13       635      638    ``dsp_data[7]``, ``queue_entry[1][16]``, ``queue_entry[3][16]``
15       112      136    every new ``pclk`` flop
others   635-636  same
=======  =======  =====  ==============================================

The siblings of the core copy lie on chains 5 and 6, which took seven of the
eight flops up to the limit of 640. ``cfg_conf_min[7]`` therefore follows the
nearest ``clk`` flop on a chain with room, ``u_sequencer.iss_pred_min[24]`` on
chain 11, while its clock comes from the leaf of its nearest sibling,
``u_regs.cfg_width[6]`` (``clknet_2_3__leaf__27256_``, behind the core copy's
gate). Its scan input therefore comes from a flop on an earlier leaf of
another tree branch, and the repair below gives it two hold cells.

Repair before the route
-----------------------

A detailed route in a new session on the routed ECO database broke untouched
1.0 nets (see the attempts below), so the ECO routes once, and setup, hold
and slew are repaired before that route. Every net is timed on placement
estimates, since the new nets have no wires yet. On the placement of the
second attempt, the estimates read -19.7 ps of setup on the flag path, where
its routed wires gave -21.2 ps, and -55.5 ps of hold at the scan input of
``cfg_conf_min[7]``, where the routed wires gave -45.9 ps. In this order,
with every 1.0 cell and untouched net held:

* Slew: a 1.0 net that took new loads and whose estimated slew passes 80% of
  the kit's 320 ps limit gives its new loads a buffer of their own. Only the
  reset net behind the ``presetn`` input buffer qualified: 14 new loads
  beside 44, 275.6 ps estimated (320.8 ps on the routed wires of an ECO
  without the split). Its new loads now hang on ``eco_split19714``
  (BUFx4).
* Setup, to a 10 ps margin on the new cells alone: the flag path into
  ``u_sum.queue_entry[2][16]`` read -19.7 ps, and ``repair_timing`` swapped
  ``u_sum.eco_1061_`` (INVx1) and ``u_sum.eco_1923_`` (AO21x1) from RVT to
  SLVT. The patch copies the queue's shift and load control for the new bit,
  and the copy has unsized cells where the 1.0 control had been repaired.
* Hold, to a 5 ps margin at FF and SS on each ECO endpoint: two HB4xp67
  delay cells before ``cfg_conf_min[7]/SI`` took it from -62.6 ps, the worse
  of FF and SS, to +30.7 ps on the estimates (the first left it under the
  margin). HB4xp67 is on the
  flow's don't-use list, which keeps the weak xp cells out of synthesis and
  repair; the ECO names it for hold alone, since it gives about 35 ps at FF
  where a BUFx2 gives 13 ps, and so takes fewer cells and nets.

Afterwards the worst setup slack over the whole block read +5.7 ps on the
estimates and the worst hold -41.7 ps at FF, both on 1.0 paths (SRAM inputs
for hold) that the routed wires meet; the estimates are used only for the
ECO's own endpoints.

Routing and repair on the extracted wires
-----------------------------------------

The ECO touched 319 nets: those of the new cells, the clock leaves, scan
enables and chain links they joined, the D pins and port buffers driven anew,
and the nets of the split buffer and the hold cells. Only these lost their
wires. Detailed routing left 0 violations. Sign-off's ``frozen`` check counted
398 nets rerouted, against at most 400: the router also moved some neighbours.

The repair stage then timed the extracted wires. It found no ECO endpoint
under its 5 ps setup margin, so it swapped nothing, and no hold, slew or
capacitance miss, any of which would have stopped it. Its swap path (new
logic cells on a missing path taken to SLVT on the database itself, after an
empty incremental round builds the router's grid) was tried on the routed
database of the second attempt: it mended that attempt's -21.25 ps with
seven swaps, and two such swaps kept every wire of their six nets.

The ECO stage times its routed wires too, but it read its constraints on the
placement estimates, so the registers that its port budgets count from were
chosen on estimated clock arrivals; its worst hold, -7.6 ps at FF, is the
input path from ``scan_in[14]``, whose budget counts from such a register. Its
figures therefore differ from those of the repair stage, which reads the
constraints on the extracted wires as sign-off does. The table gives the
repair stage's.

Flow timing, in ps, on the extracted wires (flow constraints, ``scan_en``
free, worst over all paths):

==================  ======  ==========
Figure              1.0     1.1 routed
==================  ======  ==========
setup, SS           +21.1   +17.4
hold, FF            +3.3    +3.2
hold, SS            +15.4   +15.5
slew misses         0       0
==================  ======  ==========

Sign-off's slack against ``release_1_0`` (``slack`` check, extracted, 5% OCV),
in ps:

=====  ======  ========================  ========================
Mode   Corner  Setup WNS, 1.1 (1.0)      Hold WNS, 1.1 (1.0)
=====  ======  ========================  ========================
func   SS      +18.0 (+21.1)             +15.9 (+15.8)
func   TT      +122.2 (+122.6)           +10.9 (+11.2)
func   FF      +173.4 (+174.0)           +3.2 (+3.3)
shift  SS      +707.9 (+775.4)           +15.9 (+15.8)
shift  TT      +786.2 (+829.4)           +10.9 (+11.2)
shift  FF      +828.1 (+858.2)           +3.2 (+3.3)
=====  ======  ========================  ========================

The worst setup path at SS in functional mode runs from ``dsp_ready`` to the
clock-gate enable ``u_sum._1968_/ENA``, a 1.0 path whose input buffer net
took the new loads of the flag logic. In shift mode it is the new crossing
from ``transfer_conf_min[7]`` to ``cfg_conf_min[7]``, bounded at one core
period. Hold is unchanged within 0.3 ps.

Clock slew
----------

Sign-off read the clock slew at TT as 53.8 ps at
``u_regs.cfg_conf_min[6]_reg/CLK`` in 1.1, against 27.6 ps at
``u_sequencer.next_min[12]_reg/CLK`` in 1.0. Both are within the 60 ps limit.
The rise comes from the clock leaf that the ECO gave the core copy of
CONF_MIN. All eight ``cfg_conf_min`` flops hang on the leaf of their sibling
``cfg_width[6]``, the net ``clknet_2_3__leaf__27256_`` behind the core copy's
clock gate ``u_regs._411_``, which no other new register joined. In 1.0 that
net is short. Its driver ``clkbuf_2_3__f__27256_`` (BUFx12) stands at (103.5,
31.6) um, and its seven flops and one dummy load within 8 um of it. The ECO
placed each new cell at the mean place of what it connects to, which put the
core copy at x = 140.7 to 143.6 um and y = 45.1 to 51.0 um, 59 um of Manhattan
distance from the driver for ``cfg_conf_min[6]``. The leaf's routed wire
therefore grew by 53 um, with the eight new clock pins at its far end. The
driver's own output slew rose by only 7 ps, and the rest is the RC of the new
branch. The old and the new wire of the net both run mostly on M2 and M3, as
the net's segments in each ``6_final.def`` show.

These figures come from one OpenROAD session for each final database, with the
TT Liberty of the flow settings (``lib_typical``) and the SRAM views, the
database's own ``6_final.spef``, and the build's functional constraints read
with the tree built and clocks propagated. Slews are the largest of rise and
fall (``slew_max``), the wire length is that of the net's routed wire in the
database, and the capacitance is from ``report_net``:

==============================================  ===================  ===================
``clknet_2_3__leaf__27256_``                    1.0                  1.1
==============================================  ===================  ===================
loads                                           8 (7 flops and       16 (15 flops and
                                                ``clkload447``)      ``clkload447``)
routed wire                                     9.2 um               62.3 um
capacitance, pins and wire                      7.3 fF               19.3 fF
of it wire                                      1.4 fF               9.4 fF
slew at the driver's output                     11.9 ps              18.9 ps
slew at ``cfg_width[6:0]``                      12.3 to 12.8 ps      22.3 to 28.9 ps
slew at ``cfg_conf_min[7:0]``                                        50.7 to 53.8 ps
worst flop clock pin of the block               27.6 ps,             53.8 ps,
                                                ``next_min[12]``     ``cfg_conf_min[6]``
==============================================  ===================  ===================

The 1.0 worst, ``u_sequencer.next_min[12]_reg/CLK``, sits on
``clknet_1_1__leaf__30088_``, a leaf of 14 loads and 64.5 um of wire. In the
same sessions the seven SRAM clock pins read 29.6 to 31.4 ps in both layouts.
Sign-off's figure equals the flops' worst, so it does not count them. The 1.1
flow is kept as released.

Attempts that failed
--------------------

* First ECO (06349ef). The repair stage's threshold swaps ran with
  incremental routing started, which took the wires off the two cells' six
  nets, and ``cfg_conf_min[7]`` took the clock leaf of its chain neighbour
  behind another gate. Sign-off failed on both (``runs/release_1_1.rst``).
* Second ECO (68d9dfc, a7f77ea). With the sibling's leaf, the routed ECO
  missed setup by 21.25 ps on the flag path and hold by 45.9 ps at the scan
  input of ``cfg_conf_min[7]``. The repair stage crashed in its first
  threshold swap (``grt::GlobalRouter::addDirtyNet`` from
  ``odb::dbInst::swapMaster``), because the router's callbacks were live
  without its grid. On the same database, ``repair_timing``'s swaps after an
  empty incremental round did not crash but again took the wires off the six
  nets; a swap made on the database directly kept them.
* Third ECO (62aed15). The repair before the route stopped at its first hold
  buffer: ``insert_buffer`` numbers the name it is given, and the script
  looked for the plain name. It now finds the buffer as the endpoint's new
  driver (b4a3a79).
* Fourth ECO (b4a3a79). Routed with 0 violations and repaired with no swap;
  its sign-off passed ``equiv``, ``rtl``, ``crossings``, ``gatesim``,
  ``routing``, ``lvs`` and ``parasitics``, which had failed before, and
  failed ``electrical``: six pins of the ``presetn`` reset net read up to
  320.8 ps against 320 ps at SS, and ``rebuilt``, since ``views_1_1/`` held
  the views of the first build. The split above (860f1c5) cures the first.
* Fifth ECO (38e7caf, views committed in 1b56221). With the split and five
  BUFx2 before ``cfg_conf_min[7]/SI``, its sign-off with ``--record`` passed
  every check but ``goals``: 401 nets rerouted against the estimate of 400.
  The hold cell became HB4xp67 (551dbe9), which took two cells where five
  BUFx2 had taken five, and 319 touched nets in place of 322.
* ``repair_design`` before routing, with the 1.0 cells held, stopped with
  RSZ-3006: it had to buffer a new net ahead of a held load
  (``u_regs.cfg_p1[3]_reg/SI``). The split above does the one repair that
  the ECO needed, by rule.
* A repair before the route on the 1.0 SPEF for the old nets, with the new
  nets left bare (``EST-0027``, wire-load models), did not see the flag path.
  Reading the SPEF after the estimates takes the estimates off the new nets
  too, so the repair runs on estimates alone.
* A second detailed route in a new session on the routed ECO database broke
  the connectivity of untouched 1.0 nets (``checkConnectivity break`` on
  ``cost_data[10]`` and 14 placement buffers' nets) and crashed. The repair
  stage therefore never routes.
* Reading a path end's properties in OpenSTA crashed the timer on this layout
  (``sta::Properties::getProperty(PathEnd*)``), so the ECO scripts read the
  endpoint report as text.
* The first ECO gave the input buffers and their nets the same names, and the
  parasitics reader took the nets' nodes for pins (STA-1652, 1,000 warnings).
  The nets now carry a suffix.

Not checked by this run
-----------------------

The ECO's own figures are on the flow's constraints, in which ``scan_en`` is
free. The sign-off of 1.1 judges the layout in each mode and corner.
