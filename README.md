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

![Routed mokolo_sgm, release 1.2 (run release_1_2)](runs/release_1_2.png)

**Status: release 1.2 is built and judged in run `release_1_2`. Sign-off
gave SIGNOFF PASS with `--record` (31 passed) and with `--release` (32
passed). One target of 1.2 that sign-off does not check is missed: the `clk`
skew at SS over the flops is 67.5 ps against 60 ps (row `clock_skew_1_2` of
`signoff/pending`), so 1.2 is not closed. Releases 1.1 and 1.0 stay signed
off, and the same run signed them off again.** Each release is named by the
commit that its record was built from. The repository carries no tags.

| Release | Sources | Record | Verdict |
|---|---|---|---|
| 1.2 | one `make signoff` in a clean clone of 43ce4e1, moved at minute 40 to 049eec5 (a fault entry of the 1.2 sign-off configuration only); `--release` at 7bf2f20 on the same build | `runs/release_1_2.rst`, recovery in `runs/recovery_1_2.rst`, tree trials in `runs/clock_plan_1_2.rst` | SIGNOFF PASS with `--record` (31 passed) and with `--release` (32 passed); `clk` skew target missed (`signoff/pending`) |
| 1.1 | commit 551dbe9 for the layout, 73b4136 for its views and sign-off; rebuilt in `release_1_2` with equal views and figures | `runs/release_1_1.rst`, ECO in `runs/eco_1_1.rst` | SIGNOFF PASS with `--record` (31 passed, at 73b4136) and with `--release` (32 passed, at 2b828aa); SIGNOFF PASS again (31 passed, `--record`) in `release_1_2` |
| 1.0 | commit 596626f; rebuilt in `release_1_1` and `release_1_2` with equal netlists and views | `runs/release_1_0.rst` | SIGNOFF PASS, with and without `--release`; SIGNOFF PASS again (30 passed, `--record`) in `release_1_2` |

In `release_1_2` one invocation of `make signoff` built 1.0 and then 1.1 in
one job and 1.2 beside them, ran the project's scripts on the three final
databases and the three sign-offs with `--record`. The clone moved to a
second commit during the run, before any sign-off, so review finding 1 of
1.1 (one invocation on one commit) is met only in part. The 1.2 figures below
come from that run. The 1.1 figures come from `release_1_1` and the 1.0
figures from `release_1_0`, which the later runs repeated. The commits after
049eec5 add the extra 1.1 bench runs for mutant survivors, which the 1.1
sign-off of `release_1_2` did not run, the record row of 1.2, and documents,
records and pictures. None of them changes an input of a build stage.

## Targets and results

| Target | Limit | Release 1.2 (`release_1_2`) | Release 1.1 (`release_1_1`) | Release 1.0 (`release_1_0`) |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty, extracted | 941 ps, slack >= 0 | +23.7 ps (func); +770.3 ps (shift, 10 ns); TNS 0 | +18.0 ps (func); +707.9 ps (shift, 10 ns); TNS 0 | +21.1 ps (func); +775.4 ps (shift, 10 ns); TNS 0 |
| Hold at SS, TT and FF, extracted | slack >= 0 | +8.9, +9.5 and +5.0 ps in both modes; TNS 0 | +15.9 ps, +10.9 ps and +3.2 ps in both modes; TNS 0 | +15.8, +11.2 and +3.3 ps in both modes; TNS 0 |
| Port skew at SS | 5% of the period (47.05 ps) | 35.5 ps over 314 `clk` port registers | 33.0 ps over 312 `clk` port registers | 33.8 ps over 309 `clk` port registers |
| Clock slew at TT | 60 ps | 47.6 ps, at `u_path_left.u_rf.entry[88]_reg/CLK` | 53.8 ps, at `u_regs.cfg_conf_min[6]_reg/CLK` | 27.6 ps |
| Clock latency at SS (mean, flops) | none; given to the SoC | `clk` 268.4 ps, skew 67.5 ps; `pclk` 106.5 ps, skew 17.2 ps | `clk` 372.8 ps, skew 87.1 ps; `pclk` 138.9 ps, skew 20.3 ps (`clock_trees.py`) | `clk` 371.3 ps, skew 87.3 ps; `pclk` 135.7 ps, skew 16.5 ps |
| Throughput | 8 cycles per pixel | 8.00 | 8.00 (`bench_cycles_per_pixel`) | 8.00 (`bench_cycles_per_pixel`) |
| Bit-exact against the model | every result | 12 of 12 bench runs pass on the RTL and on the synthesized and final netlists | 12 of 12 bench runs pass on the RTL and on the synthesized and final netlists | 10 of 10 bench runs pass on the RTL and on the synthesized and final netlists |
| RTL against the netlists | every register | 9,718 of 9,718 (rtl), 9,678 of 9,678 (equiv) | 9,718 of 9,718 registers proved (rtl), 9,678 of 9,678 (equiv) | 9,690 of 9,690 registers proved (rtl), 9,642 of 9,642 (equiv) |
| Mutants caught | 85% of all, 70% of control (26 of 30, 14 of 20) | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Coverage | 90% lines and branches | 820 of 820 lines, 318 of 318 branches, one exclusion | 820 of 820 lines, 318 of 318 branches, one exclusion | 815 of 815 lines, 318 of 318 branches, one exclusion |
| Cells | about 50,000 | 36,374 at synthesis (the 1.1 netlist); 39,711 routed | 36,374 at synthesis; 45,809 routed | 36,567 at synthesis; 45,595 routed |
| ECO size | added within 480 (twice the estimate), moved 0, rerouted within 400 |  | 214 added, 0 moved, 0 removed, 0 resized, 398 nets rerouted (`frozen`, `goals`) |  |
| Kept from 1.0 | ports, pins, pin order, outline, placement | ports, pins, pin order, outline kept from 1.1 (`frozen`: 0 changes each); macro places, grid, M8 and M9 straps and feed points as in 1.0; LEF byte-identical to 1.1 | unchanged (`frozen`: ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes) |  |
| Outline, aspect ratio | die area at most 45,420 um2; 1:1 to 1.6:1 | unchanged | unchanged | die 237.60 x 191.16 um (45,419.6 um2), core 235.44 x 189.0 um, die aspect 1.24 |
| Scan chains | at most 640 flops, one clock each | 635 to 640 on `clk`, 136 on `pclk`, reordered along the 1.2 tree; shift through every chain passes | 635 to 640 on `clk`, 136 on `pclk` (`check_floorplan.py --scan-only`); shift through every chain passes (`scan_shift.py`) | 635 to 638 on `clk`, 112 on `pclk` |
| SLVT share, final netlist | at most 35% of cells | 0.05% (18 of 39,711), 6.1% at synthesis | 4.6% (2,096 of 45,809; `slvt_share.py`), 6.1% at synthesis | 4.5% (2,067 of 45,595), 6.3% at synthesis |
| Static IR drop per rail, fed under the bump pads | at most 3% | 1.69% VDD, 1.60% VSS at 95.8 mW | 1.70% VDD, 1.61% VSS at 99.2 mW | 1.70% VDD, 1.61% VSS at 99.2 mW |
| Power at the workload, TT | estimate | 95.8 mW, of it 77.8 mW counted for the SRAMs and 18.0 mW standard cells | 99.2 mW, of it 77.8 mW counted for the SRAMs, made up as in 1.0 | 99.2 mW, of it 77.8 mW counted for the SRAMs (21.8 mW from their Liberty views, 56.0 mW the specification's assumption) |
| DRC, LVS | clean | DRC 0 markers; LVS 0 opens of 41,405 nets, 0 shorts; routing 0 violations | DRC 0 markers; LVS 0 opens of 46,608 nets, 0 shorts; routing 0 violations | DRC 0 markers; LVS 0 opens, 0 shorts; routing 0 violations |
| Register file behind clock gates | at least 90% | 97.9%, the same flops | 97.9% (4,184 flops, 1,525.1 um2, 28 gates; `rf_report.py`) | 97.9%, the same flops |
| Register-file read-path slack at SS over both read ports (window and minimum lookup), final database | slack >= 0 | window +120.7 ps, lookup to be measured | window +179.3 ps (`rf_report.py`), lookup to be measured | window +179.2 ps, lookup to be measured |
| Horizontal loop | at most 9 cycles | 7 register stages | 7 register stages (`loop_depth.py`) | 7 register stages; RTL assertion holds in every bench run |
| `scan_en` at the shift period | slack >= 0 | hold +34.0 ps (`pclk`, FF), +31.7 ps (`clk`, FF); setup at least +3.07 ns | hold +6.3 ps (`pclk`, FF), +80.1 ps (`clk`, FF); setup at least +2.70 ns (`scan_en_timing.py`) | hold +8.4 ps (`pclk`, FF), +69.2 ps (`clk`, FF); setup at least +2.73 ns |
| Timing models against flat timing | within the derived bound (2.3 to 3.2 ps) | at most 4.32 ps at SS, 2.01 ps at FF, against bounds of 4.7 to 5.6 ps and 2.3 to 2.7 ps that the script derives for this layout | at most 2.63 ps at SS, 1.50 ps at FF (`model_check.py`) | at most 2.55 ps at SS, 1.46 ps at FF |
| X after reset | no control output unknown | none, and no result word or APB read word unknown | none, and no result word or APB read word unknown (`xprop_sim.py --data-outputs`) | none |
| Standard-cell area | 1.2: at most 7,200 um2 | 6,967.2 um2 (`goals`) | 7,548.75 um2 | 7,520.2 um2 |
| `clk` buffers and inverters, dummy loads | 1.2: at most 700, none | 550, 0 (`clock_trees.py`) | 1,359, 886 | 1,359, 886 |
| `clk` skew at SS over the flops | 1.2: at most 60 ps | **67.5 ps, missed** (`clock_trees.py`; `signoff/pending`) | 87.1 ps | 87.3 ps |
| OCV cost on the worst setup path at SS | 1.2: below 34 ps | 12.6 ps (`clock_trees.py`) | 34 ps | 34.05 ps |
| Hold buffers | 1.2: at most 1,500 | 1,134: 743 SRAM inputs, 23 SRAM outputs, 192 scan, 106 flop to flop, 70 ports (`hold_buffers.py`) | 4,838 (those of 1.0 and 2 of the ECO) | 4,836, 3,581 at SRAM inputs |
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
| Hold, recovery, final | `r12-final` | hold repair on the routed wires, threshold recovery (`recovery.tcl`), fill, GDS, the layout and clock-tree pictures |
| Views | `r12-views` | the hand-off views of 1.2, committed in `views_1_2/` |

## What is closed and what is open

Closed: the specification, interface and review table of the three
releases; the model, bench and vectors of 1.1 as patches and new cases,
passing with full coverage; the netlist patch, the ECO and its repair; the
1.2 flow with its clock plan, SRAM schedule, hold repair and recovery; the
project's scripts on the three final databases; and the sign-off of the three
releases in one run. `.ci/run` runs the function checks of 1.0 and 1.1
beside the 1.2 flow through placement.

Open, each named in the run records:
- Hold at FF passes by 3.2 ps in 1.1 and 3.3 ps in 1.0, and every path
  through an SRAM rests on the kit's typical SRAM views, derated by 10%.
  Every figure through an SRAM is an estimate.
- The kit ships no SRAM layout, so the GDS holds the SRAMs as empty cells.
- The timing models' check arcs are scalar, and `model_check.py` derives its
  bounds partly from a measured term of 1.0 ps.
- `clock_trees.py` reports the trees in functional mode only, and sign-off's
  DRC ran its deck on 96 of the die's 480 windows, as the command draws them.
- The left path has no placement region (review row DR10).
- Four mutant survivors of the default draw in each release (7, 10, 96 and
  98) change nothing at the ports (`tb/README.rst`). Draws with `--seed` 1 to
  22 on 1.1 put 15 mutants in its CONF_MIN registers; the bench caught 14,
  and the survivor (seed 22, mutant 17) changes nothing at the ports. Of the
  80 survivors in the 1.0 logic, four new runs in an extra bench of the 1.1
  configuration now catch 16, 57 change nothing at the ports, and 7 need a
  sequence that the locked testbench does not have (`tb/README.rst`, section
  Mutants of release 1.1). The extra bench was added after the release run
  and ran in the seed draws and in CI only. The 1.2 configuration does not
  have it.
- The ECO copies the resynthesized logic of each changed register and output,
  167 gates where the plan expected about 120, and leaves eight 1.0 cells
  driving nothing: five tie cells of bits that were constant in 1.0 and three
  gates of the old read-data multiplexer.
- `cfg_conf_min[7]` sits on chain 11 beside a `clk` flop of another branch of
  the tree, because the chains of its siblings were full, and takes two
  HB4xp67 hold cells at its scan input. A neighbour chosen by clock arrival
  would need none; the ECO chooses by distance.
- The ECO stage reads its constraints on placement estimates, so its own
  routed timing report differs from the repair stage's at the input ports
  (`runs/eco_1_1.rst`); the repair stage and sign-off time the extracted
  wires.
- The repair stage's threshold swaps were tried on an earlier routed ECO
  database only; the signed-off ECO needed none.
- In `release_1_2` the clone moved from 43ce4e1 to 049eec5 during `make
  signoff`, before any sign-off ran, so the run was one invocation on two
  commits. 049eec5 changes only the 1.2 fault entry of
  `signoff/mokolo_sgm_1_2.toml` and that fault's comment line.
- Release 1.2 misses its `clk` skew target (67.5 ps at SS against 60 ps,
  `signoff/pending`). The clock-tree stage estimated 54.8 ps on placement
  wires, and the cause of the spread on the routed tree was not traced.
- The 1.2 recovery moves cells between thresholds only and does not downsize
  them. Hold at FF in 1.2 is +5.0 ps, at an SRAM input.
- The route stage's log of 1.2 is written over by the recovery stage, which
  uses the same log name (`5_route.log`).
- `model_check.py` derives larger bounds for the 1.2 models (4.7 to 5.6 ps
  at SS) than for 1.0 and 1.1 (2.3 to 3.2 ps); the models are within them,
  and why the bounds grew was not traced.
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
| `make signoff` | 1.0, 1.1 and 1.2 to GDS and views, the project's scripts on each final database, then the three `signoff` runs with `--record`, in one invocation; a project script run whose key has a row in `signoff/pending` may miss that row's limit alone without stopping it |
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
