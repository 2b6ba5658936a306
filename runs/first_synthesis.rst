First synthesis of the full RTL
===============================

This run was the first in which every unit of ``mokolo_sgm`` elaborated. It
was made with ``make synth`` on the RTL and flow scripts as they stood on top
of commit 2d35663, which did not yet hold them. Yosys mapped each unit
separately at the SS corner with a delay target of 941 ps, on LVT, RVT and
SLVT cells, with LVT flops and clock gates. It took 72 s on one thread.

Cells by unit
-------------

The counts are from ``1_synth_units.rpt``, before scan flops are swapped in.
Area is standard-cell area only.

================  =======  =====  =====  ========
Unit              Cells    Flops  Gates  Area um2
================  =======  =====  =====  ========
u_path_left         5,877  1,643     21     989.7
u_path_top_left     7,378  1,611      8   1,116.8
u_path_top          7,378  1,611      8   1,116.8
u_path_top_right    7,378  1,611      8   1,116.8
u_sequencer         4,690  1,998     37     755.8
u_sum               2,747    292      8     364.1
u_skid                472    241      3      93.4
u_regs                594    162      2      80.6
================  =======  =====  =====  ========

The flat netlist held 36,354 cells, 9,106 flops and 94 clock gates. SLVT
cells were 5.9% of all cells, against the limit of 35%. The top's 553 cells in
the unit table of this run were tie cells on the left path's unused fill
port, and flattening removed them. Since then the ties are made after
flattening.

Against the plan
----------------

The plan counts about 38,000 cells of logic, before 10,000 for buffers, the
tree and repair and 3,000 for SRAM hold buffers. The logic came in near that.
The flops did not: the plan has about 7,600, and this run had 9,106. The
register files hold the planned 4,096. The lanes and path minima of the four
paths hold 2,380 flops where the plan has 750. The sequencer, skid buffer and
register block hold 2,401 where the plan has about 2,150, and the sum holds
292 of its planned 300.

With 15 chains on ``clk``, the flop count sets the chain length. The
synthesis that was later placed had 9,643 flops, 9,531 of them on ``clk``,
which gives chains of 635 or 636 flops against the plan's limit of about 550.
Either the flop count falls by about 1,300 or the core clock needs two more
chains, which means two more ``scan_in`` and ``scan_out`` ports.

The RTL was still changing. Later runs of the same day gave 36,848 cells and
9,643 flops for the netlist that was placed.
