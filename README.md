# Mokolo-SGM

Mokolo-SGM is the semi-global matching aggregator of a driver-assist stereo
SoC. It takes a streamed matching-cost volume of 64 disparities per pixel,
aggregates it along four raster-order paths (left, top-left, top, top-right)
with a per-path expected gradient, and returns one disparity and one
confidence per pixel at one pixel every 8 cycles. Two 128-column image
stripes are interleaved pixel by pixel. The block `mokolo_sgm` is closed as
one flat ASAP7 block with six 256x256 and one 256x32 SRAM at 941 ps
(1.06 GHz) at the SS corner.

![Placed mokolo_sgm](runs/first_place.png)

**Status: not signed off.** The design is at full size and placed, its clock
tree is built, and detailed routing and the first whole sign-off run are the
next work. RTL is not frozen. Figures below come from commit `7c6fa98` and the
runs named beside them.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 28 ps uncertainty | 941 ps, WNS >= 0 | +10.6 ps placed (ideal clocks); +1.4 ps after the clock tree (placement parasitics) | `first_place`, `first_clock_tree` |
| Hold at FF | >= 0 | +9.8 ps after the clock tree | `first_clock_tree` |
| Throughput | 8 cycles per pixel | 8.00 (`bench_cycles_per_pixel`) | signoff bench, workload run |
| Bit-exact against the model | every result | 10 of 10 bench runs pass | signoff bench |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | signoff mutants |
| Coverage | 90% lines and branches | 815 of 817 lines, 317 of 320 branches | signoff coverage |
| Cells | about 50,000 | 36,354 synthesized; 37,572 placed; 48,271 after the tree | `first_synthesis`, `first_place`, `first_clock_tree` |
| Starting utilization | 53% | 53.3% at the floorplan | `floorplan_grid` |
| Aspect ratio | 1:1 to 1.6:1 | 1.25 (core 235.4 x 189.0 um) | `floorplan_grid` |
| SLVT share | at most 35% of cells | 4.4% placed | `first_place` |
| Static IR drop per rail | at most 3% | 1.58% VDD, 1.47% VSS at the floorplan, SRAMs only | `floorplan_grid` |
| Register file behind clock gates | at least 90% | 97.9% (4,184 flops, 28 gates) | `scripts/rf_report.py` on the placed database |
| Register-file read path at SS | slack >= 0 | +252 ps placed, ideal clocks | `scripts/rf_report.py` |
| Horizontal loop | at most 9 cycles | 7 register stages; RTL assertion holds in every bench run | `scripts/loop_depth.py` |
| Global-route overflow | 0 | 0 placed and after the tree | `first_place`, `first_clock_tree` |
| Signoff | SIGNOFF PASS | not run whole yet | |

The run records are in `runs/` (`runs/runs.csv` is the table of runs).

## What is closed and what is open

Closed: the specification and interface, the bit-exact model and its
vectors, the full RTL, the self-checking bench (all runs pass, mutants and
coverage above their bars), the flow through placement and the clock tree,
`signoff --early` on the placed database (PARTIAL, every judged check passes).

Open, each listed in `signoff/pending` or in the run records:
- Detailed routing, fill, GDS and the hand-off views (`make route final views`).
- The whole `signoff` run, so timing with extracted parasitics, DRC, LVS,
  power and sign-off IR have no figures yet.
- 8,346 hold buffers after the tree, 5,029 of them on scan-shift paths whose
  neighbouring flops sit on different tree branches (`first_clock_tree`).
- The left-path region of the floorplan is not fenced (DR10).
- RTL freeze and the fixed outline.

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
| `python3 model/scenes.py` | regenerate the bench vectors in `tests/cases` |

`.ci/run` installs what CI needs and calls `make ci`. A stage is redone only
when the content of its inputs changes. `build/` is not committed.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, streams and registers.
- `doc/integration.rst`: what the SoC needs to place, time and start the block.
- `doc/design_review.rst`: the review's findings and the test or run that covers each.
