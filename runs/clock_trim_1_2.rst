Clock trim of release 1.2
=========================

The ``clk`` tree of release 1.2 is balanced at the clock-tree stage on
placement estimates (run record *Clock plan of release 1.2*). On the final
database of run ``rebuild_sequencer`` its flops spread over 61.2 ps at SS,
against the specification's 60 ps. These runs added a trim of the tree on the
route stage's extraction, in the hold stage of 1.2, and closed the target.

Cause
-----

The arrivals of the 9,543 ``clk`` flops on the routed 1.2 database of the dev
build (``5_route_detailed.odb`` with its extraction, identical to that of
``rebuild_sequencer``) were dumped with their drivers. Only a few leaves make
the tails:

=======================  =====  ==============  ==========================  ===========
Leaf                     Flops  Arrival at SS   Parent                      Leaf input
=======================  =====  ==============  ==========================  ===========
``clk_leaf_30395_0``     9      306.7 to 307.0  ``u_sequencer._2677_``      285.2
                                                (ICGx3)
``clk_leaf_27052_0``     7      300.2 to 300.4  ``u_path_top_right._5684_`` 281.0
``clk_leaf_121``         3      245.8           ``clk_group_0`` (BUFx4f)    222.8
``clk_leaf_30401_4``     1      245.9           ``u_sequencer._2671_``      216.2
                                                (ICGx8DC)
=======================  =====  ==============  ==========================  ===========

Four flops lie under 248 ps and nine over 301 ps. The late leaf's gate
``u_sequencer._2677_`` stands at (105.1, 37.5) um and hangs on
``clk_group_16`` (BUFx10 at (151.4, 91.5) um), 100 um away. The wire into
the gate's CLK pin takes 16.6 ps (241.4 ps at the group's output, 258.0 ps at
the pin). Why the tree stage left the gate on that net was not traced.

Single resizes were timed on the same extraction, in a scratch session that
wrote nothing:

=====================================  ======  ===========  ==============
Resize                                 Spread  Latest flop  ``window_left
                                                            [12]``
=====================================  ======  ===========  ==============
none                                   61.2    307.0        307.0
``clk_group_16`` to BUFx12f            53.7    299.5        299.0
``clk_group_16`` to BUFx16f            54.2    300.0        300.0
``u_sequencer._2677_`` to ICGx4        63.0    308.8        308.8
``u_sequencer._2677_`` to ICGx6p67DC   59.8    305.6        305.6
``clk_leaf_30395_0`` to BUFx8          66.2    312.0        312.0
``clk_leaf_30395_0`` to BUFx4f         63.6    309.4        309.4
``clk_tap_15`` to BUFx16f              62.4    308.2        308.2
=====================================  ======  ===========  ==============

A stronger gate or leaf loads the long wire harder and is later. A stronger
group buffer shortens the wire's delay for all eight of its loads, and it
pulled the late leaf in by 8 ps.

Fix
---

``flow/mokolo_sgm_1_2/clock_trim.tcl`` is sourced by the hold stage of 1.2
before hold is timed. Each step tries one size up for every cell on the path
from ``clk`` to the latest flop and one size down on the path to the earliest,
times each on the extraction and keeps the resize that narrows the spread
most. A resize that adds a slew or capacitance miss is refused. The trim stops
at 52 ps. The hold stage then reroutes the nets of the resized cells with
those of its hold repair.

The first version tried only the extreme flops' drivers and their parents.
It ran in the dev build, ``dev_trim_first``, and resized ten cells, all on the
early side, for 61.2 to 55.9 ps. It could not reach the late leaf's group
buffer and stopped there. Trying the whole path took four steps:

::

   step 1: clk_group_16 BUFx10_ASAP7_75t_L -> BUFx12f_ASAP7_75t_L, spread 61.2 -> 53.7 ps
   step 2: clk_tap_11 BUFx12f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L, spread 53.7 -> 53.2 ps
   step 3: clk_leaf_121 BUFx6f_ASAP7_75t_L -> BUFx4f_ASAP7_75t_L, spread 53.2 -> 53.1 ps
   step 4: u_sequencer._2671_ ICGx8DC_ASAP7_75t_L -> ICGx6p67DC_ASAP7_75t_L, spread 53.1 -> 51.6 ps

Each step took about 45 s at 8 threads. The dev build ran the hold stage and
everything after it again with this version, ``dev_trim``.

Results
-------

=============================  =====================  ==================  ==================
Figure                         ``rebuild_sequencer``  ``dev_trim_first``  ``dev_trim``
=============================  =====================  ==================  ==================
Cells resized by the trim      -                      10                  4
Spread after the trim          -                      55.9                51.6
Setup / hold FF, hold stage    -                      +39.2 / +2.6        +41.6 / +3.1
Nets rerouted, hold stage      -                      35                  25
``clk`` skew at SS, final      61.2                   56.5                51.5
Sign-off setup / hold FF       +38.6 / +2.5           +38.3 / +2.6        not run
=============================  =====================  ==================  ==================

The reroute of the resized cells' nets moved the final skew by +0.6 ps with
ten cells and by -0.1 ps with four. The sign-off run of ``dev_trim_first``
failed only ``rebuilt``, because the committed 1.2 libraries were those of
``rebuild_sequencer``. The libraries of ``views_1_2/`` were rebuilt from
``dev_trim``. The LEF did not change.

The 1.0 and 1.1 netlists of the dev build, whose hold stage runs the changed
``hold_eco.tcl`` without a trim script, have the MD5 sums of
``rebuild_sequencer``.

Not run
-------

The dev build did not run sign-off on ``dev_trim``. The release run
``release_trim`` built the same 1.2 netlist and signed it off, with 51.5 ps
of skew at SS and 46.4 ps at FF. The trim judges skew at SS only, and it
leaves the SRAM branch alone.
