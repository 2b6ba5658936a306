# Mokolo-SGM

Mokolo-SGM is the semi-global matching aggregator of a driver-assist stereo
SoC. It takes a streamed matching-cost volume of 64 disparities per pixel,
aggregates it along four raster-order paths (left, top-left, top, top-right)
with a per-path expected gradient, and returns one disparity and one
confidence per pixel at one pixel every 8 cycles. Two 128-column image
stripes are interleaved pixel by pixel. The block `mokolo_sgm` is closed as
one flat ASAP7 block with six 256x256 and one 256x32 SRAM at 941 ps
(1.06 GHz) at the SS corner.

![Routed mokolo_sgm, release 1.0](runs/release_1_0.png)

**Status: release 1.0, signed off.** A clean rebuild of commit `596626f`
(empty build folder, empty HOME) ran `make signoff` and then
`signoff run signoff/mokolo_sgm.toml --release`. Both gave SIGNOFF PASS (30
and 31 checks passed, none failed or pending), and the project's nine scripts
passed ahead of them. The run is `release_1_0` (`runs/release_1_0.rst`), and
every figure below comes from it, that is from the sources of commit
`596626f`, unless another run is named. The release is tagged `v1.0`. The RTL is frozen at commit
`183803c`, and the outline was fixed then.

## Targets and results

| Target | Limit | Measured in `release_1_0` |
|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty, extracted | 941 ps, slack >= 0 | +21.1 ps (func); +775.4 ps (shift, 10 ns); TNS 0 |
| Hold at SS, TT and FF, extracted | slack >= 0 | +15.8, +11.2 and +3.3 ps in both modes; TNS 0 |
| Port skew at SS | 5% of the period (47.05 ps) | 33.8 ps over 309 `clk` port registers |
| Clock slew at TT | 60 ps | 27.6 ps |
| Clock latency at SS (mean, flops) | none; given to the SoC | `clk` 371.3 ps, skew 87.3 ps; `pclk` 135.7 ps, skew 16.5 ps (`clock_trees.py`) |
| Throughput | 8 cycles per pixel | 8.00 (`bench_cycles_per_pixel`) |
| Bit-exact against the model | every result | 10 of 10 bench runs pass on the RTL and on the synthesized and final netlists |
| RTL against the netlists | every register | 9,690 of 9,690 registers proved (rtl), 9,642 of 9,642 (equiv) |
| Mutants caught | 85% of all, 70% of control (26 of 30, 14 of 20) | 28 of 30, 18 of 20 |
| Coverage | 90% lines and branches | 815 of 815 lines, 318 of 318 branches, one exclusion |
| Cells | about 50,000 | 36,567 at synthesis; 45,595 routed |
| Starting utilization | 53% | 53.3% at the floorplan, 55.6% routed |
| Outline, aspect ratio | die area at most 45,420 um2; 1:1 to 1.6:1 | die 237.60 x 191.16 um (45,419.6 um2), core 235.44 x 189.0 um, die aspect 1.24 |
| SLVT share, final netlist | at most 35% of cells | 4.5% (2,067 of 45,595; `slvt_share.py`), 6.3% at synthesis |
| Static IR drop per rail, fed under the bump pads | at most 3% | 1.70% VDD, 1.61% VSS at 99.2 mW |
| Power at the workload, TT | estimate | 99.2 mW, of it 77.8 mW counted for the SRAMs |
| DRC, LVS | clean | DRC 0 markers; LVS 0 opens, 0 shorts; routing 0 violations |
| Register file behind clock gates | at least 90% | 97.9% (4,184 flops, 1,525.1 um2, 28 gates; `rf_report.py`) |
| Register-file read path at SS, final database | slack >= 0 | +179.2 ps (`rf_report.py`) |
| Horizontal loop | at most 9 cycles | 7 register stages; RTL assertion holds in every bench run (`loop_depth.py`) |
| `scan_en` at the shift period | slack >= 0 | hold +8.4 ps (`pclk`, FF), +69.2 ps (`clk`, FF); setup at least +2.73 ns (`scan_en_timing.py`) |
| Timing models against flat timing | within the derived bound (2.3 to 3.2 ps) | at most 2.55 ps at SS, 1.46 ps at FF (`model_check.py`) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, with and without `--release` |

The run records are in `runs/`, `runs/runs.csv` is the table of runs, and
`runs/signoff.csv` holds the figures of the recorded sign-off run.

## What is closed and what is open

Closed: the specification and interface, the bit-exact model and its
vectors, the RTL (frozen), the self-checking bench, the flow from synthesis
to GDS, the hand-off views and the integration notes, and every sign-off check
with the project's scripts. `signoff/pending` has no row. `.ci/run` passed in
a fresh clone of commit `596626f` with an empty HOME in 17.4 minutes on 6
threads, package installation included, beside the release flow.

Open, each named in the run records:
- Hold at FF passes by 3.3 ps, and every path through an SRAM rests on the
  kit's typical SRAM views, derated by 10%. Every figure through an SRAM is
  an estimate.
- The kit ships no SRAM layout, so the GDS holds the SRAMs as empty cells.
- The timing models' check arcs are scalar: they hold for input transitions
  near those of the block's own port drivers.
- `model_check.py` derives its bounds partly from a measured term of 1.0 ps,
  not from first principles.
- `clock_trees.py` reports the trees in functional mode only.
- The left path has no placement region (review row DR10). The placer puts it
  beside the sum block that it feeds, and its paths meet timing.
- Four mutant survivors (7 and 10 of all, 96 and 98 of control) change
  nothing at the ports (`tb/README.rst`, section Mutants).
- Sign-off's DRC ran its deck on 96 of the die's 480 windows, as the command
  draws them.

## Tools

The project needs these installed tools, used in place:

- `signoff`, the sign-off command; only its `SIGNOFF PASS` counts as signed off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
  KLayout with its Python module, GNU make, Python 3 with pytest and NumPy,
  and `xvfb-run` (Debian's `xvfb`) for the layout pictures.
- The ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model tests, `signoff --only lock,design,bench,mutants,coverage`, beside the flow through placement with its checks, `signoff --early` and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one stage each, restarting from the saved database of the stage before |
| `make views` | GDS, LEF, late and early Liberty of each mode at SS and FF, netlist, SPEF, the SDC of each mode and the scan chain order |
| `make signoff` | every stage to GDS and the views, the project's scripts, then the whole `signoff` run, recorded in `runs/signoff.csv` |
| `python3 model/scenes.py` | regenerate the bench vectors in `tests/cases` |

`.ci/run` installs what CI needs and calls `make ci`. A stage is redone only
when the content of its inputs changes. `build/` is not committed; `views/`
holds committed copies of the abstract and the timing models.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, streams and registers.
- `doc/integration.rst`: what the SoC needs to place, time and start the block.
- `doc/design_review.rst`: the review's findings and the test or run that covers each.
- `scripts/README.rst`: the project's own checks.
