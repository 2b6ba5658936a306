==============================
Mokolo-SGM integration notes
==============================

Mokolo-SGM is delivered as one flat ASAP7 hard block, ``mokolo_sgm``, of
about 45,000 standard cells (44,779 in release 1.0) and seven SRAM macros.
It routes its signals on M2 to M7 and uses M8 and M9 for its supply straps,
whose M9 straps are its supply pins. These notes give you what the SoC needs
to place, connect, time and start the block. The ports, streams and
registers are specified in *Mokolo-SGM interface*, and the function, timing
targets and floorplan in *Mokolo-SGM specification*.

Release 1.2 is the release for production. It has the function of release
1.1, which adds a low-confidence flag to each result, implemented again in
the same outline with the same pins and supply pins, and with a new clock
tree, placement and routing that spend less power and area. Release 1.1 was
made as a functional ECO on the routed layout of release 1.0. Sections
Release 1.2 and Release 1.1 give what changes for the SoC with each. The
other sections give the figures of release 1.0, from the run
``rebuild_sequencer``, the sign-off of a clean rebuild of releases 1.0, 1.1
and 1.2, unless another run is named. The later run ``release_trim`` rebuilt
1.0 and 1.1 with the same netlists and changed only the 1.2 layout. Its record is kept with the other run
records.

Release 1.2
===========

What changes
------------

Release 1.2 has the registers, results and ID of 1.1 (ID reads 0x53474D02),
so software and the SoC's logic see no difference. What changes is the
timing that the SoC integrates against:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.1
     - Release 1.2
   * - ``clk`` latency at SS, mean over the flops, and skew
     - 357.1 ps, 127.1 ps
     - 272.5 ps, 51.5 ps
   * - ``clk`` latency at FF, mean over the flops, and skew
     - 209.8 ps, 76.8 ps
     - 168.5 ps, 46.4 ps
   * - ``pclk`` latency at SS, mean over the flops, and skew
     - 137.4 ps, 19.8 ps
     - 103.7 ps, 5.5 ps
   * - ``pclk`` latency at FF, mean over the flops, and skew
     - 77.9 ps, 11.5 ps
     - 59.6 ps, 4.0 ps
   * - SRAM clock pins at SS, min, mean and max
     - 292.5, 305.8 and 318.3 ps (estimates)
     - 110.4, 169.7 and 205.7 ps (estimates)
   * - Committed abstract and timing models
     - ``views_1_1/``
     - ``views_1_2/``
   * - Other views (GDS, netlist, SPEF, SDC, scan chains)
     - ``build/mokolo_sgm_1_1/views/``
     - ``build/mokolo_sgm_1_2/views/``
   * - Scan chain order
     - that of 1.1
     - new, along the 1.2 tree, 636 to 638 flops on each ``clk`` chain and
       136 on chain 15

The latencies come from ``clock_trees.py`` on the final 1.2 database. Balance
the SoC's tree to the 1.2 means when you integrate 1.2, because the ``clk``
mean is about 84 ps shorter at SS than that of 1.1. The port budgets still
count from the mean arrival at the block's registers, so they keep their
values, but the models of ``views_1_2/`` give the arcs against the new
latency. Read them in place of the 1.1 models. Take the scan order from
``mokolo_sgm_scan_chains.tsv`` of the 1.2 views, since the flops sit in other
places along each chain.

The SRAMs are clocked ahead of the flops on a branch of their own, about 59
ps at FF on the mean. That stays inside the block, and the SoC does not see
it.

What stays
----------

These stay as they are for 1.1 and 1.0:

* the die, the core and the outline, and the pins and supply pins of the
  LEF, which differs from that of 1.1 only in the top edge of its
  obstructions (190.103 um in place of 190.211 um),
* every pin's name, layer and position, and the port order of the module,
* the port budgets, the drivers and loads that they assume, and the
  uncertainty (section Port timing),
* the registers and their reset values, the clocks and resets, with no new
  clock and no constraint of the SoC's between ``clk`` and ``pclk``,
* 16 scan chains, 15 on ``clk`` and chain 15 on ``pclk``, shifted at 10 ns,
* the macro places, the power grid, its M8 and M9 straps and the feed points
  under the SoC's bump pads.

The 1.2 sign-off holds the ports, pins, pin order and outline to the final
1.1 database (its ``frozen`` check), and it includes the limits of 1.0 and
1.1 and the goals of 1.2.

Figures of release 1.2
----------------------

The run ``release_trim`` built and signed off the 1.2 database with its
trimmed clock tree (``runs/release_trim.rst``). The last column gives the
figure of 1.1, whose layout is the same in both runs.

.. list-table::
   :header-rows: 1
   :widths: 40 24 14 22

   * - Figure
     - Release 1.2
     - Run
     - Release 1.1
   * - Standard cells in the final netlist
     - 39,522
     - ``release_trim``
     - 44,995
   * - Standard-cell area
     - 6,833.5 um2
     - ``release_trim``
     - 7,498.04 um2
   * - Flops on ``clk``, on ``pclk``
     - 9,543, 136
     - ``release_trim``
     - 9,543, 136
   * - Port skew of ``clk`` at SS
     - 23.1 ps
     - ``release_trim``
     - 31.7 ps
   * - Largest difference of the timing models from flat timing, SS and FF
     - 4.35 ps, 1.99 ps
     - ``release_trim``
     - 2.52 ps, 1.41 ps
   * - ``scan_en`` window on ``clk``, earliest (FF) and latest (SS)
     - 13.8 ps before, 8.74 ns after
     - ``release_trim``
     - 83.3 ps before, 6.65 ns after
   * - ``scan_en`` window on ``pclk``, earliest (FF) and latest (SS)
     - 227.7 ps before, 9.07 ns after
     - ``release_trim``
     - 14.2 ps before, 9.41 ns after
   * - Power at the workload, TT, and of it the SRAMs
     - 95.9 mW, 77.8 mW
     - ``release_trim``
     - 99.2 mW, 77.8 mW
   * - Static IR drop on ``VDD`` and ``VSS``
     - 1.69%, 1.60%
     - ``release_trim``
     - 1.71%, 1.61%
   * - Worst hold slack at FF inside the block
     - 3.1 ps
     - ``release_trim``
     - 2.5 ps

The power check counts the SRAMs as for 1.0 and 1.1 (section Power), so the
3.3 mW saved is all in the standard cells: 2.9 mW in the clock tree, 0.4 mW
in the combinational cells. The ``clk`` skew of 51.5 ps at SS meets the
60 ps target of 1.2 and stays inside the block. The port skew, which the
SoC's budgets rest on, is 23.1 ps against the 47.05 ps limit.

Release 1.1
===========

What changes
------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Release 1.0
     - Release 1.1
   * - PENALTY (0x0C) bits 23 to 16
     - read 0, ignored on write
     - CONF_MIN, read and write, reset value 0
   * - ``dsp_data[7]``
     - 0
     - LOW_CONFIDENCE, straight from a flop like the other result bits
   * - ID (0x14)
     - 0x53474D01
     - 0x53474D02
   * - Committed abstract and timing models
     - ``views/``
     - ``views_1_1/``
   * - Other views (GDS, netlist, SPEF, SDC, scan chains)
     - ``build/mokolo_sgm/views/``
     - ``build/mokolo_sgm_1_1/views/``

Software written for 1.0 runs on 1.1 with the same results as long as it
writes 0 into PENALTY bits 23 to 16, because CONF_MIN = 0 flags no pixel.
Read ID to tell the releases apart. *Mokolo-SGM interface* gives CONF_MIN and
the flag in full.

In the timing models of 1.0, ``dsp_data[7]`` and ``apb_prdata[19]``,
``[20]``, ``[21]`` and ``[23]`` have no output arc, and ``apb_pwdata[23:16]``
has no setup or hold check, because 1.0 ties those outputs low and leaves
those inputs unread. In 1.1 these outputs come from flops and these inputs
are read, and the models of ``views_1_1/`` carry their arcs. Read those
models in place of the 1.0 ones, and give these pins the budgets of their
port group (424 ps for ``dsp_*``, 1.6 ns for ``apb_*``).

What stays
----------

These stay as they are for 1.0:

* the die, the core and the outline (section Outline and pins),
* every pin's name, layer and position, and the port order of the module,
* the port budgets, the drivers and loads that they assume, and the
  uncertainty (section Port timing),
* the clocks and resets, with no new clock and no constraint of the SoC's
  between ``clk`` and ``pclk`` (section Clocks and resets),
* 16 scan chains, 15 on ``clk`` and chain 15 on ``pclk``, shifted at 10 ns,
* the supply pins, the feed points and the SRAMs with their views.

The 1.1 sign-off holds the ports, pins, pin order, outline and the placement
of every 1.0 cell to the final 1.0 database (its ``frozen`` check), and it
includes the same limits as that of 1.0.

Figures of release 1.1
----------------------

The run ``rebuild_sequencer`` built the 1.1 database with its ECO and signed
it off: SIGNOFF PASS, with and without ``--release``
(``runs/rebuild_sequencer.rst``). The last column names the section that
gives the figure of 1.0.

.. list-table::
   :header-rows: 1
   :widths: 36 28 14 22

   * - Figure
     - Release 1.1
     - Run
     - 1.0 figure in
   * - Standard cells in the final netlist
     - 44,995
     - ``rebuild_sequencer``
     - the introduction
   * - Cells added by the ECO, 1.0 cells moved
     - 216, 0
     - ``rebuild_sequencer``
     -
   * - Flops on ``clk``, on ``pclk``
     - 9,543, 136
     - ``rebuild_sequencer``
     - Clock latency
   * - Flops on the ``clk`` chains, on chain 15
     - 635 to 640, 136
     - ``rebuild_sequencer``
     - Scan
   * - ``clk`` latency at SS, mean over the flops, and skew
     - 357.1 ps, 127.1 ps
     - ``rebuild_sequencer``
     - Clock latency
   * - ``clk`` latency at FF, mean over the flops, and skew
     - 209.8 ps, 76.8 ps
     - ``rebuild_sequencer``
     - Clock latency
   * - ``pclk`` latency at SS, mean over the flops, and skew
     - 137.4 ps, 19.8 ps
     - ``rebuild_sequencer``
     - Clock latency
   * - ``pclk`` latency at FF, mean over the flops, and skew
     - 77.9 ps, 11.5 ps
     - ``rebuild_sequencer``
     - Clock latency
   * - Largest difference of the timing models from flat timing, SS and FF
     - 2.52 ps, 1.41 ps
     - ``rebuild_sequencer``
     - Timing models
   * - ``scan_en`` window on ``clk``, earliest (FF) and latest (SS)
     - 83.3 ps before, 6.65 ns after
     - ``rebuild_sequencer``
     - Scan enable
   * - ``scan_en`` window on ``pclk``, earliest (FF) and latest (SS)
     - 14.2 ps before, 9.41 ns after
     - ``rebuild_sequencer``
     - Scan enable
   * - Power at the workload, TT, and of it the SRAMs
     - 99.2 mW, 77.8 mW
     - ``rebuild_sequencer``
     - Power
   * - Static IR drop on ``VDD`` and ``VSS``
     - 1.71%, 1.61%
     - ``rebuild_sequencer``
     - Power
   * - Worst hold slack at FF inside the block
     - 2.5 ps
     - ``rebuild_sequencer``
     - Known weaknesses

Balance your clock tree to the 1.1 latencies when you integrate 1.1. The
power check of 1.1 counts the SRAMs in the same way as that of 1.0 (section
Power).

Views
=====

``make views`` writes the hand-off views from the final database into
``build/mokolo_sgm/views/``. Each text view begins with a line that says that
``make views`` generated it. The abstract and the timing models are small, so
a copy of each is committed in ``views/`` of the repository, and sign-off
checks that a clean rebuild gives the same files.

===============================  ==================================================  ==========
View                             Content                                             Committed
===============================  ==================================================  ==========
``mokolo_sgm.gds``               the block with its cells as instances; the SRAMs    no
                                 are empty cells with their LEF pins
``mokolo_sgm.lef``               abstract with pins, obstructions and the M9         yes
                                 supply pins
``mokolo_sgm_MODE_CORNER.lib``   late timing model of each mode (``func``,           yes
                                 ``shift``) at SS and FF, each written in a
                                 session of its own
``mokolo_sgm_MODE_CORNER``       early timing model of each, for hold                yes
``_early.lib``
``mokolo_sgm.v``                 the final netlist, with scan chains and clock       no
                                 trees
``mokolo_sgm.spef``              parasitics of the final layout, from the kit's      no
                                 one set of extraction rules
``mokolo_sgm_func.sdc``,         each mode's constraints as timed on the layout,     no
``mokolo_sgm_shift.sdc``         written out with their values
``mokolo_sgm_scan_chains.tsv``   every chain's flops in shift order                  no
===============================  ==================================================  ==========

The kit ships no layout for its SRAMs, so the GDS holds them as empty cells.
Merge the SRAM layouts of your memory supplier before tape-out.

The ECO of release 1.1 writes the same set of views from the 1.1 database
into ``build/mokolo_sgm_1_1/views/``, and the abstract and timing models of
1.1 are committed in ``views_1_1/``. ``views/`` keeps those of 1.0, and the
sign-off of each release checks the folder of that release against a clean
rebuild.

Outline and pins
================

The die is 237.60 x 191.16 um (45,419.6 um2), the core 235.44 x 189.0 um,
fixed at RTL freeze. The pins sit on the die edge, as the abstract gives
them.

===========  ==========  =====  =======================================================
Edge         Layer       Pins   Position
===========  ==========  =====  =======================================================
west         M4          60     ``cost_*``, y = 12.88 to 18.54 um, below the west
                                SRAM column
east         M4          20     ``dsp_*``, y = 15.56 to 17.39 um, below the east
                                SRAM column
south        M5          82     ``apb_*`` at x = 101.5 to 108.8 um, ``pclk`` and
                                ``presetn`` at 115.2 to 115.3 um, ``clk``, ``rst_n``
                                and ``scan_en`` at 131.2 to 131.4 um
south        M5          32     ``scan_in[i]`` and ``scan_out[i]`` in pairs spread
                                from x = 9.9 to 227.6 um
===========  ==========  =====  =======================================================

Place the matching-cost block to the west and the consumer of disparities to
the east, so that the streams need no long routes across the SoC. ``VDD`` and
``VSS`` are pins on M9, five straps each on the SoC's bump pitch of 50 um.

Clocks and resets
=================

The block has two clocks. ``clk`` runs the core at 941 ps and ``pclk`` runs the
APB logic at 4 ns, asynchronous to ``clk``. ``pclk`` may run at any frequency
up to 250 MHz whose period is at least twice that of ``clk``. Every signal
between them passes a two-flop synchronizer or a bus held still by a handshake
inside the block, and the delivered constraints bound these crossings inside
the block. The SoC needs no constraint of its own between the two clocks.

Clock latency
-------------

The ``clk`` tree reaches 9,531 flops, 6,739 of them behind 97 clock gates,
through 10 to 13 cells, and the clock pins of the seven SRAMs through 8 or 9.
The SRAM clock pins hang on early branches of the register tree, so they are
clocked before the flops. The ``pclk`` tree reaches 112 flops through 4 or 5
cells. The table gives the latency of each tree, as the arrival of the rising
edge at the clock pins midway between early and late arrival
(``clock_trees.py`` in ``rebuild_sequencer``). The clock pins are driven by a
BUFx2_ASAP7_75t_R, as the constraints drive them, and that driver with the
port wire accounts for 9 ps of the ``clk`` figures and 18 ps of the ``pclk``
figures at SS. Skew is the spread over the flops. The SRAM rows rest on the
kit's typical SRAM views and are estimates.

=======  ======  =====  ======  ======  ======  ======
Clock    Corner  Sinks  Min     Mean    Max     Skew
=======  ======  =====  ======  ======  ======  ======
clk      SS      flops  312 ps  357 ps  431 ps  119 ps
clk      SS      SRAMs  293 ps  305 ps  315 ps
clk      FF      flops  186 ps  210 ps  252 ps  66 ps
clk      FF      SRAMs  169 ps  182 ps  188 ps
pclk     SS      flops  130 ps  136 ps  148 ps  18 ps
pclk     FF      flops  73 ps   77 ps   84 ps   10 ps
=======  ======  =====  ======  ======  ======  ======

Balance the SoC's clock tree to the block's ``clk`` and ``pclk`` pins with the
mean latency of the table, as you would balance a register of the SoC with
that insertion delay. The port budgets count from that mean. The spread
around it stays inside the block, and sign-off holds the registers on port
paths within 5% of the period of it. About three quarters of each arrival is
spent in the trunk ahead of the clock gates, about 5% in the gates and the rest
in the leaves.

Resets
------

Both resets are synchronous and active low. Drive ``rst_n`` from a flop on
``clk`` and ``presetn`` from a flop on ``pclk``. Each has 50% of its clock's
period as input budget. Hold each low for at least four ``pclk`` cycles
(16 ns). Either reset may be asserted alone, and the other domain keeps
running. After a core reset, wait until STATUS.CORE_ACTIVE is 1, write the
configuration and COMMIT, and write START once the producer will begin at a
frame start. *Mokolo-SGM interface*, section Starting the block, gives each
sequence in full, and *Mokolo-SGM specification*, section Resets, what a
reset of one domain alone does.

Port timing
===========

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The budgets of the functional mode are those of the
specification.

==================================  =====  ==========  ==========  ===============================
Ports                               Clock  Input       Output      Assumes
==================================  =====  ==========  ==========  ===============================
``cost_valid``, ``cost_data``,      clk    612 ps      612 ps      the cost block drives from its
``cost_stripe``, ``cost_row_end``,                     (ready)     adder tree and samples ready
``cost_ready``                                                     deep in its control
``dsp_*``                           clk    424 ps      424 ps      45% of the period each way
``apb_*``                           pclk   1.6 ns      1.6 ns      an APB3 fabric at 250 MHz
``rst_n``                           clk    470 ps      none        a reset flop on ``clk``
``presetn``                         pclk   2 ns        none        a reset flop on ``pclk``
``scan_in``, ``scan_out``           chain  50%         50%         idle in functional mode
==================================  =====  ==========  ==========  ===============================

Every minimum delay is 0, counted from the same mean arrival. The inputs are
driven by a BUFx2_ASAP7_75t_R and every output drives 5 fF, with 28 ps of
setup and 8 ps of hold uncertainty. In shift mode both clocks run at 10 ns and
every port has 4 ns each way. The block registers every cost input with no
logic ahead of it and drives ``cost_ready`` straight from a flop, because the
cost stream's budget leaves about 300 ps from pin to first flop.

Timing models
-------------

Each mode has two timing models at each corner. Read
``mokolo_sgm_MODE_CORNER.lib`` with ``read_liberty -max`` and
``mokolo_sgm_MODE_CORNER_early.lib`` with ``read_liberty -min``. A Liberty arc
holds one delay, so the early model carries the faster clock-to-output delays
that hold at the outputs needs. Its output arcs are up to 21.2 ps shorter than
the late model's at SS and 10.9 ps at FF (``rebuild_sequencer``), so with the
late model alone output hold reads about that much too optimistic.

Apply your OCV derates to the block instance as cell-delay derates
(``set_timing_derate -cell_delay``). They scale the clock-to-output arcs as
flat timing scales the paths inside them. Never derate the block's check arcs
(``-cell_check``), because the setup and hold values of every input already
hold the block's own 5% derates, and 10% on the SRAMs. The model writer leaves
derates out, so the views stage adds to each input's setup and hold the slack
that the derates take there.

The models assume a BUFx2_ASAP7_75t_R on every input, ``clk`` and ``pclk``
included. The check arcs are scalar, so each input's transition is fixed at
the value that this driver gives (``clk`` 23.7 ps and ``pclk`` 44.4 ps, rising,
late, at SS). Drive the pins with about these transitions. Output arcs are
indexed by the load you put on the pin, and the models add no load of their
own.

``model_check.py`` places each model in a small top with the block's port
drivers, loads and budgets and compares each port group with flat timing of
the final database. It also fails on any port that has a setup or hold check
or a clock-to-output arc in flat timing and none in the model. In
``rebuild_sequencer`` every group agreed within its bound (2.2 to 3.2 ps,
derived from what the model can't hold). The largest difference was 2.5 ps
at SS and 1.4 ps at FF.

=====  ======  ==========  ============  ===========  ===========  ==========
Mode   Corner  Group       Setup, flat   Setup diff   Hold, flat   Hold diff
=====  ======  ==========  ============  ===========  ===========  ==========
func   SS      cost in     75.2 ps       +1.1 ps      35.5 ps      +0.2 ps
func   SS      dsp out     282.1 ps      -0.2 ps      137.0 ps     +1.1 ps
func   SS      apb in      1931.4 ps     +2.5 ps      33.1 ps      -0.4 ps
func   SS      reset in    51.3 ps       +1.2 ps      30.0 ps      +0.2 ps
func   SS      scan in     244.7 ps      +1.2 ps      3.3 ps       +0.1 ps
func   FF      cost in     191.3 ps      +0.5 ps      2.2 ps       -0.1 ps
func   FF      scan in     341.1 ps      +0.6 ps      3.4 ps       -0.1 ps
=====  ======  ==========  ============  ===========  ===========  ==========

The difference is the model's slack minus flat slack. The full table of both
modes and every group is in ``build/checks/model_check.txt`` of the run.

What you constrain and what you don't
-------------------------------------

Constrain the ports of the block as the table gives, both clocks and their
uncertainty, and your own OCV derates on the block instance's delay arcs. Do
not time the paths inside the block again, and do not add exceptions between
``clk`` and ``pclk`` for the block: its crossings are bounded inside it. Do not
use the delivered SDC at the SoC top as it is. It names registers inside the
block as the reference pins of its budgets, and it holds the port drivers and
loads of the block's own sign-off. Take from it only what your flat timing of
the block needs.

Scan
====

The block has full scan in 16 chains. Chains 0 to 14 shift on ``clk`` and
chain 15 on ``pclk``, each from ``scan_in[i]`` to ``scan_out[i]``, with 635 to
638 flops on ``clk`` and 112 on ``pclk``. Both clocks run at 10 ns in shift
mode, with ``scan_en`` at 1. Each flop of a chain inverts, so a chain of odd
length returns the complement of what was shifted in. The view
``mokolo_sgm_scan_chains.tsv`` lists every chain's flops in shift order for
your test program. Release 1.1 adds its flops to the 1.0 chains, so take the
chain view of the release that you integrate.

Scan enable
-----------

Both sign-off modes hold ``scan_en`` by case analysis, so ``scan_en_timing.py``
times it as an input at the shift period on each clock. Launch ``scan_en`` from
a flop on the shift clock after the last shift edge. It must settle at every
scan flop and clock gate before the capture edge one period later, and its
change must not reach them before the hold window of the last shift edge has
closed. The same holds for the return from capture to shift. Counted from each
clock's mean arrival at the block's registers, ``scan_en`` must reach the
block's pin inside this window (``rebuild_sequencer``):

========  ==========================  ======================
Clock     Earliest                    Latest
========  ==========================  ======================
``clk``   63 ps before the edge (FF)  6.70 ns after it (SS)
``pclk``  8 ps before the edge (FF)   9.46 ns after it (SS)
========  ==========================  ======================

Any flop of the SoC on the same clock meets the earliest bound, since its
clock-to-output delay alone exceeds it. The tree from the pin to the 9,643
scan flops and 98 clock gates takes up to 3.14 ns at SS.

Power
=====

The block's supply nets are ``VDD`` and ``VSS`` at 0.7 V nominal. At the
workload of the bench (one frame at one pixel every 8 cycles, at TT) the block
draws 99.2 mW (``rebuild_sequencer``, sign-off's ``power`` check). The table
splits it as that check computed it. The figures come from the check's report
(``build/signoff/mokolo_sgm/report.json`` of ``rebuild_sequencer``) and from
its table of each instance's internal, switching and leakage power
(``power/instances.tsv`` beside it). The ``--release`` run of 1.0 in
``rebuild_sequencer`` gave the same total, 99.19 mW.

.. list-table::
   :header-rows: 1
   :widths: 46 12 42

   * - Part
     - Power
     - Taken from
   * - Standard cells (clock network 6.2 mW, sequential 8.5 mW,
       combinational 6.7 mW)
     - 21.4 mW
     - the cells' TT Liberty views, the workload's activity and the extracted
       parasitics
   * - SRAMs, internal power
     - 20.1 mW
     - the SRAMs' Liberty views at the workload's activity, about 2.87 mW
       for each of the seven
   * - SRAMs, switching power of the nets that their outputs drive
     - 0.8 mW
     - the workload's activity and the extracted parasitics
   * - SRAMs, leakage
     - 0.9 mW
     - the SRAMs' Liberty views, 128.9 uW each
   * - SRAMs, the specification's assumption (6 x 9 mW + 2 mW)
     - 56.0 mW
     - added by the check to each SRAM instance, on top of its Liberty figure
   * - Total
     - 99.2 mW
     -

So 77.8 mW is counted for the seven SRAMs, 21.8 mW of it from their Liberty
views and 56.0 mW from the specification's assumption. The check adds the
assumption to what the views give and does not replace it, so the 99.2 mW
holds the 56 mW once. Do not add the specification's SRAM power to
the block's figure again. Both SRAM parts are estimates, because the kit's
SRAM views are typical only (section SRAM views). When you have your memory
supplier's figures for this workload, take out the whole 77.8 mW and put
theirs in its place. The standard cells keep their 21.4 mW.

Connect the SoC's bumps to the M9 straps of the block, one pair of straps on
each bump column of 50 um. With its feed points on the M9 strap segments under
the bump pads, the block's own static IR drop is 1.71% of the supply on
``VDD`` and 1.61% on ``VSS`` (``rebuild_sequencer``), against the 3% that the
specification gives the block from its feed points down. The drop of the SoC's
bumps and grid above the feed points adds to it, so budget that share at the
SoC level.

SRAM views
==========

The kit's SRAM timing views are typical only. The block times them with 10%
derates in place of 5%, but every figure that involves an SRAM (its read and
write paths, its clock arrival, its power) is an estimate, and your timing of
paths through the block inherits that. Replace them with the characterized
views of your memory supplier and time the block again.

Known weaknesses
================

These are the open items of release 1.0 that concern the SoC. The README
lists them all. Release 1.1 is built on the 1.0 layout with the same SRAM
views, so they concern 1.1 as well, with the hold figure of 1.1 (section
Release 1.1).

* Hold at FF passes by 3.5 ps on the worst path inside the block, and
  every path through an SRAM rests on the kit's typical SRAM views.
* The GDS holds the SRAMs as empty cells.
* The timing models' check arcs are scalar. They hold for input transitions
  near those of the block's own drivers (section Timing models).
* The left path has no placement region of its own. Its paths meet timing
  where the placer puts them.
