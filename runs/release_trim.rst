Release run with the trimmed 1.2 clock tree
===========================================

Run ``release_trim`` builds releases 1.0, 1.1 and 1.2 with the trim of the
1.2 ``clk`` tree on the routed wires (run record *Clock trim of release 1.2*)
and with the eleven new runs of ``commit_frame_tb``. It was one
``make signoff THREADS=8`` in a fresh clone of 615bb53 under ``/var/cache``,
with an empty build folder and an empty ``HOME``. It started at 18:27:40 UTC
and ended at 20:36:00 with exit 0, after 128 minutes, with CI running beside
it for 13 of them. The ``--release`` runs followed on the same build, in the
clone moved to ae01ef3, which adds only the ``runs/signoff.csv`` rows that the
``--record`` runs wrote.

Verdicts
--------

::

   SIGNOFF PASS mokolo_sgm: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS mokolo_sgm_1_2: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS mokolo_sgm_1_1: 31 passed; not applicable: antenna, levels, record

Every project script passed on each final database. The 1.2 tree limits now
run in one command, with the skew::

   clock_trees: ok: clk buffers and inverters 547, at most 700
   clock_trees: ok: dummy loads 0 on clk, 0 on pclk, none allowed
   clock_trees: ok: clk skew at SS over the flops, gated and ungated, 51.5 ps, at most 60.0 ps
   clock_trees: ok: OCV cost of the worst setup path at SS 24.61 ps, below 34.00 ps

The ``--release`` runs, each on the same build::

   SIGNOFF PASS mokolo_sgm_1_2: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mokolo_sgm_1_1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS mokolo_sgm: 31 passed; not applicable: frozen, antenna, levels

The 1.2 and 1.1 runs ran side by side at ``-j 7``, and 1.0 started once 1.2
had ended.

Figures of 1.2
--------------

==============================  =====================  ========================
Figure                          ``rebuild_sequencer``  ``release_trim``
==============================  =====================  ========================
Trim in the hold stage          -                      4 cells, 61.2 to 51.6 ps
Setup at SS, func / shift       +38.6 / +751.4         +38.8 / +751.4
Hold at SS / FF, both modes     +7.5 / +2.5            +7.5 / +3.1
``clk`` at SS, mean / skew      272.8 / 61.2           272.5 / 51.5
``clk`` at FF, mean / skew      168.5 / 50.1           168.5 / 46.4
Port skew at SS                 23.8                   23.1
OCV cost, worst setup path      24.64                  24.61
Placed cells / hold buffers     39,521 / 997           39,522 / 998
Standard-cell area, um2         6,833.4                6,833.5
Power at the workload, TT, mW   95.93                  95.93
Register file, lookup / window  +42.7 / +154.6         +41.5 / +154.6
``scan_en`` hold, SS / FF       +23.9 / +13.5          +23.5 / +13.8
==============================  =====================  ========================

The SRAM clock pins keep their arrivals (110.4, 169.7 and 205.7 ps at SS,
minimum, mean and maximum), since the trim resized no cell of their branch.

MD5
---

The 1.0 and 1.1 netlists equal those of ``rebuild_sequencer``, so the hold
stage's trim hook changes nothing where a design has no trim script. The 1.2
netlist equals that of the dev build that the committed ``views_1_2/``
libraries came from, and ``rebuilt`` passed in all three configurations.

=======  ================================  ================================  ================================
Release  1_synth.v                         6_final.v                         6_final.spef
=======  ================================  ================================  ================================
1.0      165d92a53be1cc5a99cf4b0ba3ae1b47  2cb3a936a2a61970042ff6872d4b722c  577beff50510e83c37a45881b8077414
1.1      414f0a89d365d86abe0252626b174be1  499dd775534e94c6a68d06f1c21d473e  ce864b82f8ddead1828ef4263257c548
1.2      (the 1.1 netlist)                 39374b390c359ec73893720a3cfae158  926aa4e3ca4cf5ce182049762606c571
=======  ================================  ================================  ================================

The LEF and the eight timing libraries that the run wrote for each release
(``build/<design>/views/``) are byte-identical to the committed ``views/``,
``views_1_1/`` and ``views_1_2/`` (``cmp`` on the run's build folder), so the
MD5 sums of the views are those of the committed files.

CI
--

``.ci/run`` in a fresh clone of 615bb53, with an empty ``HOME``, passed in
12 min 54 s while this run was placing.

Not run or not met
------------------

The extra benches still run only in the coverage and mutants checks, and do
not bind at a ``--release`` run. The dev build ran coverage, mutants and
faults with the 17 runs of ``commit_frame_tb`` for 1.0 before this run, and
this run ran them for all three. Hold at FF is +2.5 ps in 1.1 and +3.1 ps in
1.2.
