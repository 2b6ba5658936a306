First clock tree of the full design
===================================

This run took the placed database of 8e710a9 through the clock tree stage
(``make cts``, ``flow/lib/cts.tcl`` with ``flow/mokolo_sgm/clock.tcl``) on 8
threads. The stage took 8 min 25 s, of which the SRAM branches took about
3 min and hold repair about 2 min.

The tree
--------

Both trees use BUFx12_ASAP7_75t_L, sized with M5's wire resistance. The tree
builder put the 97 clock gates of ``clk`` on an early tree of two to three
buffers and the 2,792 ungated registers on a tree of six levels (336
buffers). Every gated net got a small tree of its own below its gate, and
latency balancing added 37 delay buffers. ``repair_clock_nets`` split ten
long wires with 25 buffers.

Each SRAM clock pin was detached before the tree and then fed by a BUFx6f of
its own beside the pin, hung on an ungated net of the register tree. The
branch was chosen to bring the pin about 40 ps ahead of the registers' mean
arrival, which is the mean that the port budgets and sign-off use:

======================  =================  ======  ======
SRAM                    Fed from           SS ps   FF ps
======================  =================  ======  ======
registers' mean                            367.5   216.1
u_sram_top_high         clknet_leaf_5_clk  323.3   190.7
u_sram_top_left_high    delaynet_21_clk    324.5   192.3
u_sram_top_left_low     delaynet_19_clk    317.7   195.8
u_sram_top_low          clknet_leaf_3_clk  316.9   186.6
u_sram_top_right_high   clknet_2_2_0\_...  324.0   193.2
u_sram_top_right_low    net5058            325.7   195.1
u_sram_winner           clknet_leaf_7_clk  329.2   200.6
======================  =================  ======  ======

The SRAMs are 38 to 51 ps early at SS and 16 to 30 ps early at FF, where every
delay is shorter. Note that the specification asks for the SRAM clocks to be
late. An early SRAM clock is what helps hold at the SRAM inputs, since their
data is launched at the registers' arrival and must stay 50 ps past the
SRAM's own. The read paths gain the same time.

Before and after repair
-----------------------

Setup is at SS and hold at FF, from ``4_cts_before_figures.rpt`` and
``4_cts_figures.rpt``, with placement parasitics and the flow constraints
(``scan_en`` free, so shift paths are repaired too):

==============================  ==============  =============
Figure                          Before repair   After repair
==============================  ==============  =============
WNS, TNS (SS)                   -37.7 ps, -38   +1.4 ps, 0
Worst hold (FF)                 -61.1 ps        +9.8 ps
Worst hold (SS)                 -95.2 ps        +15.2 ps
SRAM inputs missing hold (FF)   443 of 1,638    0
Cells (taps aside)              39,925          48,271
Cell area                       6,982 um2       7,590 um2
Utilization                     54.4%           55.8%
==============================  ==============  =============

``repair_timing -hold`` with a 10 ps margin reported::

    [INFO RSZ-0046] Found 4678 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8346 hold buffers.

Each buffer was traced forward through buffers and inverters to the pins that
it serves, and counted once:

====================================  =======
Buffers serve                         Buffers
====================================  =======
scan inputs (SI)                        5,029
SRAM inputs                             1,553
flop data inputs (D)                      915
other gate inputs                         849
====================================  =======

Walked back from the SRAM inputs, 1,684 hold buffers stand ahead of 972 of
the 1,638 inputs, many of them ahead of the sequencer's staging inverters
(131 also serve other loads). The plan keeps 3,000 cells for them (DR9). The
stage's own count (``sram_hold_buffers`` 438) then took only buffers right at
the pins, and it now walks back through buffers and inverters as above. Most
of the other buffers serve the scan shift paths, whose neighbouring flops sit
on different branches of the tree. The registers' arrivals at SS spread from
331 to 438 ps, and the gated branches are the late ones.

What failed on the way
----------------------

These came up on trial placements of the same netlist (initial placement
only), before this run.

===========================================  ==============================================
Tool's line or finding                       Cause and fix
===========================================  ==============================================
``u_sram_top_low clock from clknet_0_u_``    The first branch search took every clock net
``path_top.u_rf...group_clock``              and hung an SRAM behind a register-file clock
                                             gate. It now walks the tree from ``clk``
                                             through buffers only.
21 clock pins at 63 to 74 ps at TT           One BUFx12 drove the sequencer's SRAM address
                                             registers, spread over the block, on one
                                             gated net. ``repair_clock_nets
                                             -max_wire_length 60`` after the tree brought
                                             the worst to 50 ps, and it is held to LVT.
SRAM branches 20 ps off their target         Candidates were ranked by distance. They are
                                             now ranked by their predicted arrival, with
                                             the Elmore delay of the new wire, and the
                                             worst SRAM came within 8.5 ps.
===========================================  ==============================================

What is weak or unchecked
-------------------------

- A study script read the port registers' clock arrivals on this database in
  functional mode: four of 390 are more than 47 ps from the mean at SS, the
  worst ``u_sequencer.sram_winner_write_data[1]_reg`` at 68.6 ps. They sit
  behind a clock gate on a late branch, and sign-off's port skew check may
  fail on them.
- The clock slew is from placement parasitics, at SS (51.7 ps worst). The
  typical corner is not loaded in this stage.
- The SRAM timing views are typical only, so every SRAM figure is an
  estimate.
- The route that followed stopped at detailed routing (``first_route``).
