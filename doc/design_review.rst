========================
Mokolo-SGM design review
========================

The plan of Mokolo-SGM was reviewed against the requirements before any
design work. The review worked concrete cases through the plan and kept only
faults that it could show with a failing case. Rows DR1 to DR11 are its
findings. Rows R1 to R5 are further faults found afterwards by reading the
plan. Rows L1 to L5 are faults found by a review of the signed-off layout and
its hand-off views. Rows E1 to E5 are the findings of the same kind of
review on the change of release 1.1, the low-confidence flag added as an ECO
on the routed 1.0 layout. Rows P1 to P7 are those of the review of release
1.2, a new implementation of 1.1 that spends less power and area on the clock
tree and the hold buffers. Every fix is part of *Mokolo-SGM specification* and
*Mokolo-SGM interface*. A later change of the architecture gets the same
review and adds its rows here.

A serious fault gives wrong results or misses a target. A minor one has a
local fix or was an omission in the estimates.

Bench runs are named ``test=NAME``. The assertions are those in the RTL
(section Verification of the specification), and the flow runs are recorded
in the run records. The scripts of rows E1 to E5 run on the 1.1 database in
``build/mokolo_sgm_1_1``, and the sign-off checks named there are those of
the 1.1 configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Stripe 0, column 6, left-path g = +2. Chunk 3 writes entries 24 to 31
       two cycles after its issue. A one-cycle gap makes chunk 4 issue at that
       edge, so its window (entries 29 to 38) reads column 6's new values at
       29 to 31 in place of column 5's, and lanes 32 to 34 go wrong.
     - serious
     - The left path writes chunk c at the later of its result and the edge at
       which chunk c+1 captures its window. The result register holds chunk c
       until then.
     - ``test=gaps``, bit-exact
   * - DR2
     - Stripe 1, column 5 registers its successor gradients 4 cycles after
       the next pixel issues its chunk 0, but the next pixel's SRAM slot has
       already shifted the stripe 1 winner window to columns 5 to 7 in about
       cycle 2. The top-left gradient
       is then taken against column 5 in place of column 4, and the top and
       top-right ones are a column off too.
     - serious
     - One winner window per stripe. Each pixel carries its predecessors'
       winners, gradients and minima in a context from its chunk 0 issue, and
       later stages read only the context.
     - ``test=sloped`` and ``test=workload``, bit-exact. The RTL assertion on
       the context column tags.
   * - DR3
     - W = 2. In the SRAM slot of stripe 1, column 1 the next pixel is stripe 0,
       column 0 of the next row. Its top-right predecessor is the pixel just
       finished, whose words are written after the read in cycle 0, so the row
       two above is used. W = 1 fails the same way on the top path.
     - serious
     - W is 3 to 128. Other values, and H = 0, are refused with PSLVERR and
       leave the register unchanged.
     - ``test=apb_errors`` (W = 0, 1, 2, 129 and H = 0), ``test=small``
       (W = 3), ``test=workload`` (W = 128)
   * - DR4
     - Software changes 128 x 720 to 64 x 1440 with two writes, and a frame
       boundary falls between them, so one frame runs at 64 x 720 and the
       counts no longer match the stream. An APB reset alone in mid-frame also
       handed the reset values to the core at its next boundary.
     - serious
     - Shadow registers and COMMIT. The core takes a copy only when a commit is
       pending, at a frame boundary with an empty pipeline. An APB reset drops
       a pending commit and never touches the core's copy.
     - ``test=config`` (split writes, late COMMIT), ``test=apb_reset``
       (bit-exact through an APB reset in mid-frame)
   * - DR5
     - ``rst_n`` pulses while chunk 3 of stripe 0, column 37 is in flight. The
       producer's next beat is chunk 4, which the core takes as chunk 0 of
       column 0, so every later pixel spans two input pixels, in every later
       frame.
     - serious
     - After a core reset ``cost_ready`` stays low until a commit and a START,
       which software gives once the producer restarts at a frame start. On a
       tag mismatch the sequencer sets TAG_ERROR and realigns at the next
       stripe 1 row end.
     - ``test=core_reset`` (reset in mid-pixel, access in the first cycle
       after), ``test=tag_error`` (one dropped beat)
   * - DR6
     - ``rst_n`` is first sampled low at an edge at which the ready flop is
       high. If the reset reached that flop through a register, ``cost_ready``
       would stay high for a cycle in which the core is already in reset.
     - minor
     - ``cost_ready`` and ``apb_pready`` are low in every cycle in which the
       logic behind them is in reset. A beat transferred at the edge that
       first samples ``rst_n`` low is dropped with its frame, as the
       specification states.
     - The bench assertion in every run that no transfer completes in reset,
       ``test=core_reset``, ``test=apb_reset``
   * - DR7
     - The top pair's 2 x 522 signal pins leave on M4 at 0.144 um pitch. In a
       25 um channel the logic filled 69% of the 21 x 84 um of rows before
       hold buffers, and the channel mouth offered about 683 vertical M5 and
       M7 tracks for 1,044 nets.
     - serious
     - The channel is about 50 um wide, taken from the side gaps, which are
       now about 28 um.
     - The first placement and global route, with the congestion at the
       channel in the run record
   * - DR8
     - Each macro column draws 18 mW over 33 x 168 um, about 3.2 W/mm2.
       Scaled from a 2.7% drop at 1.6 W/mm2 with one feed point per 50 um
       bump, the drop comes to about 4.5 to 5%, over the 3% limit.
     - serious
     - The feed points are the M9 strap segments under each bump pad, and a
       line of bumps of each rail runs over each macro column. IR drop is run
       at the floorplan with 9 mW per 256x256 macro.
     - Static IR drop at the floorplan and at sign-off
   * - DR9
     - Every SRAM input has 50 ps of hold, and a staging flop's clock to
       output at FF is 31 to 38 ps. With 8 ps of hold uncertainty each of the
       1,638 inputs is 20 to 27 ps short, up to about five buffers each, and
       the size estimate held none of them.
     - minor
     - A line of 3,000 cells in the size table and free area at the macro pin
       faces. The SRAM clocks may arrive up to about 40 ps late, which the
       read paths allow. Note that lateness adds to the hold shortfall, so
       the buffer count after the clock tree decides whether that skew is
       kept.
     - Hold at FF after the clock tree, with the count of hold buffers at
       SRAM inputs in the run record
   * - DR10
     - The left path and the skid buffer need about 1,090 um2 of cells, and
       the 20 um strip under the west column has 665 um2 of rows.
     - minor
     - Only the cost pins and the skid buffer's input flops stay in the strip.
       The left path takes a region of about 45 x 45 um east of the column's
       foot.
     - The floorplan check in CI and the first placement picture. The
       region is not set: the placer puts the left path south of the centre,
       beside the sum block that it feeds, and its paths meet timing
       (``first_place``). The skid buffer's input flops sit about 50 um east
       of the cost pins.
   * - DR11
     - A one-cycle min-plus step has two carry chains and two compare levels
       in series, about 1,040 ps at SS with FAx1 ripple adders, against about
       913 ps.
     - minor
     - The min-plus step takes two stages. The loop still closes at 9 cycles
       with gs registered at cycle 6, and the write rule of DR1 still holds.
     - Placed timing at SS, and the RTL assertion that the loop is at most 9
       cycles
   * - R1
     - The plan let the core copy the configuration straight from the
       registers that software writes. A write landing while the core copied
       could give it a mix of old and new fields, and the bus had no stable
       source while it crossed clock domains.
     - serious
     - COMMIT copies the shadow registers into transfer registers, which stay
       unchanged until the handshake has ended and are not reset by
       ``presetn``. The core samples only those, after the synchronized
       request. COMMIT while a commit is pending is refused.
     - ``test=config``, ``test=apb_reset``
   * - R2
     - START was a level in the plan. After a core reset alone the core still
       saw START set, took the kept configuration and raised ``cost_ready``
       while the producer was in mid-frame, so the stream was misaligned
       again.
     - serious
     - START is a one-shot request that the core consumes. The core reset
       clears RUNNING and the core's copy of the configuration, and a request
       that the core sees in reset is acknowledged and discarded. After a core
       reset the block waits for a new COMMIT and START.
     - ``test=core_reset`` (no restart from the old START)
   * - R3
     - On a tag mismatch the plan realigned its counts at the next stripe 1
       row end but left the pixel of the mismatching beat open with fewer than
       eight chunks, so it merged with the beats of the next row. That row
       then read top predecessors from a row that had been cut short.
     - serious
     - The pixel of the mismatching beat is cancelled and finished with filler
       chunks, with no result and no SRAM write. Beats are discarded through
       the stripe 1 row end, the sequencer waits for an empty pipeline, and
       the next row runs without top predecessors.
     - ``test=tag_error`` (a beat dropped in mid-row and one in a row's last
       pixel)
   * - R4
     - The plan let the tree deliver the SRAM clocks about 40 ps late, to save
       hold buffers at the SRAM inputs. A late SRAM clock does the opposite.
       At FF a staging flop's data reaches the SRAM 31 to 38 ps after the
       flops' clock, so with the SRAM clock 40 ps late every input misses its
       50 ps hold by 50 to 60 ps, and the read paths lose the same 40 ps.
     - minor
     - The SRAM clocks hang on the register tree on a branch that arrives
       about 40 ps early. Hold at the SRAM inputs then needs few buffers, and
       the read paths gain the time.
     - Hold at FF after the clock tree, with the count of hold buffers at
       SRAM inputs in the run records
   * - R5
     - The plan sized the scan chains from an estimate of 7,600 flops. The
       placed netlist has 9,642, because the two-stage min-plus registers its
       candidates in every lane and the sum is pipelined over five stages. 15
       chains on ``clk`` then hold 635 to 638 flops against the plan's 550.
     - minor
     - The limit is 640 flops a chain, which keeps 16 chains and the port
       list. A shift then takes 640 cycles, 6.4 us at 100 MHz.
     - The floorplan check (chains, lengths, clocks), the scan shift
       simulation through every chain
   * - L1
     - The register-file report timed the placed database with estimated
       wires, so the read-path slack that requirement 6 asks for was not
       that of the signed-off layout (+263 ps, placed).
     - minor
     - ``rf_report.py`` reads the final database with its extracted
       parasitics and the functional constraints at SS, and ``make signoff``
       runs it.
     - ``rf_report.py`` in the release run; fault ``rf_gate_bypass`` on the
       final database
   * - L2
     - The SLVT share was judged on the synthesized netlist. The tree, hold
       and repair buffers of the final netlist were counted by hand.
     - minor
     - ``slvt_share.py`` judges the final netlist, and ``make signoff`` runs
       it.
     - ``slvt_share.py`` in the release run; fault ``slvt_everywhere`` on
       the final netlist
   * - L3
     - The hand-off SDC and timing models were of functional mode only, so
       the SoC could not time scan shift across the block's ports. The
       timing models also leave out the 5% OCV derates, because the model
       writer drops them, and read 17 to 57 ps more slack than flat timing.
     - serious
     - The views hold the SDC of each mode and a model of each mode at SS
       and FF. The models carry OCV as described in *Mokolo-SGM integration
       notes*, section Timing models, and ``model_check.py`` holds each
       model to the flat timing of the final database.
     - ``model_check.py`` and the ``rebuilt`` check in the release run;
       faults ``model_wrong_corner`` and ``model_drivers_twice``
   * - L4
     - Case analysis holds ``scan_en`` in both sign-off modes, and the flow
       cut every hold check from it. Timed as an input on each clock at the
       shift period, ``u_regs.apb_pslverr_reg/SE``, driven straight from
       the port buffer, missed hold by 0.7 ps at SS and 2.7 ps at FF.
     - serious
     - The flow constraints time hold from ``scan_en`` within each clock, so
       the flow repairs it. ``scan_en_timing.py`` times it on the final
       database, and the integration notes give the SoC its window.
     - ``scan_en_timing.py`` in the release run; fault ``scan_en_pin_open``
   * - L5
     - No record gave the clock trees' insertion delay or skew, and the
       integration notes gave the SoC no clock latency to balance against.
     - minor
     - ``clock_trees.py`` reports latency, skew, levels, buffers, the split
       of the delay and the OCV cost of the non-common tree, and the
       integration notes give latency and skew per clock and corner.
     - ``clock_trees.py`` in the release run; fault ``clock_sram_pin_open``
   * - E1
     - The ``clk`` chains of 1.0 hold 635 to 638 flops against a limit of
       640. Stitching the eight new core-copy flops into the nearest chain
       gives it 643 to 646. A new ``pclk`` flop of ``u_regs`` stitched into a
       nearby ``clk`` chain gives a chain clocked by both clocks, whose shift
       path crosses between them.
     - serious
     - Every new ``pclk`` flop goes on chain 15. The new ``clk`` flops are
       spread over the chains with room, each next to a flop on the same
       clock net where such a chain has room, else next to the nearest
       ``clk`` flop on a chain with room, and the chain view is written again.
       In the ECO run ``eco_1_1`` seven of the eight core-copy flops filled
       chains 5 and 6 to 640, and ``cfg_conf_min[7]`` went on chain 11, with
       two hold cells at its scan input.
     - ``check_floorplan.py`` (chain lengths and clocks) and
       ``scan_shift.py`` (every chain) on the 1.1 database, both run by
       ``make signoff``
   * - E2
     - The output queue slots, the transfer registers and the core copy are
       gated register groups. A new queue bit of slot 1 hung on the gated
       clock of slot 0 is clocked only when slot 0 changes. While
       ``dsp_ready`` is low slot 0 holds, so a result loaded into slot 1
       misses its flag. A new transfer bit on an ungated leaf follows the
       shadow register while a commit is pending.
     - serious
     - Each new flop hangs on the gated clock net of its siblings, or on an
       ungated leaf of its own clock where its group is ungated. The core
       copy of CONF_MIN has no reset, like the rest of the copy.
     - ``equiv`` of the 1.1 sign-off (final netlist against the
       resynthesized patched RTL). The 1.1 bench runs (``backpressure``,
       ``conf_min_switch``), with a flagged pixel in queue slot 1 while
       ``dsp_ready`` is low and a PENALTY write during a pending commit. In
       ``release_1_1`` the first ECO hung ``cfg_conf_min[7]`` on the leaf of
       its chain neighbour, behind another gate, and ``equiv``, ``crossings``
       and the gate-level runs ``apb_reset`` and ``conf_min_switch`` failed
       on it. In the signed-off ECO it hangs on the leaf of its sibling
       ``cfg_width[6]``, and ``equiv``, ``crossings`` and ``gatesim`` pass.
   * - E3
     - Write PENALTY = 0x00FF_780A and read it back. ``apb_prdata[23:16]``
       has no flops of its own in 1.0 (its bits are tied low or share the
       flop of the ID bits), so it reads 0x0000_780A.
     - serious
     - Up to eight more read-data flops on ``pclk`` for
       ``apb_prdata[23:16]``, so 1.1 adds up to 36 scan flops. ID bits 1 and
       0 change with the new ID value.
     - The 1.1 bench run ``conf_min``, with a read-back of every CONF_MIN value written.
       ``equiv`` of the 1.1 sign-off.
   * - E4
     - A 1.1 configuration that keeps the lists of 1.0 names each transfer
       and core-copy bus of the qualified crossing except the new one, so the
       crossings check fails. It also still allows ``dsp_data[7]`` and
       ``apb_prdata[23:16]`` as constant outputs, which would hide a flag or
       a read-back stuck at 0.
     - minor
     - The 1.1 configuration lists the new transfer and core-copy flops in
       the crossing, and drops those allowances and that of the unread
       ``apb_pwdata[23:16]``.
     - ``crossings`` and ``structure`` of the 1.1 sign-off
   * - E5
     - 1.1 views committed in ``views/`` beside those of 1.0 are compared by
       the 1.0 configuration with a 1.0 build, whose timing models differ, so
       the ``rebuilt`` check of 1.0 fails.
     - minor
     - The views of 1.1 go in ``views_1_1/``, with ``rebuilt`` entries of
       their own in the 1.1 configuration. ``views/`` keeps the views of 1.0.
     - ``rebuilt`` of both sign-off runs (``views/`` for 1.0, ``views_1_1/``
       for 1.1)
   * - P1
     - At FF the staging paths need the SRAM clock about 45 ps ahead of their
       flops (50 ps hold and 8 ps uncertainty, less about 19 ps of
       clock-to-output and wire, plus OCV). A pin hung at a region's tap is
       early by one leaf stage only, and 80 to 100 ps at SS breaks a 60 ps
       skew target that counts the SRAM pins. With 1.1's offset of 27 ps the
       hold buffers stay near 4,800.
     - serious
     - The SRAM clock pins get a branch of their own from the clock port, past
       the trunk, taps, gates and leaves. The offset is derived at FF and
       converted to SS (specification, SRAM clock schedule). The skew target
       covers the flops only, gated and ungated. Clock cells stay out of the
       threshold recovery.
     - The clock-tree stage's SRAM report (``4_cts_sram_clocks.rpt``) and
       hold misses by class before repair, recorded in the run record *Clock
       plan of release 1.2*. ``hold_buffers.py`` and ``clock_trees.py`` with
       the clock-plan limits on the final 1.2 database. In run
       ``release_trim``, with the tree trimmed on the routed wires, the
       ``clk`` skew at SS is 51.5 ps against 60 ps and the SRAM clock pins
       arrive 110.4 to 205.7 ps at SS.
   * - P2
     - The flops that capture the 1,568 SRAM read bits are clocked the offset
       after the macros. A buffer on each would be six times what the 1,500
       target leaves.
     - minor
     - The derivation checks the read paths' hold at FF against the macros'
       shortest derated clock-to-output (196 ps), which leaves them at least
       60 ps at the largest offset. SRAM outputs are a class of their own in
       the hold count.
     - ``hold_buffers.py`` on the final 1.2 database, class SRAM outputs.
   * - P3
     - A grid, via or GDS change in a shared file leaves both netlists equal
       while the 1.0 layout differs from the signed-off one, and 1.0 run
       beside 1.2 at another thread count may place and route differently.
     - serious
     - 1.2 has its own setup, floorplan, power, clock and recovery files in
       ``flow/mokolo_sgm_1_2/``, which its stages find through a source folder
       of links. The floorplan and grid files of 1.2 read those of 1.0
       unchanged. 1.0 and 1.1 build at 8 threads.
     - The MD5 comparison of the netlists, SPEF and views of each release
       run against those recorded by run ``release_trim``.
   * - P4
     - Removing about 4,900 cells raises the SLVT share by a factor of 1.12,
       so a 1.1 share above 31.3% would break the 35% limit.
     - minor
     - The share is counted on the 1.2 cells, and the recovery moves SLVT
       cells with slack to LVT. 1.1 has 4.6%.
     - ``slvt_share.py`` on the final 1.2 netlist.
   * - P5
     - 18.0 under ``setup_slack_ns`` would ask for 18 ns of setup slack.
     - minor
     - The locked goal is 0.018 ns.
     - ``signoff validate`` of the locked file, and the goals check of the 1.2
       sign-off.
   * - P6
     - If ``power_mw`` counted the 56 mW assumption alone for the SRAMs, 1.1
       would read 77.4 mW and the 97.0 mW goal would be met with no change.
     - minor
     - Sign-off's power check counts 21.8 mW from the SRAM views and the
       56.0 mW assumption, so the goal leaves 19.2 mW to the standard cells.
     - The power check of the 1.2 sign-off, split by group in the 1.2 run
       record.
   * - P7
     - M8 and M9 are the SoC's and their feed points sit under its bump pads,
       so a grid moved by the block would move the abstract's supply pins.
     - minor
     - The macro places, the grid, its M8 and M9 straps and the feed points
       are kept exactly. The 1.2 power grid file reads that of 1.0.
     - The 1.2 LEF's supply pins against 1.1's, and the IR-drop check of the
       1.2 sign-off.
