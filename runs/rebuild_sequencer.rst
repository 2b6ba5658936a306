Release run with the mended sequencer
=====================================

Run ``rebuild_sequencer`` builds releases 1.0, 1.1 and 1.2 again with the
sequencer that holds a frame for a commit only when the commit came before
the frame's first beat (commit 9a72260), the hold stage that times input hold
from the shift mode's reference registers, and the views session that writes
every scan port's arcs into the shift models. The earlier fixes and their
first builds are in ``runs/dev_sequencer.rst``.

It was one ``make signoff THREADS=8`` in a fresh clone of fc3b179 under
``/var/cache``, with an empty build folder and an empty ``HOME``. The clone
stayed on that commit until make had ended. It started at 09:46:32 UTC and
ended at 11:29:50 with exit 0, after 103 minutes. The three ``--release``
runs followed on the same build, in the clone moved to 3340631, which adds
only the ``runs/signoff.csv`` rows that the ``--record`` runs wrote.

Verdicts
--------

::

   SIGNOFF PASS mokolo_sgm: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mokolo_sgm_1_2: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS mokolo_sgm_1_1: 31 passed; not applicable: antenna, levels, record

Every project script passed on each final database, except the 1.2 skew run,
which the pending hook let through as the one listed miss::

   clock_trees: FAIL: clk skew at SS over the flops, gated and ungated, 61.2 ps, at most 60.0 ps
   clock_trees: FAIL (1 failed, 37 s)
   clock_skew_1_2: clk skew at SS missed, and listed in signoff/pending

The ``--release`` runs, each on the same build::

   SIGNOFF PASS mokolo_sgm_1_2: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mokolo_sgm_1_1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mokolo_sgm: 31 passed; not applicable: frozen, antenna, levels

The first ``--release`` run of 1.0 ran beside the other two and was ended by
the kernel's out-of-memory killer after its ``crossings`` check, with no
verdict. It was run again alone, at ``-j 8``, and passed.

Figures
-------

==============================  ================  ================  ================
Figure                          1.0               1.1               1.2
==============================  ================  ================  ================
Setup at SS, func / shift       +38.9 / +772.3    +35.2 / +696.4    +38.6 / +751.4
Hold at SS / FF, both modes     +5.7 / +3.5       +5.7 / +2.5       +7.5 / +2.5
Port skew at SS                 31.9              31.7              23.8
Clock slew at TT                47.5              56.4              47.2
Synthesized / placed cells      36,603 / 44,779   36,936 / 44,995   36,936 / 39,521
Standard-cell area, um2         7,469.5           7,498.0           6,833.4
Power at the workload, TT, mW   99.19             99.21             95.93
of it clock / seq. / comb.      6.20/8.51/6.66    6.21/8.52/6.66    3.28/8.52/6.31
IR drop, worst rail             1.71%             1.71%             1.69%
SLVT share, final netlist       4.6%              4.6%              0.2%
Mutants, all / control          28/30, 18/20      28/30, 18/20      28/30, 18/20
==============================  ================  ================  ================

Times are in ps. 1.1's ECO added 216 cells, moved, removed and resized none,
and rerouted 373 nets (``frozen`` and ``goals``).

Project scripts:

==============================  ================  ================  ================
Script figure                   1.0               1.1               1.2
==============================  ================  ================  ================
Register file, window / lookup  +173.5 / +39.4    +173.4 / +38.8    +154.6 / +42.7
``scan_en`` hold, clk SS / FF   +131.0 / +62.6    +163.2 / +83.3    +23.9 / +13.5
``scan_en`` hold, pclk SS / FF  +23.5 / +8.1      +30.8 / +14.2     +389.3 / +227.6
``clk`` flops at SS, mean/skew  356.9 / 118.9     357.1 / 127.1    272.8 / 61.2
``clk`` buffers, dummy loads    1,383, 902        1,383, 902        547, 0
Models against flat, SS / FF    2.52 / 1.42       2.52 / 1.41       4.35 / 1.99
Hold buffers (1.2 limit 1,500)                                      997
==============================  ================  ================  ================

The 1.2 hold buffers are 540 at SRAM inputs, 22 at SRAM outputs, 173 on scan
paths, 194 between flops and 68 at ports. The 1.2 OCV cost of the worst setup
path at SS is 24.64 ps, below 34 ps. The register file's lookup read, not its
window read, gives its read-path slack in every release.

MD5
---

The dev layouts of ``dev_sequencer`` and this run gave the same netlists, and
``rebuilt`` passed on the views committed from the dev layouts.

=======  ================================  ================================
Release  1_synth.v                         6_final.v
=======  ================================  ================================
1.0      165d92a53be1cc5a99cf4b0ba3ae1b47  2cb3a936a2a61970042ff6872d4b722c
1.1      414f0a89d365d86abe0252626b174be1  499dd775534e94c6a68d06f1c21d473e
1.2      (the 1.1 netlist)                 858afae034300cf58af3104b9ae0bd75
=======  ================================  ================================

Against the earlier releases
----------------------------

========================  ===============  ===================
Figure                    before           ``rebuild_sequencer``
========================  ===============  ===================
1.0 setup / hold FF       +21.1 / +3.3     +38.9 / +3.5
1.1 setup / hold FF       +18.0 / +3.2     +35.2 / +2.5
1.2 setup / hold FF       +23.7 / +5.0     +38.6 / +2.5
1.2 ``clk`` skew at SS    67.5             61.2
1.2 hold buffers          1,134            997
1.2 power, mW             95.81            95.93
========================  ===============  ===================

The "before" column is from ``release_1_0``, ``release_1_1`` and
``release_1_2``. The change of the mend itself is small, so these differences
come mostly from a different placement of the same design.

Not run or not met
------------------

The ``clk`` skew target of 1.2 is still missed, by 1.2 ps. The extra benches
(``commit_frame_tb``, and the mutant cases of 1.1) run in coverage and
mutants, and do not bind at a ``--release`` run. Hold at FF is +2.5 ps in
1.1 and 1.2.
