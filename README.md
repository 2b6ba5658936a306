# Mokolo-SGM

Mokolo-SGM is the semi-global matching aggregator of a driver-assist stereo
SoC. It takes a streamed matching-cost volume of 64 disparities per pixel,
aggregates it along four raster-order paths (left, top-left, top, top-right)
with a per-path expected gradient, and returns one disparity and one
confidence per pixel at one pixel every 8 cycles. Two 128-column image
stripes are interleaved pixel by pixel. The block `mokolo_sgm` is closed as
one flat ASAP7 block with six 256x256 and one 256x32 SRAM at 941 ps
(1.06 GHz) at the SS corner.

![Routed mokolo_sgm](runs/first_route.png)

**Status: not signed off.** The full-size design is placed, clocked, routed
and streamed to GDS, and the first whole `signoff` run gave SIGNOFF FAIL with
26 checks passing and 7 failing (`runs/first_signoff.rst`). Every miss stands
in `signoff/pending` with its figure. RTL is not frozen. The figures below
come from commit `9238dbf` and the runs named beside them.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty, extracted | 941 ps, slack >= 0 | +40.5 ps (func); +776.8 ps (shift, 10 ns) | `first_signoff` |
| Hold at FF and SS, extracted | slack >= 0 | -2.4 ps at FF on 8 scan-input paths; +5.9 ps at SS | `first_signoff` |
| Port skew at SS | 5% of the period (47.05 ps) | 48.9 ps on 2 of 307 port registers | `first_signoff` |
| Throughput | 8 cycles per pixel | 8.00 (`bench_cycles_per_pixel`) | `first_signoff`, workload run |
| Bit-exact against the model | every result | 10 of 10 bench runs pass on RTL and on both netlists | `first_signoff` (bench, gatesim) |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff mutants |
| Coverage | 90% lines and branches | 815 of 817 lines, 317 of 320 branches | signoff coverage |
| Cells | about 50,000 | 36,354 at first synthesis; 48,007 placed after routing | `first_synthesis`, `first_signoff` |
| Starting utilization | 53% | 53.3% at the floorplan, 55.7% routed | `floorplan_grid`, `first_signoff` |
| Aspect ratio | 1:1 to 1.6:1 | 1.25 (core 235.4 x 189.0 um) | `floorplan_grid` |
| SLVT share | at most 35% of cells | 4.4% placed | `first_place` |
| Static IR drop per rail | at most 3% | 1.38% VDD, 1.31% VSS at 99.4 mW | `first_signoff` |
| DRC, LVS | clean | DRC 0 beyond stock markers; LVS 0 opens, 0 shorts; 2 router markers (M4 spacing) | `first_signoff` |
| Register file behind clock gates | at least 90% | 97.9% (4,184 flops, 28 gates) | `scripts/rf_report.py`, placed database |
| Register-file read path at SS | slack >= 0 | +252 ps placed, ideal clocks | `scripts/rf_report.py` |
| Horizontal loop | at most 9 cycles | 7 register stages; RTL assertion holds in every bench run | `scripts/loop_depth.py` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (7 checks) | `first_signoff` |

The run records are in `runs/`, and `runs/runs.csv` is the table of runs.

## What is closed and what is open

Closed: the specification and interface, the bit-exact model and its
vectors, the full RTL, the self-checking bench, the flow from synthesis to GDS
and the views, and in the first whole run: bench, coverage, mutants, gatesim,
equivalence, placement, macros, grid, power, IR, DRC, LVS, electrical rules,
constraints, exceptions and the project's faults. `make ci` passes in a fresh
clone (about 20 minutes on 6 threads).

Open, each in `signoff/pending` or in the run records:
- `rtl`: 128 registers of `u_sum` differ from the RTL in the register
  comparison, although equivalence with the synthesized netlist and every
  gate-level run pass. Not diagnosed yet.
- Hold at FF (-2.4 ps on scan inputs), port skew (48.9 ps against 47.05 ps)
  and 2 M4 spacing markers at the stacked SRAM joins: the next ECO round.
- `record`: the first whole run was not recorded.
- 8,346 hold buffers after the clock tree, 5,029 of them on scan-shift paths
  whose neighbouring flops sit on different tree branches (`first_clock_tree`).
- The left-path region of the floorplan is not fenced (DR10).
- RTL freeze, the fixed outline and coverage exclusions.

## Tools

The project needs these installed tools, used in place:

- `signoff`, the sign-off command; only its `SIGNOFF PASS` counts as signed off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
  KLayout, GNU make, Python 3 with pytest, and `xvfb-run` for the pictures.
- The ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, `signoff --only lock,design,bench,mutants`, the flow through placement with its checks, `signoff --early` and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one stage each, restarting from the saved database of the stage before |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make signoff` | every stage to GDS and the views, the project's scripts, then the whole `signoff` run |
| `python3 model/scenes.py` | regenerate the bench vectors in `tests/cases` |

`.ci/run` installs what CI needs and calls `make ci`. A stage is redone only
when the content of its inputs changes. `build/` is not committed.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, streams and registers.
- `doc/integration.rst`: what the SoC needs to place, time and start the block.
- `doc/design_review.rst`: the review's findings and the test or run that covers each.
