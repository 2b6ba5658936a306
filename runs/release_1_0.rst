Release 1.0
===========

This run is the sign-off of release 1.0. A fresh clone of commit 596626f, with
an empty build folder (a link to an empty folder under ``/var/cache``) and an
empty HOME, ran::

    make signoff THREADS=8
    signoff run signoff/mokolo_sgm.toml -j 8 --release --out build/signoff/release

``make signoff`` built every stage from the sources, wrote the views, ran the
project's nine scripts and then ``signoff run ... --record``. Both sign-off
runs gave SIGNOFF PASS::

    SIGNOFF PASS mokolo_sgm: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS mokolo_sgm: 31 passed; not applicable: frozen, antenna, levels

Not applicable in the first run, as the command gives it: ``frozen`` (the
configuration freezes nothing), ``antenna`` (the kit has no antenna rules),
``levels`` (no macro is a hardened block), ``record`` (the run writes
``runs/signoff.csv`` and compares nothing). In the ``--release`` run the
``record`` check compared the 19 figures that the first run wrote to
``runs/signoff.csv`` with its own and passed. No check failed in either run,
and none is pending.

Two earlier starts of this run did not finish. The first was stopped when its
machine was shut down during its sign-off step, and its build was lost with
the machine. The second stopped after placement, because the new machine had
no ``xvfb-run`` for the placement picture (Debian's ``xvfb`` was then
installed). Its ``--release`` step still ran, on the unfinished build, and
failed for want of the final database. This run started again from an empty
build folder.

Timing
------

Slack in ps from sign-off's ``slack`` check, with the extracted parasitics,
5% OCV (10% on the SRAMs) and 28 ps of setup and 8 ps of hold uncertainty. TNS
is 0 in every mode and at every corner, since no path fails. Before is
``freeze_signoff``.

=====  ======  =================  ================  ================  ==============
Mode   Corner  Setup WNS          Hold WNS          Output hold       Port skew clk
               (before)           (before)
=====  ======  =================  ================  ================  ==============
func   SS      +21.1 (+23.5)      +15.8 (+17.2)     +92.3             33.8
func   TT      +122.6 (+124.4)    +11.2 (+11.5)     +60.7             23.7
func   FF      +174.0 (+174.1)    +3.3 (+3.9)       +42.6             19.4
shift  SS      +775.4 (+775.8)    +15.8 (+17.2)     +92.3             33.8
shift  TT      +829.4 (+829.6)    +11.2 (+11.5)     +60.7             23.7
shift  FF      +858.2 (+858.4)    +3.3 (+3.9)       +42.6             19.4
=====  ======  =================  ================  ================  ==============

Port skew is over the 309 ``clk`` port registers, against 47.05 ps; on
``pclk`` it is 5.6 ps at SS over 77 registers. Clock slew at TT is 27.6 ps
(28.6 before), against 60 ps. The worst paths::

    setup/func/SS  21.058 ps, u_path_left.res_cost[42]_reg/QN to u_path_left.u_min.chunk_min[1]_reg/D
    hold/func/SS   15.816 ps, scan_in[10] to u_path_top_right.pix_gradient[1]_reg/SI
    hold/func/FF    3.316 ps, u_sequencer.window_right_top[1]_reg/QN to u_sequencer.window_center_top[1]_reg/D

The setup path and the FF hold path are those of ``freeze_signoff``. The layout
changed from the freeze layout by the flow's hold repair from ``scan_en``
(commit cc8e22e) and by the slew repair on the extracted routes (commit
6eee5db), which cost 2.4 ps of setup at SS and 0.5 ps of hold at FF. Electrical
checks pass at every corner: worst slew 301.2 ps at FF against 320 ps
(``u_path_top._3586_/A``), worst capacitance 9.8 fF against 23.04 fF.

Layout and power
----------------

=====================================  ==============================================
Figure                                 Value
=====================================  ==============================================
Die, core                              237.60 x 191.16 um (45,419.6 um2, goal at
                                       most 45,420), 235.44 x 189.0 um
Cells in the final netlist             45,595 (45,593 before), 7 SRAMs
Cells at synthesis                     36,567
Cell area, utilization                 7,520.2 um2, 55.6% with the SRAMs
Routed wire, vias                      383.3 mm on M2 to M7, 508,779 vias
DRC                                    0 markers of the deck's 258 rules, on 96 of
                                       the die's 480 windows, as the command draws
                                       them
LVS                                    0 opens of 46,394 nets, 0 shorts, 196 ports
                                       labelled
Routing                                0 violations, 0 opens, 0 shorts
Power, TT, workload run                99.2 mW, 77.8 mW of it counted for the SRAMs
Static IR drop, VDD                    1.70% (11.9 mV at ``u_sram_top_left_low``)
Static IR drop, VSS                    1.61% (11.3 mV at ``u_sram_top_right_low``)
=====================================  ==============================================

The drop analysis is fed at 200 points on the VDD straps and 180 on the VSS
straps of M9 under the SoC's bump pads (``signoff/mokolo_sgm.feed.toml``).
``freeze_signoff`` fed every M9 strap along its whole length and read 1.38%
and 1.32% on the same grid.

RTL against the synthesized netlist: 9,690 of 9,690 registers proved; the
final netlist against the synthesized one: 9,642 of 9,642. Bench: 10 of 10
runs pass on the RTL, and on the synthesized and the final netlist from four
start states each,
8.00 cycles per pixel. Coverage 815 of 815 lines and 318 of 318 branches.
Mutants 28 of 30 and 18 of 20 caught. Faults: 11 of 11 seen to fail.

The project's scripts
---------------------

All nine passed ahead of sign-off, each on the final database or netlist of
this build. Their reports are in ``build/checks``.

Register file (``rf_report.py``, SS, functional constraints, parasitics of
``6_final.spef``, clocks propagated):

==========  =====  ========  =====  =====  =============
Path        Flops  Area um2  Gated  Gates  Read slack ps
==========  =====  ========  =====  =====  =============
left        1,046  381.3     1,024  16     +239.6
top-left    1,046  381.3     1,024  4      +203.2
top         1,046  381.3     1,024  4      +179.2
top-right   1,046  381.3     1,024  4      +185.4
total       4,184  1,525.1   4,096  28     +179.2
==========  =====  ========  =====  =====  =============

97.9% of the flops are gated (target at least 90%). The placed database had
read +263 ps; the routed one reads +179.2 ps.

SLVT share (``slvt_share.py`` on ``6_final.v``): 2,067 of 45,595 standard
cells, 4.5% (LVT 28.4%, RVT 67.0%), against at most 35%; 6.3% at synthesis.

Clock trees (``clock_trees.py``, functional mode, one corner a session).
Arrival in ps at the clock pins, midway between early and late:

=====  ======  ======  =====  =====  =====  =====
Clock  Corner  Sinks   Min    Mean   Max    Skew
=====  ======  ======  =====  =====  =====  =====
clk    SS      flops   337.4  371.3  424.7  87.3
clk    SS      SRAMs   303.2  317.5  329.9
clk    FF      flops   195.5  218.6  251.3  55.8
clk    FF      SRAMs   177.0  192.0  200.5
pclk   SS      flops   130.1  135.7  146.6  16.5
pclk   FF      flops   73.3   76.6   82.7   9.4
=====  ======  ======  =====  =====  =====  =====

The ``clk`` tree has 1,359 buffers, 97 clock gates and 886 dummy loads, 10 to
13 levels to the flops and 8 to 9 to the SRAMs; ``pclk`` has 18 buffers, one
gate, 4 to 5 levels. At SS the flops' mean arrival of ``clk`` is 39.5% of the
period, and it is spent 76.5% in the trunk, 5.2% in the clock gates and 18.3%
in the leaves. The OCV derates on the non-common part of the tree cost the
worst setup path at SS 34.05 ps (394.8 ps launch and 289.8 ps capture beyond
the shared pin, 5.23 ps of CRPR credit back) and the worst hold path at FF
20.39 ps (184.6 ps and 224.2 ps, 2.35 ps of credit). The hold path at SS starts
at a port and shares no pin with the clock; its derates cost 36.26 ps.

``scan_en`` (``scan_en_timing.py``, shift mode, 4 ns input budget on each
clock): worst arrival at the flops' SE pins 3,162.4 ps at SS and 1,727.3 ps at
FF; hold slack +135.6 ps (SS) and +69.2 ps (FF) on ``clk``, +23.8 ps (SS) and
+8.4 ps (FF) on ``pclk``; setup slack at least +2,725.9 ps. On the freeze
layout, before the flow timed ``scan_en`` (commit cc8e22e),
``u_regs.apb_pslverr_reg/SE`` missed hold by 0.7 ps at SS and 2.7 ps at FF.

Timing models (``model_check.py``): each model in a top with the block's port
drivers, loads and budgets against flat timing of the final database. The
difference is model slack minus flat slack, in ps; the bound is derived per
group from rounding, the port drivers, the table interpolation and a measured
1.0 ps for the model writer.

=====  ======  =========  ==========  ==========  =====
Mode   Corner  Group      Setup diff  Hold diff   Bound
=====  ======  =========  ==========  ==========  =====
func   SS      cost in    +1.19       +0.13       3.15
func   SS      cost out   +0.15       +0.84       2.72
func   SS      dsp in     +1.22       +0.09       3.11
func   SS      dsp out    -0.20       +1.09       2.85
func   SS      apb in     +2.51       -0.41       3.15
func   SS      apb out    -0.64       +2.33       2.84
func   SS      reset in   +1.23       +0.13       3.17
func   SS      scan in    +1.22       +0.08       3.15
func   SS      scan out   -0.14       +2.38       2.89
func   FF      cost in    +0.60       -0.10       2.52
func   FF      cost out   +0.13       +0.16       2.33
func   FF      dsp in     +0.61       -0.17       2.45
func   FF      dsp out    -0.15       +0.49       2.38
func   FF      apb in     +1.42       -0.66       2.48
func   FF      apb out    -0.67       +1.23       2.38
func   FF      reset in   +0.63       -0.14       2.48
func   FF      scan in    +0.62       -0.15       2.48
func   FF      scan out   -0.12       +1.30       2.40
shift  SS      cost in    +1.19       +0.13       3.15
shift  SS      cost out   +0.15       +0.84       2.72
shift  SS      dsp in     +1.21       +0.09       3.11
shift  SS      dsp out    -0.12       +1.06       2.84
shift  SS      apb in     +2.52       -0.41       3.15
shift  SS      apb out    -0.64       +2.33       2.84
shift  SS      reset in   +2.55       +0.13       3.17
shift  SS      scan in    +1.21       +0.08       3.15
shift  SS      scan out   -0.13       +2.38       2.89
shift  FF      cost in    +0.60       -0.10       2.52
shift  FF      cost out   +0.13       +0.16       2.33
shift  FF      dsp in     +0.61       -0.17       2.45
shift  FF      dsp out    -0.12       +0.42       2.38
shift  FF      apb in     +1.42       -0.66       2.48
shift  FF      apb out    -0.67       +1.23       2.38
shift  FF      reset in   +1.46       -0.14       2.48
shift  FF      scan in    +0.62       -0.15       2.48
shift  FF      scan out   -0.12       +1.30       2.40
=====  ======  =========  ==========  ==========  =====

The largest difference is 2.55 ps at SS (shift, reset in) and 1.46 ps at FF.
The reset outputs have no paths. The other scripts: the floorplan check, the
loop depth (7 register stages, at most 9), the four-state simulation, and the
scan shift through all 16 chains of the final database in the order of the
chain view.

Views
-----

``make views`` wrote, from the final database (sizes in bytes):

=================================  ===========  ==================================
View                               Size         MD5
=================================  ===========  ==================================
``mokolo_sgm.gds``                 109,725,890  6470bdb1515ad1e297a6f010d4761c0c (*)
``mokolo_sgm.lef``                 30,928       ec50fae48a72456b863ec7e5739ad4f5
``mokolo_sgm.v``                   6,686,186    b30f9d221f443ce81a02c83563353e76
``mokolo_sgm.spef``                93,631,920   ff45bdc3a7b75a11118b659c6a96ee48 (*)
``mokolo_sgm_func.sdc``            94,756       7237d0dd04377dca7161e59f3e4b5761
``mokolo_sgm_shift.sdc``           95,216       32a3bc3ab95036461fb2071eda212ee7
``mokolo_sgm_scan_chains.tsv``     454,293      1e7a477c6c90ef2dc5af9c13d2d76188
``mokolo_sgm_func_SS.lib``         131,114      f62774e13a5ff3940d4fa513490f1666
``mokolo_sgm_func_SS_early.lib``   131,120      17da1f642a37ecb867c6bb8766294ecb
``mokolo_sgm_func_FF.lib``         130,858      56ee33bb380ab7e7fddbf7af43581376
``mokolo_sgm_func_FF_early.lib``   130,864      ff62c3ed31a83adb87035c491e173e67
``mokolo_sgm_shift_SS.lib``        104,266      d3719acb8db835993a6d3c6c974591ec
``mokolo_sgm_shift_SS_early.lib``  104,272      052e5b653368c54619a2af16a950bc64
``mokolo_sgm_shift_FF.lib``        104,096      2f2b78b04e994f36b364fea2d47fe790
``mokolo_sgm_shift_FF_early.lib``  104,102      6f94e51248465f00c2643e7f64899766
=================================  ===========  ==================================

(*) The GDS and the SPEF carry the time at which they were written, so their
MD5 differs from build to build; they are compared by content below. The
abstract and the eight timing models equal the copies committed in ``views/``
(sign-off's ``rebuilt`` check, 9 of 9).

Repeat from a clean rebuild
---------------------------

A second fresh clone of commit 596626f, with its own empty build folder, ran
``make views THREADS=8`` beside this run on the same machine. Against it:

==============================  ==================================  ==========
File                            MD5 in this run                     Rebuild
==============================  ==================================  ==========
``1_synth.v``                   68bd398e759c14eca53fb6e2697b63be    same
``6_final.v``                   90d653faccf188082a7f6d3e1f6064e0    same
every view but GDS and SPEF     as in the table above               same
GDS                             compared with KLayout's LayoutDiff  identical
SPEF                            equal but for its ``*DATE`` line    identical
==============================  ==================================  ==========

The clean rebuild of commit 6eee5db on an earlier machine of the same kind,
whose build was lost with that machine, gave ``6_final.v`` with the same MD5
(90d653fa...) and the same timing models. Of the stages' inputs, commit
596626f changed only the feed points of the floorplan's own drop analysis, and
the layout came out the same. ``1_synth.v`` also equals that of the freeze
sign-off's clean clone (commit 12571e1), so synthesis has not moved since the
freeze; ``6_final.v`` differs from the freeze layout's by the repairs named in
section Timing.

Stage times
-----------

Wall-clock minutes on 8 threads, from the files' dates, on this run's machine
(15 cores). The second clean rebuild (8 threads) shared the machine through
this run's clock tree and most of its route stage, and a CI run (6 threads)
its route and repair stages, so these ran slower than alone. Before is the
freeze sign-off's clean clone, on another machine of the same kind.

==========================  ===========  ======
Stage                       This run     Before
==========================  ===========  ======
synthesis                   1.9          1.1
floorplan                   3.4          1.9
placement                   9.2          6.3
placement pictures          1.1          -
clock tree                  12.8         6.8
route                       37.1         24.0
repair on extracted routes  20.3         10.6
finish                      5.8          2.9
final picture               3.0          -
views                       10.6         2.2
project scripts             13.6         3.0
sign-off, ``--record``      42.7         21.8
sign-off, ``--release``     37.3         -
==========================  ===========  ======

The views now hold eight timing models, each in a session of its own, and the
project's scripts now include the timing of ``scan_en``, the clock trees and
the models on the final database. In sign-off, the DRC check ended last, 2,080 s
after the start, and the faults took another 478 s.

CI
--

``.ci/run`` ran in a third fresh clone of commit 596626f, with an empty HOME
and ``THREADS=6``, beside this run: it installed its packages, ran ``make ci``
and passed in 1,045 s (17.4 minutes), package installation included.

What is weak or unchecked
-------------------------

- Hold at FF passes by 3.3 ps and setup at SS by 21.1 ps. Both rest on the
  SRAMs' typical timing views, derated by 10%, so every path through an SRAM
  is an estimate, as are the SRAM clock arrivals and 77.8 mW of the power.
- The GDS holds the SRAMs as empty cells, since the kit ships no layout for
  them. DRC and LVS take them as their LEF pins.
- The DRC deck ran on 96 of the die's 480 windows, as the command chooses
  them.
- The timing models' check arcs are scalar. ``model_check.py`` compares them
  at the block's own port drivers only.
- ``model_check.py`` takes 1.0 ps of its bounds as the model writer's residual,
  measured on this layout (up to 0.75 ps), not derived.
- ``clock_trees.py`` reports the functional mode only; the shift mode has the
  same tree.
- The left path has no placement region (review row DR10).
- Mutant survivors: 2 of 30 and 2 of 20, listed in the sign-off report.
