Release 1.1
===========

This run is the sign-off of release 1.1. A fresh clone, with an empty build
folder under ``/var/cache`` and an empty HOME, first built the 1.0 stages from
the empty folder at commit 6161553 (``make ... views``, 8 threads), whose 1.0
build inputs are those of every later commit. The clone then moved to the
1.1 commits named below. Stages are redone when the content of their inputs
changes, so each move redid exactly the stages whose sources the commit had
changed. The 1.0 netlists of the clone have the MD5 of ``release_1_0``'s
(``1_synth.v`` 68bd398e759c14eca53fb6e2697b63be, ``6_final.v``
90d653faccf188082a7f6d3e1f6064e0), and its LEF and eight Liberty views equal
``release_1_0``'s byte for byte.

The signed-off layout was built at commit 551dbe9, and its views were
committed in 73b4136, which changes nothing else::

    make build/mokolo_sgm_1_1/6_final.odb THREADS=8                    (at 551dbe9)
    make eco-views build/mokolo_sgm_1_1/6_final.png THREADS=8          (at 551dbe9)
    make signoff-release-eco THREADS=8                                 (at 73b4136)
    signoff run signoff/mokolo_sgm_1_1.toml -j 8 --release --out build/signoff/release_1_1

The last two ran side by side. ``make signoff-release-eco`` is the 1.1 half
of ``make signoff``: it found every stage built, ran the project's nine
scripts on the 1.1 database and the 1.1 sign-off with ``--record``. The 1.0
half ran in the same clone one commit earlier, in ``make signoff`` at 1b56221
(below); the commits since change only the ECO script and ``views_1_1/``,
which no 1.0 stage reads.

Verdicts
--------

1.0, ``make signoff`` at 1b56221 (1.0 half)::

    SIGNOFF PASS mokolo_sgm: 30 passed; not applicable: frozen, antenna, levels, record

``lock`` passed: the clone now lies beside the locked folder. The nine 1.0
scripts passed, and every figure equals ``release_1_0``'s: setup +21.1 ps
(func, SS), hold +3.3 ps (FF), 45,595 cells, 99.2 mW, IR drop 1.70%, DRC 0,
LVS 0 opens and 0 shorts.

1.1, ``make signoff-release-eco`` at 73b4136 (1.1 half): the nine scripts
passed on the 1.1 database, and the sign-off with ``--record``::

    SIGNOFF PASS mokolo_sgm_1_1: 31 passed; not applicable: antenna, levels, record

1.1, ``--release`` at 73b4136, beside it::

    SIGNOFF FAIL mokolo_sgm_1_1 (not signed off): 31 passed; failed: record; not applicable: antenna, levels
    ERROR record  runs/signoff.csv has no row for mokolo_sgm_1_1: run once with --record, and commit it

Every check passed but ``record``, which compares the run's figures with the
committed row of ``runs/signoff.csv``, and the row of the ``--record`` run was
not committed yet. It was committed in 2b828aa, and the ``--release`` run
was repeated on that commit, on the same build (38.7 minutes; ``record``
passed 19 of 19 items)::

    SIGNOFF PASS mokolo_sgm_1_1: 32 passed; not applicable: antenna, levels

Figures of the signed-off 1.1 layout, from the ``--release`` run at 73b4136
(the ``--record`` run gave the same):

=====================================  ==============================  ======================
Figure                                 1.1                             1.0 (``release_1_0``)
=====================================  ==============================  ======================
setup WNS, func SS / TT / FF           +18.0 / +122.2 / +173.4 ps      +21.1 / +122.6 / +174.0
setup WNS, shift SS / TT / FF          +707.9 / +786.2 / +828.1 ps     +775.4 / +829.4 / +858.2
hold WNS, SS / TT / FF, both modes     +15.9 / +10.9 / +3.2 ps         +15.8 / +11.2 / +3.3
port skew, ``clk`` at SS               33.0 ps (at most 47.05)         33.8 ps
clock slew at TT                       53.8 ps at                      27.6 ps
                                       ``cfg_conf_min[6]_reg/CLK``
cells, synthesis / routed              36,374 / 45,809                 36,567 / 45,595
``frozen``                             ports, pins, pin order,
                                       outline, placement: 0 changes
``goals``                              cells added 214 (at most 480),
                                       moved 0, nets rerouted 398
                                       (at most 400)
registers proved (rtl / equiv)         9,718 / 9,678, all              9,690 / 9,642, all
bench runs on RTL, synthesized and     12 of 12                        10 of 10
final netlists
coverage, lines / branches             820 of 820 / 318 of 318         815 of 815 / 318 of 318
mutants, all / control                 28 of 30 / 18 of 20             28 of 30 / 18 of 20
power at TT, of it SRAMs               99.2 mW, 77.8 mW                99.2 mW, 77.8 mW
IR drop VDD / VSS                      1.70% / 1.61%                   1.70% / 1.61%
DRC, LVS, routing                      0 markers, 0 opens of 46,608    0, 0, 0
                                       nets, 0 shorts, 0 violations
faults of the 1.1 configuration        8 of 8 seen to fail
=====================================  ==============================  ======================

The project's scripts on the 1.1 database: ``check_floorplan.py
--scan-only`` (chains of 635 to 640 flops on ``clk`` and 136 on ``pclk``, one
clock each), ``rf_report.py`` (97.9% gated, read path +179.3 ps),
``slvt_share.py`` (4.6%), ``loop_depth.py``, ``xprop_sim.py
--data-outputs``, ``scan_shift.py`` (every chain), ``scan_en_timing.py``
(hold +80.1 ps on ``clk`` and +6.3 ps on ``pclk`` at FF), ``clock_trees.py``
and ``model_check.py`` (at most 2.63 ps at SS and 1.50 ps at FF) all passed.

Earlier sign-offs of 1.1 in this clone
--------------------------------------

1.1 failed its first sign-off at commit 06349ef::

    SIGNOFF FAIL mokolo_sgm_1_1 (not signed off): 23 passed; failed: gatesim, equiv, rtl,
        crossings, routing, lvs, parasitics; not applicable: lock, antenna, levels, record

Two faults of the ECO caused all seven:

* ``equiv``, ``rtl``, ``crossings`` and ``gatesim`` (runs ``apb_reset`` and
  ``conf_min_switch``, from every start state) named
  ``u_regs.cfg_conf_min[7]_reg``. Both chains of its siblings were full, so
  the ECO stitched it beside ``u_sequencer.iss_pred_min[24]`` on chain 11, and
  it also took that flop's clock leaf, behind another gate. The flop then
  loaded the transfer register without the commit's enable::

      crossings  u_regs.cfg_conf_min[7]_reg takes u_regs.transfer_conf_min[*]_reg with no
                 select, enable or clock gate that follows from a listed synchroniser
      equiv      1 of 9678 registers' next states differ from the synthesised netlist
      gatesim    MISMATCH conf_min_switch_1 result 70: got 0x01189, expected 0x01109

  This is the fault of review row E2. The clock leaf now always comes from the
  nearest sibling, apart from the chain place (commit 68d9dfc).
* ``routing``, ``lvs`` and ``parasitics`` found the six nets of the two
  threshold-swapped cells open (``net4458``, ``u_sum.eco_result_entry[16]``,
  ``eco_30324_``, ``eco_31759_``, ``eco_31767_``, ``eco_32460_``). The repair
  stage had started incremental routing before the swaps, and the router took
  the wires off every net of a changed cell.

The second and third ECOs (68d9dfc and a7f77ea, 62aed15) made no layout: the
repair stage crashed in its first threshold swap, and then the repair before
the route stopped at its first hold buffer (``runs/eco_1_1.rst``, Attempts
that failed).

The fourth ECO (b4a3a79) made a layout, and its sign-off with ``--record``
was stopped in its fault runs, after every other check had reported::

    PASS  lock, size, design, structure, bench, placement, coverage, grid, frozen, slack,
          corners, power, macros, constrained, exceptions, clocks, sdc, ir, mutants, drc, goals
    FAIL  electrical   slew/func/SS and slew/shift/SS: 6 pins over; worst u_regs._348_/B
                       0.3208 ns (at most 0.32)
    FAIL  rebuilt      8 of 9 views_1_1 files differ from the build
    FAIL  equiv, rtl, crossings, gatesim, routing, lvs, parasitics:
                       nothing fails under the pending row: remove the row

The seven checks of the first failure passed there, so their pending rows
were removed (38e7caf). The six pins are loads of the reset net behind the
``presetn`` input buffer, which took 14 new loads beside its 44; the ECO now
gives them a buffer of their own (860f1c5). ``views_1_1/`` still held the
views of the first build.

Verdict
-------

Release 1.1 is signed off: SIGNOFF PASS with ``--record`` at 73b4136 and
with ``--release`` at 2b828aa, on the layout built at 551dbe9.
Release 1.0 is signed off again in the same clone (SIGNOFF PASS, 30 passed).
``signoff/pending`` holds no row.

Netlist checksums
-----------------

This run recorded no MD5 for the 1.1 netlists, and its build folder did not
survive. Two later clean rebuilds of the same 1.1 sources, in the first
1.2 run and in ``release_1_2`` (*Release 1.2*, section MD5 of 1.0 and 1.1),
gave the same files, the committed views of ``views_1_1/`` byte for byte, and
in the first of them the figures above:

========================  ================================
File                      MD5
========================  ================================
``1_synth.v``             eb19e22e462d3e97de5348f063500365
``6_final.v``             c4cb56ceac5194e6f982d5f2a2e64ece
``6_final.spef``          bbc5834bc1227a0469cbcfba7476c846 (without its ``*DATE`` line)
========================  ================================
