# Mokolo-SGM

Mokolo-SGM is the semi-global matching aggregator of a driver-assist stereo
SoC. It takes a streamed matching-cost volume of 64 disparities per pixel,
aggregates it along four raster-order paths (left, top-left, top, top-right)
with a per-path expected gradient, and returns one disparity and one
confidence per pixel at one pixel every 8 cycles. Two 128-column image
stripes are interleaved pixel by pixel. The block `mokolo_sgm` is closed as
one flat ASAP7 block with six 256x256 and one 256x32 SRAM at 941 ps
(1.06 GHz) at the SS corner.

![Routed mokolo_sgm](runs/freeze_signoff.png)

**Status: signed off.** The whole `signoff` run on the frozen RTL gave
SIGNOFF PASS with 29 checks passing and none failing or pending, and the
project's own scripts passed ahead of it (`runs/freeze_signoff.rst`). The
layout it judged was built by the flow of commit `200e0b0`, and the figures
below come from that run unless another run is named. RTL is frozen at commit
`183803c`, and the outline is fixed.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty, extracted | 941 ps, slack >= 0 | +23.5 ps (func); +775.8 ps (shift, 10 ns) | `freeze_signoff` |
| Hold at SS, TT and FF, extracted | slack >= 0 | +17.2, +11.5 and +3.9 ps in both modes | `freeze_signoff` |
| Port skew at SS | 5% of the period (47.05 ps) | 33.5 ps over 309 `clk` port registers | `freeze_signoff` |
| Clock slew at TT | 60 ps | 28.6 ps | `freeze_signoff` |
| Throughput | 8 cycles per pixel | 8.00 (`bench_cycles_per_pixel`) | `freeze_signoff`, workload run |
| Bit-exact against the model | every result | 10 of 10 bench runs pass on the RTL and on both netlists | `freeze_signoff` (bench, gatesim) |
| RTL against the netlists | every register | 9,690 of 9,690 registers proved (rtl), 9,642 of 9,642 (equiv) | `freeze_signoff` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | `freeze_signoff` |
| Coverage | 90% lines and branches | 815 of 815 lines, 318 of 318 branches, one exclusion | `signoff --only design,bench,gatesim,coverage` on commit `32dc154` (813 and 316 in `freeze_signoff`) |
| Cells | about 50,000 | 36,567 at synthesis; 45,593 routed | `freeze_signoff` |
| Starting utilization | 53% | 53.3% at the floorplan, 55.6% routed | `freeze_signoff` |
| Outline, aspect ratio | 1:1 to 1.6:1, fixed at freeze | die 237.60 x 191.16 um, core 235.44 x 189.0 um, 1.25 | `freeze_signoff` |
| SLVT share | at most 35% of cells | 6.3% at synthesis, 4.5% routed | `freeze_signoff` |
| Static IR drop per rail | at most 3% | 1.38% VDD, 1.32% VSS at 99.2 mW | `freeze_signoff` |
| DRC, LVS | clean | DRC 0 markers; LVS 0 opens, 0 shorts; routing 0 violations | `freeze_signoff` |
| Register file behind clock gates | at least 90% | 97.9% (4,184 flops, 28 gates) | `scripts/rf_report.py`, placed database |
| Register-file read path at SS | slack >= 0 | +263 ps, placed | `scripts/rf_report.py` |
| Horizontal loop | at most 9 cycles | 7 register stages; RTL assertion holds in every bench run | `scripts/loop_depth.py` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | `freeze_signoff` |

The run records are in `runs/`, `runs/runs.csv` is the table of runs, and
`runs/signoff.csv` holds the figures of the recorded sign-off run.

## What is closed and what is open

Closed: the specification and interface, the bit-exact model and its
vectors, the RTL (frozen), the self-checking bench, the flow from synthesis
to GDS and the views, and every sign-off check with the project's scripts.
`signoff/pending` has no row. `.ci/run` passed in a fresh clone of commit
`12571e1` with an empty HOME, in about 21 minutes on 6 threads.

Open, each named in the run records:
- Hold at FF passes by 3.9 ps, and every path through an SRAM rests on the
  kit's typical SRAM views.
- The left path has no placement region (review row DR10). The placer puts it
  beside the sum block that it feeds, and its paths meet timing.
- Four mutant survivors change nothing at the ports (`tb/README.rst`,
  section Mutants).
- The bench gained two tag-error cases after the recorded run (commit
  `32dc154`). Design, bench, gate-level simulation, coverage and mutants
  passed with them in runs of those checks alone; the whole run was not
  repeated for a bench change.

## Tools

The project needs these installed tools, used in place:

- `signoff`, the sign-off command; only its `SIGNOFF PASS` counts as signed off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
  KLayout, GNU make, Python 3 with pytest, and `xvfb-run` for the pictures.
- The ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, `signoff --only lock,design,bench,mutants,coverage`, the flow through placement with its checks, `signoff --early` and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one stage each, restarting from the saved database of the stage before |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC and the scan chain order |
| `make signoff` | every stage to GDS and the views, the project's scripts, then the whole `signoff` run, recorded in `runs/signoff.csv` |
| `python3 model/scenes.py` | regenerate the bench vectors in `tests/cases` |

`.ci/run` installs what CI needs and calls `make ci`. A stage is redone only
when the content of its inputs changes. `build/` is not committed.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, streams and registers.
- `doc/integration.rst`: what the SoC needs to place, time and start the block.
- `doc/design_review.rst`: the review's findings and the test or run that covers each.
