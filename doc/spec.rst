========================
Mokolo-SGM specification
========================

Mokolo-SGM (top module ``mokolo_sgm``) is the semi-global matching aggregator
of the driver-assist stereo SoC. It takes the matching-cost volume that the
cost block streams in, aggregates it along four raster-order paths (left,
top-left, top and top-right) and returns one disparity and one confidence for
every pixel. Each result also carries a low-confidence flag, set when the
pixel's confidence is below a threshold that software writes. Two image
stripes of up to 128 columns are processed together, interleaved pixel by
pixel.

A pixel has 64 disparities, and each path works on eight of them per cycle,
so a pixel takes eight cycles. At the core clock of 941 ps (1.063 GHz) the
block sustains 1.063 GHz / 8 = 132.8 Mpixel/s. That covers the SoC's 2 MP
camera pair at 30 frame/s with stripe overlap and blanking, as derived in
section Derived sizes and margins.

The block is closed as one flat ASAP7 block of about 50,000 standard cells and
seven SRAM macros. Its ports, streams and registers are given in *Mokolo-SGM
interface*. The Python model in ``model/`` is the reference for every result,
and the results are bit-exact against it.

This specification describes release 1.1, which adds the low-confidence flag
to release 1.0. In release 1.0, PENALTY bits 23 to 16 read 0 and are ignored
on write, ``dsp_data[7]`` is 0 and ID reads 0x53474D01 (*Mokolo-SGM
interface*, section Release 1.0). With CONF_MIN = 0, release 1.1 gives the
results of release 1.0. Sections Release 1.0 and Release 1.1 say
how each is built.


Function
========

Paths
-----

A pixel p = (x, y) lies in column x and row y of one stripe, with W columns
and H rows per stripe. Each path r has one predecessor q = p - r in the same
stripe.

=========  =====================  ======================  ====================================
Path       Index in ``sgm_pkg``   Predecessor of (x, y)   No predecessor
=========  =====================  ======================  ====================================
left       ``LEFT`` = 0           (x-1, y)                column 0
top-left   ``TOP_LEFT`` = 1       (x-1, y-1)              column 0, or a row without top
                                                          predecessors
top        ``TOP`` = 2            (x, y-1)                a row without top predecessors
top-right  ``TOP_RIGHT`` = 3      (x+1, y-1)              column W-1, or a row without top
                                                          predecessors
=========  =====================  ======================  ====================================

Row 0 of every frame has no top predecessors, and neither has the first row
after a tag-error recovery (section Stream order and tags). The left path
does not depend on the row.

Recursion
---------

For path r, pixel p and disparity d (0 to 63), with the 7-bit matching cost
C(p,d) and the penalties P1 and P2::

    L(p,d) = C(p,d) + min( L(q,d-g), L(q,d-g-1) + P1, L(q,d-g+1) + P1, M(q) + P2 ) - M(q)

    M(q) = minimum over d of L(q,d)
    w(q) = lowest d with L(q,d) = M(q)

An entry L(q,e) with e outside 0 to 63 is absent and is not a candidate.
M(q) + P2 is always a candidate, so the minimum always exists. When q does
not exist, L(p,d) = C(p,d).

Gradient
--------

Each path expects its winner to keep moving as it did over its last two
steps. Every pixel stores its successor gradient gs(p) with its path costs,
and its successor reads it as its own g::

    gs(p) = clamp(w(p) - w(q), -2, +2)    when q exists, else 0
    g(p)  = gs(q)                         when q exists, else 0

Where q and its own predecessor both exist, g(p) = clamp(w(q) - w(q-r), -2,
+2). Note that gs of a pixel in a row without top predecessors is 0 on the
top paths, so the row after it also starts those paths with g = 0.

Sum, disparity and confidence
-----------------------------

::

    S(p,d)  = L_left(p,d) + L_top_left(p,d) + L_top(p,d) + L_top_right(p,d)
    D(p)    = lowest d with minimum S(p,d)
    conf(p) = min( 255, minimum over |d - D(p)| > 1 of S(p,d) - S(p,D(p)) )

With 64 disparities a d with \|d - D\| > 1 always exists. Every tie, in a
path winner and in D, goes to the lowest disparity.

Low-confidence flag
-------------------

::

    low(p) = 1 when conf(p) < CONF_MIN(f), else 0

Here conf(p) is the saturated confidence above and f is the frame to which p
belongs. CONF_MIN(f) is the value that the core took with the configuration of
that frame (section Configuration and control). Every value from 0 to 255 is
legal, and with CONF_MIN = 0 no pixel is flagged.

Widths
------

Every candidate of the minimum is at least M(q), because L(q,e) >= M(q) and
the penalties are not negative. The last candidate is M(q) + P2. Hence::

    C(p,d) <= L(p,d) <= C(p,d) + P2 <= 127 + 128 = 255

Path costs are unsigned 8-bit values and never saturate while P1 < P2 <=
128. The candidates before the subtraction reach 255 + 128 = 383 and take 9
bits inside the lane. A four-path sum is at most 4 x 255 = 1,020 and fits 10
bits. The confidence is the only saturated value. The penalty register
refuses P1 >= P2 and P2 > 128, so no other setting can reach the datapath.


Stream order and tags
=====================

A pixel arrives as eight beats, chunk 0 (disparities 0 to 7) first, and chunk
k carries disparities 8k to 8k+7. The stripes alternate pixel by pixel: stripe
0 column x, stripe 1 column x, stripe 0 column x+1, and so on. A row holds W
columns of each stripe, which is 2W pixels or 16W beats, and a frame holds H
rows. ``cost_row_end`` is 1 on exactly the chunk 7 beat of column W-1, in
both stripes. For W = 3 a row is sent in this order, eight beats each:

======  =====  =====  =====  =====  =====  =====
Pixel   1      2      3      4      5      6
======  =====  =====  =====  =====  =====  =====
Stripe  0      1      0      1      0      1
Column  0      0      1      1      2      2
======  =====  =====  =====  =====  =====  =====

Chunk 7 of pixels 5 and 6 carries ``cost_row_end``. Frames run back to back
after START. The stripe 1 row end of row H-1 ends the frame, and the next beat
is chunk 0 of stripe 0, column 0 of row 0 of the next frame.

The sequencer counts chunks, columns, rows and stripes itself. On every beat
it compares ``cost_stripe`` and ``cost_row_end`` with the values it expects.
Results leave in input order, one per pixel, with the sequencer's tags, which
equal the beats' tags on every pixel that produces a result.

Tag mismatch
------------

On a beat whose tags differ from the expected ones, the sequencer does the
following:

1. It sets the sticky status bit TAG_ERROR.
2. It cancels the pixel to which it counts the mismatching beat. The
   remaining chunks of that pixel are issued as filler without taking beats,
   and the pixel produces no result and no SRAM write.
3. It discards beats, the mismatching beat included, up to and including the
   first beat with ``cost_row_end`` = 1 and ``cost_stripe`` = 1. Discarded
   beats produce nothing and their tags are not checked. Pixels of either
   stripe that were complete before the mismatch are output as usual.
4. It waits until the pipeline is empty (up to three beats are taken into the
   skid buffer, and then ``cost_ready`` is low) and then continues with
   stripe 0, column 0 of the next row. That row's number is the broken row
   plus one, or row 0 of the next frame when the broken row was H-1. The row
   is processed without top predecessors and the left path runs as usual. Rows after it are normal, and the check restarts with it.

Because the stripe tag changes at every pixel boundary, a single lost beat is
found no later than the last chunk of its own pixel, so the cancelled pixel is
the one that lost the beat. When the mismatching beat is itself the stripe 1
row end, step 3 ends with that beat and no further beat is discarded.

Recovery realigns rows, not frames. If the lost beat is the stripe 1 row end
itself, the discard runs through the end of the following row, and from then
on the sequencer numbers rows one behind the producer. The result tags are not
affected, but the rows without top predecessors are then one row late in
every frame. To restore frame alignment you reset the core and restart the
producer at a frame start.


Configuration and control
=========================

The configuration (W, H, P1, P2 and CONF_MIN) is written over APB into shadow
registers in the ``pclk`` domain. Writing them never changes what the core
uses. Setting COMMIT copies all shadow registers into transfer registers,
which ``presetn`` does not reset and which stay unchanged until the commit
handshake has fully ended. The copy crosses to the core through a
four-phase request and acknowledge handshake, with a two-flop synchronizer
each way. The register addresses and fields are given in *Mokolo-SGM
interface*, section Registers.

The core keeps its own copy of the configuration, which ``rst_n`` clears to
"not configured". The fields of the copy, CONF_MIN included, have no reset.
The core accepts no beat after a core reset until a new commit has reloaded
all fields, so the old values are not used. It takes a pending commit only
with its pipeline empty and no frame open:

* When no frame is open (after a core reset, or after a frame has ended and
  before a beat of the next one has been accepted), it takes the commit as
  soon as it sees the request.
* When a frame is open, it takes the commit at the end of that frame. From
  the last beat of the frame it issues no further beat, waits for its
  pipeline to empty and then takes the commit. The beats of the next frame
  wait, up to three in the skid buffer and the rest with ``cost_ready`` low.

A request that reaches the core after the last beat of a frame has been
accepted, while the next frame is already running, waits for the end of that
frame. Taking a commit sets CONFIGURED and then acknowledges the request. A
configuration therefore never changes within a frame, and the first frame
after a commit starts with row 0 and no top predecessors.

START is a one-shot request with the same handshake. The core consumes it as
soon as the request reaches it and sets RUNNING, which stays set until the next
core reset. A START that reaches a running core is consumed with no effect. A
COMMIT or START request that the core sees while it is in reset is
acknowledged and discarded, so no request made before a core reset survives
it. ``cost_ready`` rises only when
CONFIGURED and RUNNING are both set and the skid buffer has room.

Status returns the same way. CONFIGURED, RUNNING and CORE_ACTIVE are levels
in the core, each synchronized to ``pclk``. CORE_ACTIVE is a core flop that is
0 in reset and 1 otherwise. On a tag mismatch the core raises a request level
that it holds until the APB side acknowledges it, and mismatches in the
meantime merge into it. The APB side sets TAG_ERROR, which stays set until
software writes 1 to it.


Resets
======

Both resets are synchronous and active low, ``rst_n`` for the core and
``presetn`` for the APB logic. The SoC must drive each from its own clock
domain, since they are timed as inputs (section Timing targets). Each must be
held low for at least four ``pclk`` cycles (16 ns), so that the other domain's
synchronizers see it and a handshake in flight can settle.

A domain is in reset in every cycle that follows an edge at which its reset is
sampled low, and it leaves reset at the first edge that samples its reset
high. ``cost_ready`` and ``dsp_valid`` are low in every cycle in which the
core is in reset, and ``apb_pready`` in every cycle in which the APB logic is.
A reset of one domain leaves the other running.

=====================  =============================================  ==========================================
Reset alone            Its own domain                                 The other domain
=====================  =============================================  ==========================================
``rst_n``              Every pixel in flight is dropped and the       The APB registers keep their values,
                       output queue is emptied. The core's copy is    CONF_MIN included. STATUS shows
                       cleared (CONFIGURED = 0) and RUNNING = 0,      CONFIGURED, RUNNING and CORE_ACTIVE as
                       and the next commit reloads every field,       0 once they have crossed.
                       CONF_MIN included. A tag-error request not
                       yet acknowledged is lost.
``presetn``            The shadow registers return to their reset     The core's copy, CONF_MIN included,
                       values (CONF_MIN = 0) and TAG_ERROR is         RUNNING and the traffic are untouched,
                       cleared. A pending COMMIT or START request     so the flags go on from the core's
                       is dropped. One that the core has already      own CONF_MIN.
                       taken stands, so the core runs with either
                       the old or the committed configuration,
                       never a mix.
=====================  =============================================  ==========================================

A beat that is transferred at the edge that first samples ``rst_n`` low
(``cost_ready`` was still high in the cycle before) is dropped with the rest
of its frame. A result transferred at that edge has left the block, and every
result still queued is lost. A register write that completes at the edge that
first samples ``presetn`` low may be lost, and a COMMIT or START in it is
treated like any request pending at an APB reset.

After a core reset, software waits for CORE_ACTIVE = 1, writes COMMIT and
then START, and the producer restarts at a frame start. The full sequences
are in *Mokolo-SGM interface*, section Starting the block.


Pipeline
========

The sequencer issues one chunk per cycle while a beat is present. Chunk 0 of a
pixel that produces a result also needs one of four output credits, which
return as results leave, so the four-pixel output queue never overflows. After
issue every stage has a fixed latency and never stalls, so input bubbles only
lengthen the gaps between chunks.

Cycle 0 is the cycle in which a chunk issues, and "at k" means loaded at the
end of cycle k.

=====  ==========================================================================
At     Stage
=====  ==========================================================================
0      Issue bundle driven from the sequencer's flops. Window offset 8c - g - 1
       and the chunk's costs registered.
1      10-entry window (entries offset to offset+9, each with an absent flag)
       and the costs in the lane registers.
2, 3   Min-plus in two stages, results registered at 3.
4      Chunk minimum and winner of each path.
5      Running minimum and winner. After chunk 7 these are M(p) and w(p).
6      Successor gradient gs(p) registered.
=====  ==========================================================================

Each pixel carries a context down the pipeline from its chunk 0 issue: stripe,
column, row, boundary flags and, for each top path, the predecessor's winner,
gradient and minimum. Later stages read the context and never the stripe's
winner window.

Horizontal loop
---------------

The left path needs a pixel's gs before the same stripe's next pixel can
place its first window. At full rate, chunk 7 of stripe 0 column x issues in
cycle 0, the eight chunks of stripe 1 column x in cycles 1 to 8, and chunk 0
of stripe 0 column x+1 in cycle 9. Its offset is registered at the end of
cycle 9, and gs is in place from cycle 7, so cycles 7 and 8 are margin. The
loop is 9 cycles from the register-file read of the last chunk (cycle 1) to
the read of the next pixel's first chunk (cycle 10). The sequencer never
issues that chunk 0 earlier than 9 cycles after the previous chunk 7 of the
same stripe, and an assertion in the left path checks it.

Left-path write rule
--------------------

The left path writes its lane results back into its own register file. With
g >= 0, the window of chunk c+1 holds up to three entries (g + 1) that chunk c
of the same pixel rewrites. Chunk c is therefore written at the later of its
result and the edge at which chunk c+1 captures its window, and chunk 7 at its
fixed latency. The min-plus result register holds chunk c until then, which
is safe because chunk c+1's result comes at least two cycles after that edge.

Output queue
------------

The sum block loads each result into the four-entry output queue, and the
disparity stream is driven from its first entry, so each output bit comes
straight from a flop. An entry holds 17 bits: the disparity, the confidence,
LOW_CONFIDENCE and the two tags. The flag is computed as the result is
loaded, from the core's CONF_MIN, and then moves with its entry. A result that
waits under back-pressure keeps its flag, whatever happens to the core's
CONF_MIN meanwhile.

The confidence is the smaller of two saturated margins, one from the
disparities below the winner and one from those above it. The flag is set
when either margin is below CONF_MIN, which is the same as the smaller one
being below it. The two compares then run beside the selection of the
smaller margin rather than after it.

The core takes a commit only after its pipeline has drained (16 cycles in
which no chunk issues), and a result reaches the queue in fewer cycles than
that.
Every result of the old frame is therefore in the queue, flagged with the old
CONF_MIN, before the core's copy changes, and the first pixel of the next
frame is flagged with the new value. In release 1.0 an entry holds 16 bits
and ``dsp_data[7]`` is tied to 0.


SRAM schedule
=============

Each top path owns two 256x256 SRAMs. The low one holds disparities 0 to 31 of
a column and the high one 32 to 63, as 32 entries of 8 bits (entry k in bits
8k+7 to 8k), at address {stripe, column}. Together they hold exactly the
previous row of both stripes (2 x 128 x 64 x 8 bits). The 256x32 SRAM holds
each column's top-path winners and successor gradients at the same address.

.. list-table::
   :header-rows: 1

   * - Path
     - Low (d 0 to 31)
     - High (d 32 to 63)
     - Winner word bits
   * - top-left
     - ``u_sram_top_left_low``
     - ``u_sram_top_left_high``
     - 8 to 0
   * - top
     - ``u_sram_top_low``
     - ``u_sram_top_high``
     - 17 to 9
   * - top-right
     - ``u_sram_top_right_low``
     - ``u_sram_top_right_high``
     - 26 to 18

Each nine-bit field is {gs[2:0], w[5:0]} with gs in two's complement. Bits 31
to 27 are zero. The winner SRAM is ``u_sram_winner``.

The schedule runs in slots, one per pixel. Slot n holds the cycles counted
from the issue of chunk 0 of pixel P(n), which is stripe s. P(n+1) and P(n-1)
are the next and the previous pixel in stream order, both of the other stripe
s', and P(n+1) is column x'. A slot lasts at least eight cycles, so the
operations of two slots never overlap.

======  ===========================================================================
Cycle   Operation
======  ===========================================================================
0       Read the six cost SRAMs for P(n+1), at column x'-1 (top-left), x' (top)
        and x'+1 (top-right) of stripe s'. Read the winner word of column x'+1
        into the stripe s' winner window (at a row start columns 0 and 1, in
        cycles 0 and 1).
1       Fill stripe s' of the three top register files with the read data.
2 to 4  Shift the winner window and look up each top path's M(q) in the
        filled register file at w(q), since L(q, w(q)) = M(q). The context of
        P(n+1) is registered before cycle 8.
3       Write the low results of P(n-1) from the low staging buffers.
5       Write the high results of P(n-1) from the high staging buffers.
7       Write the winner word of P(n-1).
======  ===========================================================================

Every 256x256 SRAM is read once and written once per slot. One 256-bit
staging buffer per cost SRAM takes P(n)'s top-path lane results chunk by
chunk. The low buffer is written to its SRAM in cycle 3, and chunk 0 of P(n)
reaches it one cycle later, so it is free in time. The writes of a cancelled
pixel and of the pixel before the first pixel of a frame are suppressed, and
reads for a pixel without a top predecessor may be skipped.

Every read sees the previous row when W >= 3. Number the pixels of a frame in
stream order, so that pixel (x, y) of stripe s is P(2(Wy + x) + s). The words
of a pixel are written in the slot after its own. The top-left read of column
x'-1 comes in cycle 0 of slot n, before P(n-1) writes that column's new
results in cycles 3 and 5 of the same slot. The top predecessor of P(n+1) is
P(n+1-2W), written in slot n+2-2W, and its top-right predecessor is
P(n+3-2W), written in slot n+4-2W. With W = 3 that is slot n-2, a full slot
before the read. With W = 2 it would be slot n itself, after the read, so the
row two above would be used, and W = 1 fails the same way on the top path.
WIDTH refuses values below 3 for this reason.


Path-state register file
========================

Each path has a register file of 2 stripes x 64 entries x 8 bits, 4,096 flops
in all, built from standard-cell flops and placed beside its lanes. Every
cycle each path reads a 10-entry window at offset 8c - g - 1 of the issuing
stripe. Each window entry selects from 40 positions per stripe (eight chunks
times five gradients), and entries outside 0 to 63 are flagged absent. The
window lands in the lane registers one cycle after its offset is registered.
The offset selects have a high fanout and this read is the main timing risk
of the block.

Writes come in groups, each clocked through its own ``sgm_clock_gate``:

===========  =================  ================================  ============
Path         Writer             Group                             Groups
===========  =================  ================================  ============
left         its own lanes      stripe x chunk, 8 entries         16
top paths    sequencer fill     stripe x half, 32 entries         4 each
===========  =================  ================================  ============

A fill writes both halves of one stripe in the same cycle. Every flop of the
file sits behind one of the 28 clock gates, against a target of at least 90%
gated flops. A script of the project reports the file's instances, area and
worst read-path slack at SS.


Units and sizes
===============

==========================  ===================  =======================================================
Unit                        Module               Content
==========================  ===================  =======================================================
Cost input skid buffer      ``sgm_cost_skid``    Input flops with no logic ahead, ``cost_ready`` from a
                                                 flop, three entries to cover the registered input
Path                        ``sgm_path``         One per path: register file, eight lanes, minimum tree
Path-state register file    ``sgm_path_rf``      One per path, window read, write groups
Disparity lane              ``sgm_lane``         32 in all, each the min-plus step of one disparity
Path minimum and gradient   ``sgm_path_min``     8-way minimum and winner, running merge, gs
Four-path sum               ``sgm_sum``          S(p,d), winner, confidence, low-confidence flag,
                                                 four-pixel output queue
Row sequencer               ``sgm_sequencer``    Counters, issue, SRAM schedule, staging buffers,
                                                 winner windows, tag check
Registers                   ``sgm_regs``         APB slave, shadow and transfer registers, crossings,
                                                 core copy of the configuration
==========================  ===================  =======================================================

The SRAMs, the clock gates and the synchronizers sit behind the wrappers
``sgm_sram_256x256``, ``sgm_sram_256x32``, ``sgm_clock_gate`` and
``sgm_sync``. Constants are in ``sgm_pkg``.

=====================================================  ============  ============
Part                                                   Flops         Cells
=====================================================  ============  ============
Register file and its clock gates                      4,100         6,500
Window read, 4 x 80 bits from 40 positions             320           10,000
Lanes                                                  600           9,000
Path minimum and gradient                              150           2,500
Staging buffers, minimum lookup                        1,550         3,500
Sum, winner, confidence, output                        300           3,500
Skid, sequencer, registers                             600           3,000
SRAM input hold buffers (1,638 inputs)                               3,000
Buffers, clock tree and repair                                       10,000
Total                                                  about 7,600   about 51,000
=====================================================  ============  ============

The 1,638 SRAM inputs are 6 x (256 + 8 + 2) on the cost SRAMs and 32 + 8 + 2
on the winner SRAM.

Lane count
----------

The lane count (``LANES`` in ``sgm_pkg``) moves the size most. A pixel takes
64 / LANES cycles, rounded up:

=======  ====  ====  ====  ====  ====
LANES    6     7     8     9     10
=======  ====  ====  ====  ====  ====
Cycles   11    10    8     8     7
=======  ====  ====  ====  ====  ====

Only 8 to 10 keep a pixel within eight cycles. Nine lanes cost a ninth more
lane area for no gain. Ten lanes shorten the horizontal loop to eight cycles,
which leaves one cycle of margin, and need the skid buffer to regroup beats of
eight costs into chunks of ten. LANES = 8 is kept after trial synthesis. The
first synthesis of the full RTL gave 36,354 cells, and the placed design grew
to 48,271 after the clock tree and its repair, the nearest of the three
choices to the estimate of 50,000. Nine or ten lanes would add a ninth or a
quarter of the lane and window logic, about 4,000 to 9,000 cells, without a
faster pixel, because the cost stream brings eight costs a cycle. Once the
scan chains were ordered along the clock tree, about 3,700 hold buffers
fell away, and the routed design has 45,593 cells (run ``scan_order``). The
choice stands, since the cells that a ninth or tenth lane would add buy no
throughput.


Derived sizes and margins
=========================

Throughput
----------

One pixel per eight cycles at 941 ps gives 1 / (8 x 0.941 ns) = 132.8
Mpixel/s. One 2 MP camera frame (1,920 x 1,080) at 30 frame/s is 62.2 Mpixel/s,
so stripe overlap and blanking may add up to 113% before the rate runs out.
As an example, 20 stripes of 128 columns that each repeat 32 columns of their
neighbour cover 20 x 96 = 1,920 columns and process 2,560 columns, which is
ten stripe-pair frames of H = 1,080. That takes 2,560 x 1,080 / 132.8
Mpixel/s = 20.8 ms per camera frame. The frame period is 33.3 ms, and when 10%
of it is blanking, 30 ms remain, of which the block uses 69%. The overlap and
blanking figures in this example are planning assumptions, not SoC figures.

Area and outline
----------------

=======================================  ==================================
Item                                     Value
=======================================  ==================================
Scan flops                               7,600 x 0.36 um2 = 2,740 um2
Other cells                              43,400 x about 0.094 um2 = 4,060 um2
Standard cells                           about 6,800 um2
fakeram7_256x256 (33.25 x 84 um)         6 x 2,793 um2 = 16,758 um2
fakeram7_256x32 (8.36 x 42 um)           351 um2
Macros                                   about 17,100 um2
Core at 53% utilization                  23,900 / 0.53 = 45,100 um2
First outline                            240 x 190 um = 45,600 um2 (52.4%)
=======================================  ==================================

Utilization here counts cells and macros against the core area. The outline
follows from the macros. Its height is two stacked 84 um macros plus a 22 um
strip for the cost pins and the skid buffer's input flops, 2 x 84 + 22 = 190
um. Its width holds four macro widths, the 50 um channel between the top pair
and two side gaps, 4 x 33.25 + 50 + 2 x 28.5 = 240 um. The aspect ratio is
1.26. Note that cells then fill only about 24% of the area left beside the
macros, because the macro arrangement and the channel set the outline, not the
cell area.

Top-pair channel
----------------

The two top-path macros face each other across a channel of about 50 um. Each
has 522 signal pins on M4 (256 write data, 256 read data, 8 address, write and
chip enable), so 1,044 nets leave the pair into the channel. The channel also
holds the top path's register-file half, staging buffers and lanes. It is
50 um wide rather than 25 um because the narrower one was 69% full with logic
before hold buffers and could not pass the nets.

Cost interface
--------------

The cost ports have an external delay of 612 ps, so a cost input has 941 - 612
- 28 = 301 ps from pin to first flop, including the input buffer, the wire and
the flop's setup. The skid buffer's input flops therefore take ``cost_data``
and ``cost_valid`` with no logic ahead and sit at the west pins. ``cost_ready``
comes from a flop with the same 301 ps from clock to pin. The disparity
ports leave 941 - 424 - 28 = 489 ps.


Timing targets
==============

=============================  ======================================================
Item                           Target
=============================  ======================================================
Setup and hold corner          SS, 0.63 V, 100 C
Further hold corner            FF, 0.77 V, 0 C
On-chip variation              5% early and late derate on cells and nets
``clk``                        941 ps (1.063 GHz) in ``func``
``pclk``                       4 ns (250 MHz), asynchronous to ``clk``, in the constraints. ``pclk`` may run at any frequency up to 250 MHz whose period is at least twice that of ``clk``.
Scan shift (mode ``shift``)    both clocks at 10 ns (100 MHz), ``scan_en`` = 1
Clock uncertainty              28 ps setup, 8 ps hold, on every clock
Threshold voltage mix          SLVT at most 35% of cells, for the SoC's thermal budget,
                               LVT unrestricted
Starting utilization           53%
Static IR drop                 at most 3% of the supply on each rail
=============================  ======================================================

Port budgets are external input and output delays, counted from the mean
clock arrival at the block's registers. Every port is driven by
BUFx2_ASAP7_75t_R and loaded with 5 fF.

========================  ========  =================  ==============  =========================
Ports                     Clock     Input delay        Output delay    Share of period
========================  ========  =================  ==============  =========================
``cost_*``                clk       612 ps             612 ps          65%
``dsp_*``                 clk       424 ps             424 ps          45%
``apb_*``                 pclk      1.6 ns             1.6 ns          40%
``rst_n``                 clk       470 ps                             50%
``presetn``               pclk      2 ns                               50%
every port in ``shift``   both      4 ns               4 ns            40%
========================  ========  =================  ==============  =========================

The limits give no budget for the resets. This specification gives each 50% of
its clock's period in ``func``, which leaves ``rst_n`` 941 - 470 - 28 = 443 ps
to reach the core's flops. Only control flops need ``rst_n``. Datapath
registers whose contents are never used before they are written (register
file, lanes, staging buffers) need no reset, which keeps the reset tree small.

The SRAM Liberty views in the kit are typical only (0.7 V, 25 C), with 218 ps
from clock to read data and 50 ps of setup and hold at every corner. Every
SRAM timing figure in this specification and in the run records is therefore
an estimate.


Clocks and scan
===============

Only ``clk`` and ``pclk`` exist. Each signal that crosses between them is a
listed synchronizer (``sgm_sync``) or a bus qualified by one:

============================================  ===============  ===============================================
Signal                                        Direction        Scheme
============================================  ===============  ===============================================
COMMIT request                                pclk to clk      two-flop synchronizer
START request                                 pclk to clk      two-flop synchronizer
Transfer registers (W, H, P1, P2, CONF_MIN)   pclk to clk      qualified bus, held while the COMMIT
                                                               handshake lasts and sampled after the
                                                               synchronized request
TAG_ERROR acknowledge                         pclk to clk      two-flop synchronizer
COMMIT and START acknowledges                 clk to pclk      two-flop synchronizers
TAG_ERROR request                             clk to pclk      two-flop synchronizer
CONFIGURED, RUNNING, CORE_ACTIVE              clk to pclk      two-flop synchronizers, independent levels
============================================  ===============  ===============================================

Every crossing keeps a maximum-delay bound in the constraints rather than a
false path.

The SRAM clock pins hang on the register tree and have no tree of their own.
They are taken from a branch that arrives about 40 ps before the mean of the
flops. A staging flop's data leaves it 31 to 38 ps after its clock at FF, so
with the SRAM clock early the 50 ps hold at the SRAM inputs needs few or no
buffers. A read leaves the SRAM 218 ps after its clock and must reach the
register file's fill flops in the next cycle, which leaves 941 - 218 - 28 =
695 ps plus the 40 ps by which the SRAM clock is early, for the wire and the flop. Writes lose the same
40 ps of setup, which the staging flops next to the pin faces allow.

The block has full scan with SDFHx* flops in 16 chains.
Chains 0 to 14 (``scan_in[14:0]`` to ``scan_out[14:0]``) carry the ``clk``
flops and chain 15 the ``pclk`` flops of the APB block. Each chain holds at
most 640 flops. The placed netlist of the freeze has 9,642 flops, 9,530 on
``clk``, so the ``clk`` chains hold 635 to 638 and chain 15 holds 112. An
SDFH flop has only an inverting output, so every stage of a chain inverts. The clock gates are
ICGx*_ASAP7_75t cells whose SE pin is driven by ``scan_en``, so every gated
flop shifts. The RTL ties ``scan_out`` low and leaves ``scan_in`` unread, and
the flow inserts the chains.

The chains are stitched by location at placement and ordered again once the
clock tree is built. Each chain keeps its flops, its clock, its ports and its
end flops, and the flops between are grouped by the clock gate above them and
then by the leaf net at their clock pins. Neighbours on one leaf net share the
tree above it, so their shift paths meet hold without buffers. A
synchronizer's first stage always shifts straight into its second stage, so
no chain ends on a first stage.

Release 1.1 adds its flops to the chains of 1.0 without stitching them again.
Every new ``pclk`` flop goes on chain 15. The new ``clk`` flops are spread over
the ``clk`` chains that have room, because the ``clk`` chains of 1.0 are within
five flops of the limit. Each goes next to the nearest flop on its own clock
net, or, where every chain of those flops is full, next to the nearest ``clk``
flop on a chain with room. No chain may then exceed 640 flops or hold flops of
both clocks, and the chain view of 1.1 gives the new order.


Floorplan
=========

The first outline is about 240 x 190 um (section Derived sizes and margins).
It is fixed at RTL freeze, with an aspect ratio between 1:1 and 1.6:1. The
macros form two columns at the side edges and a pair at the north edge, with
their pins facing the logic that uses them. All signal pins of a macro are on
its west edge in orientation R0.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
     - Pins face
   * - ``u_sram_top_left_low``, ``u_sram_top_left_high``
     - west edge, stacked from the north edge
     - MY
     - east
   * - ``u_sram_top_right_low``, ``u_sram_top_right_high``
     - east edge, stacked from the north edge
     - R0
     - west
   * - ``u_sram_top_low``
     - north edge, west of the channel
     - MY
     - east, into the channel
   * - ``u_sram_top_high``
     - north edge, east of the channel
     - R0
     - west, into the channel
   * - ``u_sram_winner``
     - south edge, beside the sequencer
     - R0
     - west

Each column's lower macro stands 0.48 um (ten M4 pitches) below the upper
one. Stacked flush, the upper macro's lowest pin lies at the lower macro's
edge, and the router left an M4 spacing marker at each join.

The top pair leaves a channel of about 50 um between its pin faces and side
gaps of about 28 um to the columns. Each top path's register-file half,
staging buffers and lanes sit against its SRAM pins. The top path's share
fills the channel and the area south of it.

==================================  ==========================================================
Logic                               Region
==================================  ==========================================================
Cost pins, skid input flops         the 22 um strip below the west column
Left path                           about 45 x 45 um, east of the west column's foot
Top-left and top-right paths        against the pin faces of their columns
Top path                            the channel and the area south of it
Sum and output registers            south of centre toward the east edge, ``dsp_`` pins below
                                    the east column
Sequencer, winner SRAM, APB block   the south edge, with the clock, reset and scan pins
==================================  ==========================================================

====================================================  ==========================================
Pins                                                  Edge
====================================================  ==========================================
``cost_*`` (60)                                       west, below the west column
``dsp_*`` (20)                                        east, below the east column
``apb_*`` (78), ``clk``, ``pclk``, ``rst_n``,         south
``presetn``, ``scan_*`` (33)
====================================================  ==========================================

Signals route on M1 to M7. M8 and M9 carry the SoC's supply and no signal.


Power grid and IR drop
======================

The grid has rails on M1 and M2 along the cell rows, straps on M5 and M6 over
the logic and the macros, M7 straps every 10.8 um, M8 straps at half the SoC's
bump pitch (25 um for each rail) and M9 straps on the bump pitch. At the full
bump pitch on M8 the drop at the floorplan was 5.3% on VDD and 6.5% on VSS,
because a macro column's current had to run up to 25 um along M7 to an M8
strap of its rail.
The macros' supply pins are on M4 and are reached from the M5 straps above
them.

Static IR drop must stay within 3% of the supply on each rail. This is the
block's own share, and the drop in the SoC grid above the feed points adds to
it. The power assumed for the macros is 9 mW for each 256x256 SRAM and 2 mW
for the 256x32, 56 mW in all, and the cells take their power from the
activity of the bench's workload run. Sign-off's power check adds this
assumption to what the SRAMs' Liberty views give for the same workload, and
the drop is computed with the sum (*Mokolo-SGM integration notes*, section
Power, gives the split). The two macro columns draw 18 mW each over 33 x 168
um, about 3.2 W/mm2, which is the densest load.

The feed points are the M9 strap segments under the SoC's bump pads, on a 50 um
pitch for each rail, with a line of each rail running over each macro column.
IR drop is first run at the floorplan, with the macro power alone, and again
at sign-off.


Verification
============

The Python model in ``model/`` is the reference and is bit-exact. It writes
the test vectors into ``tests/cases/CASE/``, and every file it writes says
that it is generated. A case may hold several frames with one configuration,
with their beats back to back.

================  =================================================================
File              Content, in hexadecimal
================  =================================================================
``config.hex``    six lines: W, H, P1, P2, number of beats, number of results
``beats.hex``     one beat per line, 15 digits: bit 57 row end, bit 56 stripe,
                  bits 55 to 0 ``cost_data``
``results.hex``   one result per line, 5 digits: bit 17 row end, bit 16 stripe,
                  bits 15 to 0 ``dsp_data``
================  =================================================================

The self-checking testbench drives the ports only and checks every result
against the model. Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its
last line and has a watchdog.

=======================  =====================================================================
Run                      Content
=======================  =====================================================================
``test=workload``        Sustained full-stripe frames (W = 128) with both streams always
                         ready. Prints ``FIGURE cycles_per_pixel`` and gives the activity
                         for power.
``test=sloped``          Sloped road surfaces, disparity growing with the row and across
                         the columns, full stripes, several frames.
``test=gaps``            Random one-cycle gaps inside pixels on a scene with positive
                         left-path gradients.
``test=backpressure``    Random ``dsp_ready`` low and random ``cost_valid`` gaps.
``test=core_reset``      ``rst_n`` alone in mid-pixel, an APB access and a cost beat in the
                         first cycle after, no restart from the old START, then COMMIT,
                         START and a bit-exact frame.
``test=apb_reset``       ``presetn`` alone in mid-frame with traffic staying bit-exact, an
                         APB access in the first cycle after, a pending COMMIT dropped.
``test=config``          Split writes with a late COMMIT, COMMIT while pending refused,
                         frames with different W, H, P1 and P2.
``test=apb_errors``      Every PSLVERR case, with the register left unchanged.
``test=tag_error``       A beat dropped in mid-row and one dropped in a row's last pixel,
                         TAG_ERROR, realignment and bit-exact rows after it.
``test=small``           W = 3 with H = 1, 6 and 63, W = 125 and W = 128 with small H, so
                         that every bit of W and the low six bits of H are used, and a
                         crafted scene whose sums above 512 meet a minimum with larger
                         low bits.
=======================  =====================================================================

Release 1.1 adds bench runs for CONF_MIN and the flag, with their vectors, as
patches to the testbench and the model (section Release 1.1). Together they
must cover these cases:

* a write and read-back of every CONF_MIN value from 0 to 255,
* a flagged pixel that waits in queue slot 1 while ``dsp_ready`` is low,
* a PENALTY write while a commit is pending,
* a COMMIT that changes CONF_MIN while results of the old frame are still
  queued,
* ``presetn`` alone and ``rst_n`` alone in mid-frame with CONF_MIN above 0,
* frames with CONF_MIN = 0, whose results must equal those of release 1.0.

The workload run counts the cycles from the first to the last accepted cost
beat, both included, and divides them by the number of pixels (beats / 8).
At full rate this is exactly 8.0, the limit. Throughout every run the bench
asserts that no cost or APB transfer completes while the logic behind the port
is in reset.

Two assertions in the RTL cover what the bench cannot see. In the left path,
chunk 0 of a pixel with a predecessor must find that stripe's gs updated
since the previous pixel of the stripe finished, which holds the horizontal
loop to at most 9 cycles. The top context words carry the column they came
from in tag flops used only by the assertion, and at chunk 0 issue the tags
must equal x-1, x and x+1 for every existing predecessor. Verilator runs them,
and synthesis drops them.

Scripts of the project cover the rest: the register-file report, the SLVT
share, utilization, aspect ratio, pin sides, macro orientation, the scan shift
through every chain, the absence of unknown control outputs after reset, and
the loop depth.


RTL freeze status
=================

The RTL is frozen. The files in ``rtl/`` are those of commit ``183803c``,
which the first whole sign-off run took through every stage. From the freeze
on, an RTL change needs a reason from a report, a review finding or a failing
test, and CI runs the coverage check. Release 1.1 leaves these files as they
are and changes the RTL in a patch (section Release 1.1).

The outline is fixed with the RTL. The core is 235.44 x 189.0 um (aspect
1.25) and the die 237.60 x 191.16 um, with the utilization at the floorplan
at 53.3% for the netlist of the freeze, taps included. The floorplan stage takes the outline
from its settings and no longer sizes it from the cell area, and the
floorplan check fails on any other core. The reset budgets stay as section
Timing targets gives them (470 ps for ``rst_n``, 2 ns for ``presetn``). The
sign-off limits bound the die area to 45,420 um2, the outline's 45,419.6 um2,
and the floorplan check holds the core's width and height.


Release 1.0
===========

Release 1.0 is built from the sources of commit ``596626f``. A clean rebuild
of that commit ran the whole sign-off, with and without ``--release``, and
both runs gave SIGNOFF PASS (run ``release_1_0``). The RTL is that of the
freeze. Its layout differs from the layout of the freeze sign-off by the hold
repair from ``scan_en`` and the slew repair on the extracted routes, which the
flow added after the freeze (45,595 cells against 45,593).


Release 1.1
===========

Release 1.1 adds the low-confidence flag as a functional change to the routed
layout of release 1.0, so the 1.0 layout is kept wherever the flag does not
reach. The 1.0 sources stay as they are and still build the 1.0 database, and
one checkout builds both releases.

Sources
-------

Every 1.1 change to a 1.0 file (RTL, constraints, model, testbench and
vectors) is a unified diff in ``eco/``. ``make eco-sources`` copies the 1.0
files into ``build/mokolo_sgm_1_1/src/`` and applies every patch of ``eco/``
in name order with ``patch -p1``. The 1.1 RTL, constraints and design
description are that patched copy. In the constraints of both modes, the
bound on the crossing from the transfer registers to the core copy also names
the new ``cfg_conf_min`` flops. The patched RTL goes through the unchanged
synthesis script, and the equivalence check of 1.1 compares the final netlist
with that one.

The patched RTL adds these registers:

==================================  =====  =======  =================================  ==========
Register                            Clock  Flops    Loaded                             Reset
==================================  =====  =======  =================================  ==========
``u_regs.shadow_conf_min``          pclk   8        by an accepted PENALTY write       to 0 by
                                                                                       ``presetn``
``u_regs.transfer_conf_min``        pclk   8        at COMMIT                          none
``u_regs.apb_prdata[23:16]``        pclk   up to 8  at every access                    to 0 by
                                                                                       ``presetn``
``u_regs.cfg_conf_min``             clk    8        when the core takes a commit       none
``u_sum.queue_entry[slot][16]``     clk    4        with the result in its queue slot  none
==================================  =====  =======  =================================  ==========

In the 1.0 netlist one read-data flop drives every bit above 15 that can be
1, since only ID sets those bits, and the others are tied low. 1.1 needs a
flop for each CONF_MIN bit, so synthesis adds up to eight.

Layout
------

The ECO is a Tcl script that opens the routed 1.0 database and writes the 1.1
database into ``build/mokolo_sgm_1_1/``. It works in these steps:

1. It creates the new cells and nets, named like those of the synthesized
   netlist of the patched RTL.
2. It places them in free sites beside the cells that they connect to and
   moves no 1.0 cell.
3. It hangs each new flop on the clock net of its siblings, behind the clock
   gate that the synthesized netlist gives its register group, or on an
   ungated leaf of its own clock where the group is ungated. The transfer
   registers, the core copy and each queue slot are gated groups, and a flop
   on another group's leaf would load in the wrong cycles.
4. It puts the new flops on the scan chains as section Clocks and scan gives
   and writes the new chain order.
5. It repairs slew, setup and hold of the paths that it touched on
   placement estimates, routes the changed nets incrementally in one detailed
   route, and extracts the parasitics. A repair stage then times the
   extracted wires, mends a setup miss of the new logic by threshold swaps,
   which keep every wire, and stops on any hold, slew or capacitance miss.
   The final stage writes the database, the GDS and the views.

The hand-off views of 1.1 are committed in ``views_1_1/``, and those of 1.0
stay in ``views/``.

Sign-off
--------

Release 1.1 has a sign-off configuration of its own, which includes the same
locked limits as 1.0. Its design is the patched copy. Its frozen table starts
from the final 1.0 database and keeps the ports, pins, pin order, outline and
placement, so the ``frozen`` check fails if a 1.0 cell moves. Its crossing list
names the new transfer and core-copy flops, and it no longer allows
``dsp_data[7]`` and ``apb_prdata[23:16]`` as constant outputs or
``apb_pwdata[23:16]`` as unread inputs. Its ``rebuilt`` check compares the
views of ``views_1_1/``, and the check of 1.0 keeps comparing ``views/``.

``make signoff`` builds 1.0, then the ECO, and runs both sign-offs and the
project's scripts on both databases, beside those of release 1.2. Release 1.1
is signed off when one such run gives SIGNOFF PASS for its configuration and
the scripts pass on its database.


Release 1.2
===========

Release 1.2 implements the netlist of release 1.1 again, in the same outline
and with the same pins, to spend less power and area on the clock tree and
the hold buffers. The function, registers, constraints, bench and vectors are
those of 1.1, and ID still reads 0x53474D02. The macro places, the power grid,
its M8 and M9 straps and the feed points under the SoC's bump pads are those
of 1.0 and 1.1, because M8 and M9 are the SoC's. Placement, the clock trees,
the scan order and the routing are new.

Build
-----

``flow/mokolo_sgm_1_2/`` holds the design files of 1.2: settings, floorplan,
power grid, clock trees and threshold recovery. The floorplan and the grid
are those of 1.0, which the 1.2 files read unchanged. ``make r12-final``
makes a source folder ``build/mokolo_sgm_1_2/src`` of links to the patched
1.1 copy, with a flow folder whose design files are those of 1.2, and runs
the stages of the flow library there from the synthesized 1.1 netlist. No
file that the 1.0 and 1.1 builds read changes. 1.0 and 1.1 build at 8
threads, and 1.2 at ``R12_THREADS``, 8 as well. After the hold repair on the
routed wires, a recovery stage moves cells to slower thresholds, and the final
stage of 1.0 follows.

Two settings of 1.2 differ from 1.0 in the stages that it shares. The route
stage repairs setup on the global routes to a margin of 10 ps instead of 0,
because the goal of 1.2 asks for 18 ps of setup slack at SS after sign-off and
should not rest on the 20 to 45 ps that detailed routing gave back in 1.0.
The hold repair on the routed wires routes its changed nets again, and where
the router stops with DRT-1231 (a pin with no access point), the wires of
every net on the register that it names are removed and the route runs
again.

Clock plan
----------

The sinks of ``clk`` are 9,542 flops and the 97 clock gates above 6,751 of
them. The gates drive 3 to 256 flops each: the register-file fill groups
have 256, the write groups 64, and the sequencer's staging and address
groups spread over the die. 2,791 flops are ungated. ``pclk`` has 136 flops,
43 of them behind one gate. The tree is built by a script that finds every
sink by query, from the clock port's net and each gate's output net, and
places each buffer at the centre of what it drives:

=================  ============  ==========================================  ========
Level              Cell          Drives                                      Count
=================  ============  ==========================================  ========
leaf               BUFx6f        up to 24 flops within 36 um                 478
gate or group      ICGx1 to      a gate's leaves, or up to 6 leaves of       97 gates,
                   ICGx8DC,      ungated flops within 50 um                  25 groups
                   BUFx2 to
                   BUFx12f
tap                BUFx12f       up to 8 gates and groups within 120 um      17
trunk              BUFx16f       up to 5 taps, at the middle of their box    4
centre             BUFx16f       the trunk buffers                           1
root               BUFx16f       the centre, 92 um away, and a repeater      1
                                 every 100 um where it is farther
=================  ============  ==========================================  ========

Spans are width plus height of the cluster's bounding box. A leaf carries 24
CLK pins of 0.46 fF and about 50 um of wire, about 20 fF, which a BUFx6f
drives in about 35 ps at SS with a slew under 55 ps, inside the 60 ps limit at
TT. Clusters are cut across the longer side of their box until they meet both
bounds. A gate is sized for the load of its leaf net, taken as 1 fF a leaf
and 0.17 fF a micron of wire: ICGx1 below 5 fF, ICGx3 below 10, ICGx5 below
18, ICGx6p67DC below 26 and ICGx8DC above, so that each takes about 35 ps at
SS. No dummy load is used. The clock nets are estimated with M5's wire values.
A flop is six cells from the port: root, centre, trunk, tap, gate or group,
and leaf.

A gate's own stage, from its CLK pin to its flops, runs from about 25 ps for
one small leaf to over 100 ps for a gate whose flops spread over the die, so
at the taps the first clock their flops early and the second late. Each gate
whose flops land more than 15 ps from the flops' mean is hung on the trunk,
tap or group net within 60 um whose arrival, with the wire and the gate's own
stage, meets the mean, at most two gates to a net. The gate keeps its flops
and its function. Last, each gate and group is sized one step up where its
flops are late by more than 10 ps and one step down where they are early, in
two rounds. The leaves keep their size, because resizing a leaf moves its
siblings too. The trials that led to this plan are in the run record *Clock
plan of release 1.2*.

On the extracted wires the flops spread wider than on placement estimates, so
the tree is trimmed once more after detailed routing, before hold is repaired
on the routed wires. Each step resizes one cell by one size, on the path from
the port to the latest flop (up) or to the earliest (down), choosing the cell
that narrows the spread at SS most, and the trim stops at 52 ps. The 8 ps left
to the target cover the reroute of the resized cells' nets and the hold repair.

The targets over the ``clk`` flops, gated and ungated, are at most 700
buffers and inverters, no dummy loads, a skew of at most 60 ps at SS, and an
OCV cost on the worst setup path at SS below 1.1's 34 ps. The clock gates'
CLK pins are not counted in the skew, since each sits a gate stage and a leaf
stage ahead of its flops. ``pclk`` gets a tree of the same kind, with one tap.

SRAM clock schedule
-------------------

The SRAM clock pins hang on a branch of their own: a hub on the clock port's
net beside the root, a start buffer for each SRAM beside the hub, repeaters
every 100 um and a buffer beside the SRAM's clock pin, all BUFx16f. The
branch skips the trunk, taps, gates and leaves, so the SRAMs are clocked
ahead of the flops.

The offset that the SRAM inputs need is set at FF, where the staging paths
are shortest. A staging flop's data must reach the SRAM pin at least the
SRAM's hold time (50 ps in its view) and the hold uncertainty (8 ps) after the
SRAM's clock, less what the launching clock runs late against it:

    offset_FF >= 50 + 8 - d_min + OCV

The shortest staging path (clock-to-output of the flop and the wire) is about
19 ps at FF. OCV is 5% of the two clock paths beyond the port, about 0.05 x
(166 + 120) = 14 ps, so the offset must be about 53 ps at FF against the
arrival of the staging flops, which the tree keeps near the flops' mean. At SS
the clock cells take 1.8 times their FF delay on this tree (the mean arrival
is 282 ps at SS and 166 ps at FF), so the same branch gives about 95 ps at SS.

The write paths lose the offset at SS. With the SRAM setup time of 50 ps, the
28 ps setup uncertainty and an offset of up to 170 ps (the winner SRAM),
a staging path keeps 941 - 28 - 50 - 170 = 693 ps, against under 150 ps of
flop and wire. The read paths gain the offset in setup and must hold at FF:
the SRAM's data leaves 218 x 0.90 = 196 ps after its clock in the derated
view, so the flops that capture the 1,568 read bits, clocked the offset later,
keep at least 196 - 8 - 10 - 14 = 164 ps less the offset of hold. With any
offset up to 104 ps at FF, no read path needs a hold buffer, and SRAM
outputs are a class of their own in the hold count.

The SRAMs of the side columns' low pair stand farthest from the clock port,
about 290 um away, and their branch takes as long as the flops' trunk. At
the clock-tree stage, on placement wires, they are clocked about 25 and 35 ps
ahead of the flops' mean at FF, against 44 to 65 ps for the other four and
104 ps for the winner SRAM beside the port, so their inputs keep needing hold
cells. On the routed tree of run ``release_1_2`` the seven SRAMs are clocked
32 to 94 ps ahead of the flops' mean at FF, 53 ps on their mean.

Hold
----

Hold buffers are counted by class on the final database by
``scripts/hold_buffers.py``: SRAM inputs, SRAM outputs, scan, flop to flop
and ports. Each class is first fixed at its cause: the SRAM inputs by the
offset above, SRAM outputs by the derivation above, scan by ordering each
chain along the tree (section Clocks and scan), and flop to flop by the skew
target. What remains is repaired after the tree with a 10 ps margin and may
use the kit's HB delay cells, each of which does the work of several BUFx2.
The target is at most 1,500 hold buffers.

Threshold recovery
------------------

After the hold repair on the routed wires, the recovery stage times the
extracted wires and moves a logic cell one step to a slower threshold (LVT to
RVT, SLVT to LVT) when its output, the drivers of its inputs and the outputs
of the cells it drives all have more than 60 ps of setup slack at SS, in up to
three rounds. The neighbours count because a slower twin loads its input nets
a little more and slows the output slew of the cells it drives. It takes a
move back where one of these slacks falls below the setup slack that the
design had before, and stops if setup falls by more than 1 ps. Flops, clock gates, the clock tree's cells and
the hold cells keep their threshold. The swaps keep every footprint and pin,
so the routes stay as they are. Leakage is small at TT, so the stage saves
more at SS, where it is about seven times larger. Cells are not downsized,
because a smaller drive changes the footprint and its nets would have to be
routed again.

Sign-off
--------

Release 1.2 has a sign-off configuration of its own with the locked limits,
the locked goals of 1.2 (power at most 97.0 mW at the workload at TT,
standard-cell area at most 7,200 um2, setup at SS at least +0.018 ns), the
crossing list and allowances of 1.1, and a frozen table that starts from the
final 1.1 database and keeps the ports, pins, pin order and outline. Its
design and synthesized netlist are those of the patched 1.1 copy, and its
``rebuilt`` check compares the views in ``views_1_2/``.

``make signoff`` builds the three releases and runs their sign-offs with
``--record`` in one invocation, two jobs side by side: 1.0 and then its ECO,
1.1, beside 1.2. The 1.2 sign-off waits for the 1.1 layout, which its frozen
table reads. ``make signoff-scripts-1-2`` runs the project's scripts on the
1.2 database, with the clock-plan limits and the hold-buffer target.
