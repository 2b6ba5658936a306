First whole sign-off run
========================

This was the first ``signoff run signoff/mokolo_sgm.toml`` on a routed
``mokolo_sgm``, on 8 cores. Its database came from the flow of commit 9238dbf
with the winner SRAM lifted onto the M4 track grid (commit 5b1c9fb), run stage
by stage in a scratch tree: floorplan 2.5 min, placement 6 min, clock tree
10 min, route 27 min, finish about 4 min. The sign-off run took about 30
minutes. Its verdict was SIGNOFF FAIL, with 26 checks passing and 7 failing.
It was made without ``--record``.

Results
-------

================================  ====================================================
Check                             Result
================================  ====================================================
bench, coverage, mutants          pass (10 runs, 8.0 cycles per pixel)
gatesim                           pass, every run on both netlists from four starts
equiv                             pass, 9,643 of 9,643 registers proved
rtl                               fail, 128 of 9,692 registers differ (u_sum)
structure                         fail, unlisted constant APB read bits and unread
                                  APB write bits
crossings                         fail, the qualified transfer bus matched no entry
placement, macros, grid           pass, 48,007 placed cells, 55.7% utilization
routing                           fail, 2 M4 spacing markers
drc                               pass, 0 violations beyond the stock markers
lvs                               pass, 0 opens, 0 shorts
power, ir                         pass, 99.4 mW at TT, drop 1.38% (VDD), 1.31% (VSS)
slack                             fail, hold -2.4 ps at FF on 8 scan-input paths
clocks                            fail, port skew 48.9 ps against 47.05 ps at SS
electrical, sdc, constrained,     pass
exceptions, corners, parasitics
goals, faults                     pass, 8 of 8 faults caught
record                            error, no row in runs/signoff.csv yet
================================  ====================================================

Timing with extracted parasitics, from the report::

    slack setup/func/SS   0.04047 ns, u_path_left.res_cost[57]_reg/QN to u_path_left.u_min.chunk_min[2]_reg/D
    slack hold/func/FF   -0.002354 ns, scan_in[11] to u_sequencer.iss_void_reg/SI; 8 of 20980 endpoints miss
    clocks port_skew/func/SS/clk 0.0489 ns (at most 0.04705), u_regs.cfg_height[3]_reg/CLK at 0.4105, mean 0.3616
    ir drop/VDD 1.3797 % (at most 3), 9.66 mV at u_sram_top_left_low.u_ram

==========================  ==========  ==========  ==========
Figure                      SS          TT          FF
==========================  ==========  ==========  ==========
Setup slack, func           +40.5 ps    +140.1 ps   +184.8 ps
Hold slack, func and shift  +5.9 ps     +2.2 ps     -2.4 ps
Setup slack, shift          +776.8 ps   +830.4 ps   +858.7 ps
==========================  ==========  ==========  ==========

Diagnosis and next fixes
------------------------

- ``rtl``: the 128 registers are in ``u_sum`` (``after_value``), and 48
  registers of the final netlist have no partner in the RTL
  (``u_sum.pair_left``). ``equiv`` against the synthesized netlist and every
  gate-level bench run pass, so synthesis restructured these sum registers in a
  way that the register-by-register comparison with the RTL cannot pair. Not
  diagnosed yet.
- ``structure``: APB write-data bits 16 to 31 have no register field, the
  read-data bits that are zero in every register are constant, and so are
  bits 7 and 6 of ``dsp_data``. The configuration now lists them under
  ``[[allow]]`` with that reason, and a ``--only structure`` run on the same
  database then passed 7 of 7 items.
- ``crossings``: the qualified entry named the transfer buses by their nets,
  and the run looks them up by register (``u_regs.transfer_width[*]_reg`` to
  ``u_regs.cfg_width[*]_reg``). The entry now names the registers and its
  synchronizer, and a ``--only crossings`` run on the same database then
  passed 5 of 5 items.
- ``routing``: both markers sit at the join of a stacked SRAM pair, where the
  ``fill_low[0]`` wire of the column's register file passes the upper SRAM's
  corner pin (34.318, 106.104 and 203.268, 106.104 um).
- ``slack``: the hold misses are scan inputs with a 0 ps minimum input delay
  straight into SI pins, at FF only.
- ``clocks``: two core registers that sit on a late gated branch
  (``u_regs.cfg_height[3]``) are 48.9 ps from the mean at SS, 1.85 ps over the
  5% bound.

What went unchecked
-------------------

The SRAM timing views are typical only, so every SRAM figure is an estimate.
The run was not recorded, so ``runs/signoff.csv`` is still empty.
