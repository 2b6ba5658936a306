# Mokolo-SGM

Mokolo-SGM is the semi-global matching aggregator of a driver-assist stereo
SoC. It takes a streamed matching-cost volume of 64 disparities per pixel,
aggregates it along four raster-order paths (left, top-left, top, top-right)
with a per-path expected gradient, and returns one disparity and one
confidence per pixel at one pixel every 8 cycles. Two 128-column image
stripes are interleaved pixel by pixel. Release 1.1 adds a low-confidence
flag in `dsp_data[7]`, set when a pixel's confidence is below CONF_MIN
(PENALTY bits 23:16). The block `mokolo_sgm` is closed as one flat ASAP7
block with six 256x256 and one 256x32 SRAM at 941 ps (1.06 GHz) at the SS
corner.

![Routed mokolo_sgm, release 1.2 (run release_trim)](runs/release_trim.png)

**Status: releases 1.0, 1.1 and 1.2 are built and signed off in run
`release_trim`, one `make signoff` in a clean clone of 615bb53. Sign-off gave
SIGNOFF PASS for all three with `--record` (30, 31 and 31 passed) and with
`--release` (31, 32 and 32 passed), and every project script passed on each
final database, so every target below is met.** The figures below come from
that run. The commits after 615bb53 add only the `runs/signoff.csv` rows of the
run, run records and documents, and change no input of a build stage or
sign-off check. The repository carries no tags.

| Release | Sources | Record | Verdict |
|---|---|---|---|
| 1.2 | one `make signoff` in a clean clone of 615bb53; `--release` at ae01ef3 on the same build | `runs/release_trim.rst`; clock trim in `runs/clock_trim_1_2.rst`, tree trials in `runs/clock_plan_1_2.rst`, recovery in `runs/recovery_1_2.rst` | SIGNOFF PASS with `--record` (31 passed) and with `--release` (32 passed) |
| 1.1 | the same run; the ECO of `runs/eco_1_1.rst` on the 1.0 database | `runs/release_trim.rst` | SIGNOFF PASS with `--record` (31 passed) and with `--release` (32 passed) |
| 1.0 | the same run | `runs/release_trim.rst` | SIGNOFF PASS with `--record` (30 passed) and with `--release` (31 passed) |

## Targets and results

| Target | Limit | Release 1.2 | Release 1.1 | Release 1.0 |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty, extracted | 941 ps, slack >= 0 | +38.8 ps (func); +751.4 ps (shift, 10 ns); TNS 0 | +35.2 ps (func); +696.4 ps (shift, 10 ns); TNS 0 | +38.9 ps (func); +772.3 ps (shift, 10 ns); TNS 0 |
| Hold at SS and FF, extracted | slack >= 0 | +7.5 and +3.1 ps in both modes | +5.7 and +2.5 ps in both modes | +5.7 and +3.5 ps in both modes |
| Port skew at SS | 5% of the period (47.05 ps) | 23.1 ps | 31.7 ps | 31.9 ps |
| Clock slew at TT | 60 ps | 47.2 ps | 56.4 ps | 47.5 ps |
| Clock latency at SS (mean, flops; `clock_trees.py`) | none; given to the SoC | `clk` 272.5 ps, skew 51.5 ps; `pclk` 103.7 ps, skew 5.5 ps | `clk` 357.1 ps, skew 127.1 ps; `pclk` 137.4 ps, skew 19.8 ps | `clk` 356.9 ps, skew 118.9 ps; `pclk` 135.5 ps, skew 17.9 ps |
| Throughput | 8 cycles per pixel | 8.00 (`bench_cycles_per_pixel`) | 8.00 | 8.00 |
| Bit-exact against the model | every result | 12 of 12 bench runs pass on the RTL and on the synthesized and final netlists | 12 of 12, likewise | 10 of 10, likewise |
| COMMIT against a frame boundary | as *Mokolo-SGM interface*, Where requests meet | 17 of 17 runs of `commit_frame_tb` (coverage and mutants) | 17 of 17 | 17 of 17 |
| RTL against the netlists | every register | `rtl` and `equiv` pass | `rtl` and `equiv` pass | `rtl` and `equiv` pass |
| Mutants caught | 85% of all, 70% of control (26 of 30, 14 of 20) | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Coverage | 90% lines and branches | 100% and 100% | 100% and 100% | 100% and 100% |
| Cells | about 50,000; synthesized at most 75,000 | 36,936 at synthesis (the 1.1 netlist); 39,522 placed | 36,936 at synthesis; 44,995 placed | 36,603 at synthesis; 44,779 placed |
| ECO size | added within 480 (twice the estimate), moved 0, rerouted within 400 |  | 216 added, 0 moved, 0 removed, 0 resized, 373 nets rerouted (`frozen`, `goals`) |  |
| Kept from 1.0 | ports, pins, pin order, outline, placement | ports, pins, pin order, outline kept from 1.1 (`frozen`); macro places, grid, M8 and M9 straps and feed points as in 1.0 | `frozen` passes: ports, pins, pin order, outline and placement of every 1.0 cell |  |
| Outline, aspect ratio | die area at most 45,420 um2; 1:1 to 1.6:1 | unchanged | unchanged | die 237.60 x 191.16 um (45,419.6 um2), aspect 1.24 |
| SLVT share, final netlist (`slvt_share.py`) | at most 35% of cells | 0.2% (60 cells) | 4.6% | 4.6% |
| Static IR drop, worst rail, fed under the bump pads | at most 3% | 1.69% at 95.9 mW | 1.71% at 99.2 mW | 1.71% at 99.2 mW |
| Power at the workload, TT | estimate | 95.93 mW: clock 3.28, sequential 8.52, combinational 6.31, SRAMs 77.83 | 99.21 mW: clock 6.21, sequential 8.52, combinational 6.66, SRAMs 77.82 | 99.19 mW: clock 6.20, sequential 8.51, combinational 6.66, SRAMs 77.82 |
| DRC, LVS, routing | clean | pass | pass | pass |
| Register file behind clock gates (`rf_report.py`) | at least 90% | 97.9% (4,184 flops, 1,525.1 um2, 28 gates) | 97.9% | 97.9% |
| Register-file read-path slack at SS over both read ports, final database | slack >= 0 | +41.5 ps (lookup; window +154.6 ps) | +38.8 ps (lookup; window +173.4 ps) | +39.4 ps (lookup; window +173.5 ps) |
| Horizontal loop (`loop_depth.py`) | at most 9 cycles | 7 register stages | 7 register stages | 7 register stages |
| `scan_en` at the shift period (`scan_en_timing.py`) | slack >= 0 | hold +23.5 / +13.8 ps (`clk`, SS / FF), +389.5 / +227.7 ps (`pclk`) | hold +163.2 / +83.3 ps (`clk`), +30.8 / +14.2 ps (`pclk`) | hold +131.0 / +62.6 ps (`clk`), +23.5 / +8.1 ps (`pclk`) |
| Timing models against flat timing (`model_check.py`) | every port's arcs present; each group within its derived bound | 4.35 ps at SS, 1.99 ps at FF | 2.52 ps at SS, 1.41 ps at FF | 2.52 ps at SS, 1.42 ps at FF |
| X after reset (`xprop_sim.py`) | no control output unknown | none, and no result or APB read word unknown | none, likewise | none |
| Standard-cell area | 1.2: at most 7,200 um2 | 6,833.5 um2 (`goals`) | 7,498.0 um2 | 7,469.5 um2 |
| `clk` buffers and inverters, dummy loads (`clock_trees.py`) | 1.2: at most 700, none | 547, 0 | 1,383, 902 | 1,383, 902 |
| `clk` skew at SS over the flops | 1.2: at most 60 ps | 51.5 ps | 127.1 ps | 118.9 ps |
| OCV cost on the worst setup path at SS | 1.2: below 34 ps | 24.61 ps | | |
| Hold buffers (`hold_buffers.py`) | 1.2: at most 1,500 | 998: 540 SRAM inputs, 22 SRAM outputs, 173 scan, 195 flop to flop, 68 ports | | |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, with and without `--release` | SIGNOFF PASS, with and without `--release` | SIGNOFF PASS, with and without `--release` |

The power figures count the SRAMs as sign-off's `power` check does: their
Liberty views give their internal, switching and leakage power, and the check
adds the specification's assumption of 9 mW per 256x256 and 2 mW for the
256x32 macro on top. The total already holds that assumption once
(*Mokolo-SGM integration notes*, section Power).

## Release 1.1

Release 1.1 is a functional ECO on the routed 1.0 database, so the outline,
pins, placement and wiring of 1.0 are kept wherever the flag does not reach.
The 1.0 RTL, bench, vectors, constraints and flow scripts are unchanged and
still build the 1.0 database. Each 1.1 change to them is a patch in `eco/`,
which make applies to a copy in `build/mokolo_sgm_1_1/src`. The ECO then runs
in these stages:

| Stage | Make target | Does |
|---|---|---|
| Patched copy | `eco-sources` | copies the 1.0 sources and applies every patch of `eco/` |
| Synthesis | `eco-synth` | the patched RTL through the unchanged synthesis script |
| Netlist patch | `eco-patch` | `scripts/eco_patch.py` compares every register input and output of the two synthesized netlists and lists the cells, registers and connections that change |
| ECO | `eco` | `flow/mokolo_sgm/eco.tcl` adds them to the routed 1.0 database in free sites beside their connections, with every 1.0 cell held, hangs each new flop on a sibling's clock leaf and a scan chain, repairs slew, setup and hold of its own paths on placement estimates, and routes the touched nets once |
| Repair | `eco` | `flow/mokolo_sgm/eco_repair.tcl` times the extracted wires, takes new logic cells on an ECO path that misses setup to SLVT, and stops on any hold, slew or capacitance miss |
| Final | `eco-final` | fill, supply checks, netlist, SPEF and GDS, by the 1.0 final script |
| Views | `eco-views` | the hand-off views of 1.1, committed in `views_1_1/` |

The run record `runs/eco_1_1.rst` gives the cells and nets that the ECO
touched, the chain lengths and the timing before and after.

## Release 1.2

Release 1.2 implements the 1.1 netlist again in the same outline, with the
same pins and supply pins, for production. It runs the stages of the 1.0
flow on the synthesized 1.1 netlist, with its own design files in
`flow/mokolo_sgm_1_2/`: a clock tree built by a script (trunk, taps, clock
gates sized by load, leaf buffers over clusters of at most 24 flops, no
dummy loads), the SRAM clock pins on a branch of their own that clocks them
ahead of the flops, hold repair with the kit's HB delay cells after the tree,
and a threshold recovery after the route. The floorplan, macro places and
power grid are those of 1.0. *Mokolo-SGM specification*, section Release
1.2, derives the plan, and `runs/clock_plan_1_2.rst` records the trials that
chose it.

| Stage | Make target | Does |
|---|---|---|
| Source folder | `r12-sources` | links to the patched 1.1 copy, with the 1.2 design files as the flow folder |
| Floorplan, placement | `r12-place` | the 1.0 stages on the synthesized 1.1 netlist |
| Clock tree | `r12-cts` | `flow/mokolo_sgm_1_2/clock.tcl`: the designed `clk` and `pclk` trees, the SRAM branch, scan order along the tree, setup and hold repair |
| Route | `r12-route` | global route with setup repair to 10 ps, detailed route, extraction |
| Hold, recovery, final | `r12-final` | a trim of the `clk` tree on the extracted wires (`clock_trim.tcl`), hold repair on the routed wires, with every input also timed from the shift mode's reference registers, threshold recovery (`recovery.tcl`), fill, GDS, the layout and clock-tree pictures |
| Views | `r12-views` | the hand-off views of 1.2, committed in `views_1_2/` |

## What is closed and what is open

Closed: the specification, interface and review table of the three
releases; the model, bench and vectors of 1.1 as patches and new cases,
passing with full coverage; the testbench of COMMIT against a frame
boundary (`commit_frame_tb`); the netlist patch, the ECO and its repair; the
1.2 flow with its clock plan, SRAM schedule, hold repair and recovery; shift-mode
timing models with the arcs of every scan port; the project's scripts on the
three final databases; and the sign-off of the three releases in one run.
`.ci/run` runs the function checks of 1.0 and 1.1 beside the 1.2 flow through
placement.

Open, each named in the run records:
- Hold at FF passes by 3.1 ps in 1.2, 2.5 ps in 1.1 and 3.5 ps in 1.0, and every
  path through an SRAM rests on the kit's typical SRAM views, derated by 10%.
  Every figure through an SRAM is an estimate.
- The kit ships no SRAM layout, so the GDS holds the SRAMs as empty cells.
- The timing models' check arcs are scalar, and `model_check.py` derives its
  bounds partly from a measured term of 1.0 ps. It derives larger bounds for
  the 1.2 models (4.7 to 5.6 ps at SS) than for 1.0 and 1.1, and why was not
  traced.
- In the shift models, `scan_en` has check arcs at the clock gates only, not
  at the scan flops, which the views session holds at SE = 1. The shift
  hand-off SDC counts its port budgets from the mean arrival of the ungated
  registers, since OpenSTA sees no clock behind a gate while `scan_en` is 1.
- `clock_trees.py` reports the trees in functional mode only, and sign-off's
  DRC ran its deck on 96 of the die's 480 windows, as the command draws them.
- The left path has no placement region (review row DR10).
- `commit_frame_tb` and the mutant-case runs of 1.1 are extra benches. They
  run in the coverage and mutants checks, not in `bench` or `gatesim`, and do
  not bind at a `--release` run. The fault that checks `commit_frame_tb` runs
  the coverage check as its command, since a failing extra bench stops that
  check with an error. Its 17 runs leave out a width change inside the free
  window, a recovery whose lost beat is the last row end, a CTRL write in the
  first cycle after `rst_n`, a reset at the cycle in which the core takes a
  commit, and frames of other sizes (`tb/README.rst`, section Commit against a
  frame boundary).
- Four mutant survivors of the default draw in each release (7, 10, 96 and
  98) change nothing at the ports (`tb/README.rst`). Of the 80 survivors in
  the 1.0 logic of the seed draws on 1.1, the extra mutant-case runs catch 16,
  57 change nothing at the ports, and 7 need a sequence that the locked
  testbench does not have (`tb/README.rst`, section Mutants of release 1.1).
  The 1.2 configuration runs `commit_frame_tb` but not the mutant cases.
- `rf_report.py` finds the register file's entry flops by their synthesized
  names (`entry*`), and counts every path into `next_min` through the lookup
  multiplexer as the lookup read.
- The ECO copies the resynthesized logic of each changed register and output
  and leaves a few 1.0 cells driving nothing: tie cells of bits that were
  constant in 1.0 and gates of the old read-data multiplexer
  (`runs/eco_1_1.rst`, counted on the earlier 1.0 database).
- The ECO stage reads its constraints on placement estimates, so its own
  routed timing report differs from the repair stage's at the input ports;
  the repair stage and sign-off time the extracted wires.
- The 1.2 recovery moves cells between thresholds only and does not downsize
  them.
- The 1.1 vectors are in `tests/cases_1_1`, because the frozen 1.0 model test
  holds `tests/cases` to exactly the 1.0 cases.

## Tools

The project needs these installed tools, used in place:

- `signoff`, the sign-off command; only its `SIGNOFF PASS` counts as signed off.
- Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
  KLayout with its Python module, GNU make, patch and rsync, Python 3 with
  pytest and NumPy, and `xvfb-run` (Debian's `xvfb`) for the layout pictures.
- The ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: model tests and `signoff --only lock,design,bench,mutants,coverage` of 1.0 and of the patched 1.1 copy, beside the 1.2 flow through placement with its checks, `signoff --early` and the floorplan check |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one 1.0 stage each, restarting from the saved database of the stage before |
| `make views` | GDS, LEF, late and early Liberty of each mode at SS and FF, netlist, SPEF, the SDC of each mode and the scan chain order of 1.0 |
| `make eco-final`, `make eco-views` | release 1.1 from the routed 1.0 database, and its views |
| `make r12-place`, `r12-cts`, `r12-route`, `r12-final`, `r12-views` | release 1.2 from the synthesized 1.1 netlist, stage by stage, and its views |
| `make eco-vectors` | regenerate the 1.1 bench vectors in `tests/cases_1_1` from the patched model |
| `make mutant-vectors` | regenerate the cases of the extra 1.1 bench runs in `tests/cases_mutants` |
| `make signoff` | 1.0, 1.1 and 1.2 to GDS and views, the project's scripts on each final database, then the three `signoff` runs with `--record`, in one invocation |
| `python3 model/scenes.py` | regenerate the 1.0 bench vectors in `tests/cases` |
| `python3 tests/commit_cases.py` | regenerate the cases of `commit_frame_tb` in `tests/cases_commit` from the patched 1.1 model, after `make eco-sources` |

`.ci/run` installs what CI needs and calls `make ci`. A stage is redone only
when the content of its inputs changes. `build/` is not committed; `views/`,
`views_1_1/` and `views_1_2/` hold committed copies of each release's abstract
and timing models.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and the three releases.
- `doc/interface.rst`: ports, streams and registers.
- `doc/integration.rst`: what the SoC needs to place, time and start the block, and what changes with 1.1 and 1.2.
- `doc/design_review.rst`: the review's findings and the test or run that covers each.
- `scripts/README.rst`: the project's own checks.
- `tb/README.rst`, `model/README.rst`: the testbench and the reference model.
