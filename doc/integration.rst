==============================
Mokolo-SGM integration notes
==============================

Mokolo-SGM is delivered as one flat ASAP7 hard block, ``mokolo_sgm``. It
holds about 48,000 standard cells and seven SRAM macros, routes its signals
on M1 to M7, and leaves M8 and M9 to the SoC's supply. These notes give you
what the SoC needs to place, connect, time and start the block. The ports,
streams and registers are specified in *Mokolo-SGM interface*, and the
function, timing targets and floorplan in *Mokolo-SGM specification*.

Views
=====

``make views`` writes the hand-off views from the routed database into
``build/mokolo_sgm/views/``. None of them is committed, because every one is
rebuilt from the committed sources.

=================  ===============================================================
View               Content
=================  ===============================================================
GDS                the block with its cells as instances and the SRAM layouts merged
LEF                abstract with pins, obstructions and the M8 and M9 supply straps
Liberty            timing models at SS and at FF, each written in its own session
Verilog            the final netlist, with scan chains and clock tree
SPEF               parasitics at each corner, from the platform's extraction rules
SDC                the functional and the shift constraints
Scan chains        every chain's flops in shift order, as the final netlist has them
=================  ===============================================================

The Liberty views are written from constraints without a driving cell on the
ports, so the SoC's own drivers are not counted twice. The SRAM timing views of
the kit are typical only, so every figure that involves an SRAM is an
estimate, and the SoC's timing of the SRAM paths inherits that.

Clocks and resets
=================

The block has two clocks. ``clk`` runs the core at 941 ps and ``pclk`` runs the
APB block at 4 ns, asynchronous to ``clk``. Every signal between them passes
a two-flop synchronizer or a bus held by a handshake inside the block, so the
SoC needs no constraint of its own between the two clocks beyond a
maximum-delay bound on the block's crossings, which the delivered SDC holds.

Both resets are synchronous and active low. Drive ``rst_n`` from a flop on
``clk`` and ``presetn`` from a flop on ``pclk``. Each has 50% of its clock's
period as input budget. Hold each low for at least four ``pclk`` cycles.
Either reset may be asserted alone, and the other domain keeps running.

Port timing
===========

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. When you build the SoC's clock tree, balance the block's
clock pins against the registers that drive and sample the ports, using the
latencies that the Liberty views give. The cost stream has 612 ps of external
delay in each direction, because the matching-cost block drives it straight
from its adder tree and samples ``cost_ready`` deep in its line-buffer control.
The block therefore registers every cost input with no logic ahead of it and
drives ``cost_ready`` straight from a flop.

Pins
====

=============================================  =======
Pins                                           Edge
=============================================  =======
``cost_*``                                     west
``dsp_*``                                      east
``apb_*``, ``clk``, ``pclk``, ``rst_n``,       south
``presetn``, ``scan_*``
=============================================  =======

Place the matching-cost block to the west and the consumer of disparities to
the east, so the streams need no long routes across the SoC.

Power
=====

The block's supply nets are ``VDD`` and ``VSS``. Its M9 straps lie on the
SoC's bump pitch of 50 um for each rail, with a strap pair over each SRAM
column, and the M8 straps run at half that pitch. Connect the SoC's bumps to
the M9 straps above the block. The block's static IR drop is held to 3% of
the supply with its feed points on the M9 strap segments under the bump pads.
That is the block's share, and the drop in the SoC grid above those points
adds to it.

Scan
====

The block has full scan in 16 chains. Chains 0 to 14 shift on ``clk`` and
chain 15 on ``pclk``, each from ``scan_in[i]`` to ``scan_out[i]``. In shift
mode both clocks run at 10 ns with ``scan_en`` at 1. Each flop of a chain
inverts, so a chain of odd length returns the complement of what was shifted
in. The view ``mokolo_sgm_scan_chains.tsv`` lists every chain's flops in
shift order for the SoC's test program. The clock tree stage writes it, since
it orders the chains again along the tree, and the placement stage's order
(``scan_chains.tsv`` in the build folder) does not hold for the final
netlist.

Starting the block
==================

After any reset, wait until STATUS.CORE_ACTIVE is 1, write the configuration,
write COMMIT, and then write START once the producer will begin at a frame
start. *Mokolo-SGM interface*, section Starting the block, gives each
sequence in full.
