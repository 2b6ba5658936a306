Clock plan of release 1.2
=========================

These runs chose the ``clk`` tree of release 1.2 (specification, section
Release 1.2). Each trial built the tree of ``flow/mokolo_sgm_1_2/clock.tcl``
as it then stood on the 1.2 placement, ``build/mokolo_sgm_1_2/3_place.odb``
(38,013 cells, setup +7.1 ps at SS on global-route estimates), and timed it on
placement estimates with the 1.1 flow constraints, 4 threads, in a scratch
session that wrote no database. Trial T0 ran on the 1.0 placement to try the
script. The two clock-tree stage runs went on through scan ordering, setup and
hold repair, at 8 threads, and wrote ``4_cts.odb``. Figures are in ps, SS and
FF, over the ``clk`` flops (behind clock gates and not). SRAM offset is the
flops' mean arrival less the SRAM clock pin's, at FF. Hold misses count the
endpoints under 0 ps at FF before any repair, by class.

The 1.1 tree, for comparison: 1,359 BUFx12 buffers and 886 dummy loads on
``clk``, 10 to 13 levels, a mean arrival of 372.8 at SS and 219.5 at FF, a
skew of 87.1 at SS and 55.8 at FF, the SRAMs 54 ps ahead at SS and 27 ps at
FF (``clock_trees.py`` on the signed-off 1.1 database).

Trials
------

=====  ==========================================  =======  ============  ============  ==============  ===============================
Trial  Tree                                        Buffers  Skew SS/FF    Mean SS/FF    SRAM offset FF  Hold misses: SRAM in, scan,
                                                                                                        ports, flop to flop
=====  ==========================================  =======  ============  ============  ==============  ===============================
T0     Leaves of 24 on BUFx4f with no span         496      177.7/110.4   316.2/213.9   12 to 102       745, 721, 59, 131
       bound; the root drives 4 trunk buffers
       and 7 SRAM chains (1.0 placement)
T1     Leaves of 20 within 30 um, groups of 6,     678      105.8/66.8    300.0/181.1   12 to 90        952, 430, 60, 1
       taps of 8 within 80 um, trunk buffers at
       the middle of their taps, SRAM hub on the
       root's output, repeaters every 70 um
T2     Leaves of 24 on BUFx6f within 36 um, taps   547      103.7/66.7    296.1/179.6   -7 to 79        1,485, 322, 61, 0
       within 120 um, repeaters every 100 um
T3     Gates sized for their leaf load (DC gates   543      87.4/66.1     277.0/169.6   -7 to 79        1,532, 455, 60, 2
       above 18 fF), SRAM hub on the port net,
       trunk fanout 5
T4     T3 and each leaf and its parent sized by    543      102.2/81.7    281.9/172.8   -                -
       arrival in the same rounds
T5     SRAM chains start beside the hub; gates     -        108.2/84.3    294.4/179.2   30 to 110       -
       over 80 um hung a level higher with group
       buffers; parents, then leaves, sized
CTS1   T3, SRAM start buffers, parents sized in    550      87.2 at SS    276.5 at SS   21 to 100       322 SRAM inputs, 38 scan after
       two rounds (stage run)                                                                           scan ordering
T6     CTS1 and every gate moved to the net that   550      170.0 at SS   -             -               -
       best matches its own stage
T7     T6 with gates moved only when over 15 ps    550      54.8 at SS    282.6 at SS   24 to 104       -
       off, at most 2 on a net
CTS2   T7, hold repair with the HB cells (stage    550      54.8 at SS    280.2/170.2   21 to 101       311 SRAM inputs, 67 scan after
       run)                                                                                             scan ordering
T8     CTS2 without the buffer beside each SRAM    543      -             -             -11 to 99       -
       clock pin
=====  ==========================================  =======  ============  ============  ==============  ===============================

What each trial showed:

* T0: the root's net carried 77 fF to 11 loads across the die, and its stage
  took 138 ps at SS, with a slew of 329 ps at one trunk input. Leaves under a
  gate whose flops spread over the die reached 248 um of wire. The trunk
  needed short nets, and clusters a bound on their span.
* T1: with the span bound the trunk's taps came within 19 ps of each other at
  SS, but the tree had eight levels and 678 buffers, and the SRAM hub on the
  root's output, a star of seven long wires, took 84 ps at FF to its first
  repeaters.
* T2: the register-file fill gates (256 flops, 12 leaves on ICGx4) clocked
  their flops 48 ps after the ungated ones, which made most of the skew.
* T3: gates sized for their load, with the DC gates for the heaviest, took
  the skew to 87 ps. The far SRAMs of the side columns were still clocked at
  the flops' mean.
* T4: sizing a leaf changes its parent's load and so its siblings' arrival,
  and the skew grew in each round.
* T5: starting each SRAM chain on a buffer of its own beside the hub gained
  17 to 37 ps at FF. Hanging the spread gates higher, behind group buffers,
  made them later still.
* T6: every gate chose the earliest nets, which then carried too many gates
  and became late.
* T7: the gates moved were the 51 more than 15 ps off, each to a trunk, tap
  or group net within 60 um whose arrival, with the gate's own stage, meets
  the mean, and no net took more than two. The skew fell to 54.8 ps at SS.
* T8: the SRAM clock pin is a 25 fF load, and the last repeater, driving it
  at the end of its wire, clocked the SRAMs 23 to 39 ps later at FF than the
  buffer beside the pin does (5 ps for the winner SRAM beside the port). The
  buffer stays.

The first stage run, CTS1, went on to routing as a trial of the route with the
new tree. It met setup with +41.5 ps at SS on the extracted routes, 0 routing
violations and no overflow, against +18.0 ps in 1.1. Its run was stopped in
the hold stage once CTS2 had been built.

The chosen plan at the clock-tree stage
---------------------------------------

CTS2 is the plan that goes on to the route. Both stage runs repaired setup at
SS with no margin and hold at FF and SS with a 10 ps margin, after scan
ordering, on placement estimates (``4_cts_figures.rpt``):

==============================  =====================  =====================
Figure                          CTS1                   CTS2
==============================  =====================  =====================
setup at SS before repair       -54.9                  -60.9
hold at FF before repair        -33.4                  -28.7
setup at SS after repair        +2.4                   +9.9
hold at FF after repair         +10.0                  +10.0
hold buffers                    1,733 BUFx2            1,038 HB4xp67
  at SRAM inputs                1,344                  692
  at scan inputs                192                    184
port registers off the mean     47.5 at SS             33.0 at SS
cells                           40,304                 39,609
standard-cell area              6,979 um2              6,959 um2
==============================  =====================  =====================

The stage's own counts walk back from each SRAM and SI pin through buffers.
``hold_buffers.py`` classes each hold buffer of CTS2 by the worst hold path
through it at FF (placement estimates):

================  =======  =========
Class             Buffers  Endpoints
================  =======  =========
SRAM inputs       690      690
SRAM outputs      9        9
scan              171      168
flop to flop      100      97
ports             68       68
total             1,038
================  =======  =========

The nine of class SRAM outputs lie on no endpoint's worst path. The worst path
through each starts at a read output of the winner SRAM and has +126 to
+130 ps of hold slack, so they were placed for another path that shares their
net. The SRAM inputs' buffers are all at the three SRAMs whose clocks lead
the flops' mean by the least at FF: ``u_sram_top_left_low`` 261 (24 ps),
``u_sram_top_right_low`` 236 (34 ps) and ``u_sram_top_low`` 193 (44 ps). The
other four, at 55 ps and more, need none, which bears out the offset of about
53 ps that the specification derives.

The CTS2 tree after routing
---------------------------

Run ``release_1_2`` routed the CTS2 tree, with the tree nets renamed, and
timed it with ``clock_trees.py`` on the final database. On extracted wires
the flops spread wider than the stage estimated on placement wires, and the
skew misses the 60 ps target:

==========================  ==================  ==================
Figure                      CTS2, placement     ``release_1_2``
==========================  ==================  ==================
``clk`` skew at SS, flops   54.8                67.5
``clk`` mean at SS / FF     280.2 / 170.2       268.4 / 164.3
SRAMs ahead at FF           21 to 101           31.6 to 94.1
OCV cost, setup at SS       -                   12.6
hold buffers                1,038               1,134
==========================  ==================  ==================

The earliest flop is ``u_sequencer.sram_high_enable[2]_reg`` (232.9 ps at
SS) and the latest ``u_path_top_right.u_rf.entry[969]_reg`` (300.4 ps). The
gate moves of T7 were judged on placement wires, so the next trial should
judge them on the global routes and hold the skew target there. That trial
was not run.

The tree was later trimmed on the routed wires instead (run record *Clock
trim of release 1.2*).
