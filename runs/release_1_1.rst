Release 1.1
===========

This run is the sign-off of release 1.1. A fresh clone, with an empty build
folder under ``/var/cache`` and an empty HOME, first built the 1.0 stages from
the empty folder at commit 6161553 (``make ... views``, 8 threads), whose 1.0
build inputs are those of every later commit. The clone then moved to the
1.1 commits named below and ran::

    make signoff THREADS=8
    signoff run signoff/mokolo_sgm_1_1.toml -j 8 --release --out build/signoff/release_1_1

Stages are redone when the content of their inputs changes, so each move
redid exactly the 1.1 stages whose sources the commit had changed. The 1.0
netlists of the clone have the MD5 of ``release_1_0``'s (``1_synth.v``
68bd398e759c14eca53fb6e2697b63be, ``6_final.v``
90d653faccf188082a7f6d3e1f6064e0), and its LEF and eight Liberty views equal
``release_1_0``'s byte for byte.

1.0
---

At commit 06349ef ``make signoff`` ran the 1.0 scripts (all nine passed) and
the 1.0 sign-off with ``--record``::

    SIGNOFF PASS mokolo_sgm: 29 passed; not applicable: lock, frozen, antenna, levels, record

``lock`` was not applicable because the clone did not lie beside the locked
folder; ``signoff lock`` in the clone, once it did, gave ``LOCK PASS`` (61
locked files equal, no pending row). Every figure equals ``release_1_0``'s:
setup +21.1 ps (func, SS), hold +3.3 ps (FF), 45,595 cells, 99.2 mW, IR drop
1.70%, DRC 0, LVS 0 opens and 0 shorts.

1.1, first sign-off
-------------------

At commit 06349ef the 1.1 stages built, the nine scripts passed on the 1.1
database, and the 1.1 sign-off with ``--record`` failed::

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
  the wires off every net of a changed cell. It now starts incremental routing
  only when hold buffers need routes (commit 68d9dfc).

The other checks passed: ``frozen`` (ports, pins, pin order, outline and
placement unchanged), ``goals`` (211 cells added, 0 moved, 0 removed, 0
resized, 394 nets rerouted against at most 400), ``structure``, ``rebuilt``
(9 of 9 views equal), ``drc``, ``grid``, ``ir``, ``power``, ``slack``,
``clocks``, ``electrical``, ``bench``, ``coverage``, ``mutants`` and the 8
faults of the 1.1 configuration. Its timing is not repeated here, because the
open nets had no parasitics.

1.1, second attempt
-------------------

Commit 68d9dfc hangs each new flop on the clock leaf of its nearest sibling,
apart from its chain place, and starts incremental routing in the repair stage
only for hold buffers. The clone moved to it and ran
``make signoff-release-eco``, which redid the ECO from the same netlist patch.
``cfg_conf_min[7]`` then took the leaf of ``u_regs.cfg_width[6]`` and stayed
on chain 11, and the ECO routed 316 touched nets with 0 violations. On the
extracted wires the ECO missed setup and hold::

    setup  -21.25 ps  u_sum.queue_entry[2][16]_reg/D  (the flag path, as in the first ECO)
    hold   -45.9 ps   u_sequencer.iss_pred_min[24]_reg/QN to u_regs.cfg_conf_min[7]_reg/SI, FF
                      launch clock 193.7 ps, capture clock 261.3 ps behind the core copy's gate

The hold miss is the price of the chain place: the flop's scan input now
comes from a flop on an earlier leaf of another gate. One hold buffer covers
about a quarter of it, so commit a7f77ea chains as many as the miss needs
before one route. The repair stage of a7f77ea then stopped before any hold
buffer, with a segmentation fault in the first threshold swap::

    grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    odb::dbInst::swapMaster(odb::dbMaster*)
    rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

The global router's database callbacks are live in the repair session although
no incremental routing has started, and a master swap calls them. With
incremental routing started (first attempt) the swap does not crash but takes
the wires off the cell's nets, and a detailed route in a new session on the
routed ECO database broke the connectivity of untouched 1.0 nets (run record
``eco_1_1``). The repair on the extracted wires therefore has no working
path yet. No 1.1 database of this attempt reached the final stage, and the
``--release`` run of 1.1 was not made.

Verdict
-------

Release 1.0 is signed off again on this clone (SIGNOFF PASS, 29 passed, and
LOCK PASS). Release 1.1 is not signed off. Its open items stand in
``signoff/pending``, and its figures in the README and the integration notes
come from the first sign-off of this run, with its faults named.

A trial of that repair before the ECO's route, made in the same clone from a
scratch commit that was not kept, read the 1.0 final SPEF for the old nets and
left the new nets without parasitics (``EST-0027``, wire-load models). The
flag path was then not among the 33 endpoints under 40 ps of setup slack,
all of them 1.0 paths that the held cells could not change, although routed
it misses by 17 to 21 ps. Pre-route repair therefore needs estimated wires on
the new nets. The trial was stopped after placement.

Next steps, in order: choose the fallback chain neighbour by clock arrival as
well as by distance, and put the hold buffers that remain and the setup swaps
in before the ECO's one detailed route, timed on the 1.0 parasitics of the old
nets; then run the 1.1 sign-off and its ``--release`` run again on a clean
clone.

