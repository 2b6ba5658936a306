====================
Mokolo-SGM interface
====================

``mokolo_sgm`` takes a matching-cost stream on its west edge and returns a
disparity and confidence stream on its east edge. Both streams are
valid/ready streams on ``clk``. The configuration and status are reached over
APB3 on ``pclk``, which is asynchronous to ``clk``. This document gives what
you see at the ports and registers of release 1.1. The function, the timing
and the reasons behind the rules are in *Mokolo-SGM specification*. Release
1.0 differs only in three places, listed in section Release 1.0.


Ports
=====

Budgets are external delays in mode ``func``, counted from the mean clock
arrival at the block's registers. In mode ``shift`` every port has 4 ns in
and out. Every output of the streams and of APB comes straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 7 12 53

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - 941 ps period
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - clk
     - 470 ps in
     - Core reset, synchronous, active low
   * - ``pclk``
     - in
     - 1
     -
     - 4 ns period
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - pclk
     - 2 ns in
     - APB reset, synchronous, active low
   * - ``cost_valid``
     - in
     - 1
     - clk
     - 612 ps in
     - A cost beat is offered
   * - ``cost_ready``
     - out
     - 1
     - clk
     - 612 ps out
     - The block takes a beat at this edge
   * - ``cost_data``
     - in
     - 56
     - clk
     - 612 ps in
     - Costs of disparities 8k to 8k+7 of chunk k, the cost of 8k+i in bits
       7i+6 to 7i
   * - ``cost_stripe``
     - in
     - 1
     - clk
     - 612 ps in
     - Stripe of the beat
   * - ``cost_row_end``
     - in
     - 1
     - clk
     - 612 ps in
     - Last beat of its stripe's row (chunk 7 of column W-1)
   * - ``dsp_valid``
     - out
     - 1
     - clk
     - 424 ps out
     - A result is offered
   * - ``dsp_ready``
     - in
     - 1
     - clk
     - 424 ps in
     - The consumer takes a result at this edge
   * - ``dsp_data``
     - out
     - 16
     - clk
     - 424 ps out
     - Disparity in bits 5 to 0, zero in bit 6, LOW_CONFIDENCE in bit 7,
       confidence in 15 to 8
   * - ``dsp_stripe``
     - out
     - 1
     - clk
     - 424 ps out
     - Stripe of the pixel
   * - ``dsp_row_end``
     - out
     - 1
     - clk
     - 424 ps out
     - The pixel is column W-1 of its stripe's row
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - 1.6 ns in
     - APB3 control
   * - ``apb_paddr``
     - in
     - 8
     - pclk
     - 1.6 ns in
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - 1.6 ns in
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - 1.6 ns out
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - 1.6 ns out
     - Transfer ends in this access phase
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - 1.6 ns out
     - Transfer refused
   * - ``scan_en``
     - in
     - 1
     - both
     - 0 in ``func``
     - Scan enable, also the SE pin of every clock gate
   * - ``scan_in``
     - in
     - 16
     - both
     - shift only
     - Chain inputs. Chains 0 to 14 are on ``clk``, chain 15 on ``pclk``.
       Unread in RTL.
   * - ``scan_out``
     - out
     - 16
     - both
     - shift only
     - Chain outputs, tied low in RTL

The module header lists the ports in this order: ``clk``, ``rst_n``,
``pclk``, ``presetn``, ``cost_*``, ``dsp_*``, ``apb_*``, ``scan_*``.


Cost stream
===========

A beat is transferred at a rising edge of ``clk`` at which ``cost_valid`` and
``cost_ready`` are both high. ``cost_ready`` comes from a flop and does not
depend on ``cost_valid`` in the same cycle. The producer holds a beat and its
tags unchanged until it is taken, as usual for a valid/ready stream.
``cost_ready`` is low in these cases:

* while the core is in reset, and afterwards until the core has taken a
  commit and a START,
* at a frame end while a commit is pending, once up to three beats of the
  next frame are in the skid buffer, until the commit is taken,
* after a tag mismatch, once up to three beats are in the skid buffer, while
  the sequencer waits for its pipeline to empty,
* when the skid buffer is full, because the output queue is full or the
  sequencer is otherwise held.

Beat order
----------

A pixel is eight beats, chunk 0 (disparities 0 to 7) first. The stripes
alternate pixel by pixel, starting with stripe 0: stripe 0 column x, stripe 1
column x, stripe 0 column x+1. A row holds W columns of each stripe (16W
beats) and a frame H rows. ``cost_row_end`` is 1 on exactly the chunk 7 beat of
column W-1, in both stripes. Frames follow each other with no marker. The
stripe 1 row end of row H-1 ends a frame, and the next beat must be chunk 0 of
stripe 0, column 0 of row 0.

Beats with wrong tags
---------------------

The block checks ``cost_stripe`` and ``cost_row_end`` on every beat against
its own count. A beat whose tags differ sets STATUS.TAG_ERROR and starts a
recovery, given exactly in *Mokolo-SGM specification*, section Stream order
and tags. At the disparity stream you see this:

* every pixel that was complete before the mismatching beat gives its result
  as usual,
* the pixel to which the mismatching beat is counted and every later pixel of
  that row give no result,
* the beats up to and including the next beat with ``cost_row_end`` = 1 and
  ``cost_stripe`` = 1 are taken and dropped,
* the next result is stripe 0, column 0 of the following row, which is
  computed without top predecessors.

A single dropped beat is found within its own pixel. Unless it is the stripe
1 row end itself, the pixel that lost the beat and the later pixels of its row
are the ones missing from the results.


Disparity stream
================

A result is transferred at a rising edge of ``clk`` at which ``dsp_valid`` and
``dsp_ready`` are both high. ``dsp_valid`` does not depend on ``dsp_ready`` in
the same cycle, and once it is high, ``dsp_data``, ``dsp_stripe`` and
``dsp_row_end`` stay unchanged until the result is taken. ``dsp_ready`` may
change in any cycle. Results leave in input order, one per pixel, with the
tags the pixel came in with. A cancelled or discarded pixel gives no result.

============  ==========================================================
Bits          ``dsp_data``
============  ==========================================================
5 to 0        disparity D
6             zero
7             LOW_CONFIDENCE, 1 when the confidence is below CONF_MIN
15 to 8       confidence, saturated to 255
============  ==========================================================

LOW_CONFIDENCE compares the confidence of bits 15 to 8 with the CONF_MIN of
the frame to which the pixel belongs, that is the value that the core took
with that frame's configuration. With CONF_MIN = 0 the bit is always 0, and
the results equal those of release 1.0.

The output queue holds four pixels. The sequencer starts a pixel only when
the queue has room for it, so no result is ever lost or reordered by
back-pressure. A result is offered at most 16 ``clk`` cycles after its
pixel's last beat is taken, or after the result four places ahead of it has
left if that is later. The flag is computed when a result enters the queue and is part
of the queued result, so it stays with its pixel while the result waits, and
a commit that changes CONF_MIN never changes a result that is already queued.


Registers
=========

The APB3 slave has an 8-bit byte address and 32-bit registers. It answers with
zero wait states. ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` come from
flops, and ``apb_pready`` is high in the access phase of every transfer.
Unused bits read 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 7 10 12 51 20

   * - Address
     - Name
     - Access
     - Fields
     - Reset value
   * - 0x00
     - CTRL
     - W, read gives pending bits
     - Write: bit 0 COMMIT, bit 1 START (1 requests). Read: bit 0
       COMMIT_PENDING, bit 1 START_PENDING.
     - 0x0000_0000
   * - 0x04
     - WIDTH
     - RW
     - [7:0] W, 3 to 128
     - 0x0000_0080 (128)
   * - 0x08
     - HEIGHT
     - RW
     - [11:0] H, 1 to 4095
     - 0x0000_0438 (1080)
   * - 0x0C
     - PENALTY
     - RW
     - [7:0] P1, [15:8] P2, with P1 < P2 <= 128. [23:16] CONF_MIN, 0 to
       255.
     - 0x0000_780A (P1 = 10, P2 = 120, CONF_MIN = 0)
   * - 0x10
     - STATUS
     - R, bit 0 W1C
     - bit 0 TAG_ERROR (sticky), bit 1 CONFIGURED, bit 2 RUNNING, bit 3
       CORE_ACTIVE
     - 0x0000_0000, then bits 1 to 3 follow the core
   * - 0x14
     - ID
     - R
     - 0x53474D02
     - 0x53474D02

WIDTH, HEIGHT and PENALTY are shadow registers. They take effect only after
COMMIT, which copies all three, and the core takes the copy between frames.
Reading them returns the shadow values, not the ones the core uses.

A PENALTY write sets P1, P2 and CONF_MIN together. Every CONF_MIN value is
legal, but a write that is refused for its P1 or P2 leaves CONF_MIN unchanged
as well. To change CONF_MIN alone, write it with the P1 and P2 that PENALTY
reads back.

COMMIT_PENDING and START_PENDING read 1 from the write of the request until
its four-phase handshake has ended. A pending bit that clears does not tell
whether the request was used, and CONFIGURED and RUNNING tell that.
CONFIGURED is set when the core has taken a commit, RUNNING when it has
consumed a START, and both are cleared only by a core reset. CORE_ACTIVE is 1
while the core is out of reset. These three are synchronized from ``clk`` and
lag the core by up to three ``pclk`` cycles, counted to the edge that starts
the access phase. After ``presetn`` rises, they may read 0 in an access whose
setup phase starts within the first four ``pclk`` cycles. A mismatch sets
TAG_ERROR within eight ``pclk`` cycles after its beat leaves the skid buffer.

A transfer is refused with ``apb_pslverr`` = 1, and no register changes, in
these cases:

==========================================  ===================================
Case                                        Refused accesses
==========================================  ===================================
``apb_paddr[1:0]`` is not 0                 read and write
Address 0x18 to 0xFC                        read and write
ID                                          write
WIDTH with W outside 3 to 128               write
HEIGHT with H outside 1 to 4095             write
PENALTY with P1 >= P2 or P2 > 128           write
CTRL with COMMIT while COMMIT_PENDING       write
CTRL with START while START_PENDING         write
==========================================  ===================================

A CTRL write with both bits set is one request of each, and it is refused as
a whole if either is refused. A CTRL write of 0 is accepted and does nothing.
A write of STATUS is accepted, and only a 1 in bit 0 has an effect. On a
refused read ``apb_prdata`` has no meaning. The range checks look only at the
field, so a WIDTH write of 0x103 sets W = 3.

Software must not start an APB transfer while ``presetn`` is low. A setup
phase in the first cycle after ``presetn`` rises is served as usual.


Resets at the ports
===================

Each reset is synchronous to its own clock and must be held low for the
minimum time given in *Mokolo-SGM specification*, section Resets. A domain is
in reset in every cycle after an edge that samples its reset low.

* ``cost_ready`` and ``dsp_valid`` are low in every cycle in which the core
  is in reset. No cost beat and no result is transferred in such a cycle.
* ``apb_pready`` is low in every cycle in which the APB logic is in reset, so
  no APB transfer completes in such a cycle.
* A reset of one domain leaves the other running. A core reset alone empties
  the pipeline and clears CONFIGURED and RUNNING, and the registers keep their
  values. An APB reset alone returns the registers to their reset values
  (CONF_MIN = 0), and the traffic goes on with the core's configuration, its
  CONF_MIN included.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - APB write of WIDTH, HEIGHT or PENALTY during a pending commit
     - The write is accepted and changes the shadow register. The pending
       commit carries the values copied at its COMMIT write, CONF_MIN
       included. The new value waits for the next COMMIT.
   * - PENALTY write with a new CONF_MIN and P1 >= P2 or P2 > 128
     - Refused with PSLVERR. P1, P2 and CONF_MIN keep their values.
   * - COMMIT while a commit is pending
     - Refused with PSLVERR and nothing changes, START in the same write
       included.
   * - COMMIT against a frame boundary
     - The commit is taken at the first frame boundary, after the request
       reaches the core, at which the pipeline is empty. If the core sees the
       request before it accepts the frame's last beat, it takes up to three
       beats of the next frame into its skid buffer and holds the rest
       (``cost_ready`` low), waits for its pipeline to empty and takes the
       commit. If the request arrives after that beat and after the next
       frame's first beat has been taken, the next frame runs with the old
       configuration and the commit is taken at its end. Which of the two
       happens is free for a COMMIT whose write completes within four
       ``pclk`` cycles of the frame's last beat or of the next frame's first
       beat. A configuration never changes within a frame, so all pixels of
       a frame are flagged against one CONF_MIN.
   * - COMMIT that changes CONF_MIN while results of the old frame are still
       queued (``dsp_ready`` low)
     - The core waits for its pipeline, not for the queue, so it may take the
       commit while old results wait. They keep the flags computed with the
       old CONF_MIN and leave first, in order. Every pixel of the frames
       after the commit is flagged with the new value.
   * - COMMIT while no frame is open (after a core reset, or when the
       stream has stopped at a frame end)
     - Taken as soon as the request reaches the core.
   * - COMMIT and START in one write, or START before the first COMMIT
     - Both are accepted and the order in which the core takes them is free.
       ``cost_ready`` rises once both have been taken.
   * - START against a core reset
     - A START taken before the reset is undone by it (RUNNING = 0). A START
       whose request the core sees while it is in reset is acknowledged and
       discarded. A START written while ``rst_n`` is low may be discarded or
       taken just after the reset, and the order is free, so software writes
       START only after CORE_ACTIVE reads 1. A START written after ``rst_n``
       has risen is always taken.
   * - COMMIT against a core reset
     - As for START. A pending commit that the core had not yet taken is
       discarded, CONFIGURED is 0 after the reset, and software commits
       again.
   * - START while running
     - Consumed with no effect. START_PENDING clears when the handshake ends.
   * - START while START_PENDING
     - Refused with PSLVERR.
   * - APB reset alone while the core runs with CONF_MIN above 0
     - PENALTY reads 0x0000_780A, and the core keeps its CONF_MIN, so
       the flags of later results are as before. A later COMMIT copies the
       shadow values, so write PENALTY again before it, or the frames after
       that commit are flagged against CONF_MIN = 0.
   * - APB reset during a pending commit
     - The request is dropped. If the core had already taken it, it stands.
       The core runs with either the old or the committed configuration,
       CONF_MIN included, never a mix, and you cannot tell which from
       CONFIGURED. Write the shadow registers and COMMIT again to be sure.
   * - APB reset during a pending START
     - As for a commit. RUNNING shows whether the core took it.
   * - Tag mismatch whose beat is itself the stripe 1 row end
     - The beat is dropped and the recovery ends with it. The next beat is
       taken as stripe 0, column 0 of the next row.
   * - Tag mismatch on a stripe 0 row end, or before the stripe 1 row end of
       the same row
     - Beats are dropped up to and including the stripe 1 row end of that
       row, and the block continues with the next row.
   * - Tag mismatch where the stripe 1 row end was lost (the expected row-end
       beat does not carry ``cost_row_end``)
     - Beats are dropped through the stripe 1 row end of the following row,
       so that row gives no results. The block then numbers rows one behind
       the producer, and row 0 of later frames is one row late. A core reset
       and a restart at a frame start restore alignment.
   * - Tag mismatch in row H-1
     - The frame ends with the recovery, and a pending commit is taken there.
       The next row is row 0 of the next frame. A COMMIT that arrives while
       the recovery waits for its pipeline may be taken before or after the
       next frame.
   * - A new tag mismatch while software writes 1 to TAG_ERROR
     - The order is free, and TAG_ERROR may read 0 or 1 afterwards. A mismatch
       reported after the clear has taken effect sets it again.
   * - Tag mismatch against a core reset
     - A mismatch in the last few cycles before the reset may not reach
       TAG_ERROR.
   * - Cost beat transferred at the edge that first samples ``rst_n`` low
     - The beat is dropped with the rest of its frame. The producer restarts
       at a frame start after COMMIT and START.
   * - Result transferred at the edge that first samples ``rst_n`` low
     - The result has left the block. Results still queued are lost.
   * - Core reset alone while the core runs with CONF_MIN above 0
     - Queued results are lost with their flags. PENALTY keeps its value,
       CONF_MIN included, and the commit that must follow the reset reloads
       the core's CONF_MIN from it. No result leaves between the reset and
       that commit.
   * - APB write completing at the edge that first samples ``presetn`` low
     - It may be lost. A COMMIT or START in it behaves like a request pending
       at an APB reset.
   * - ``dsp_ready`` low with a full output queue
     - No new pixel starts. The pixels already started finish into the
       queue, and ``cost_ready`` falls when the skid buffer is full. When
       ``dsp_ready`` rises the results leave in order and the stream resumes.
       Nothing is lost or repeated, and each result keeps its flag.
   * - APB access in the first cycle after ``presetn`` rises
     - Served with zero wait states. Reads return reset values, and STATUS
       bits 1 to 3 may still read 0.
   * - Cost beat offered in the first cycle after ``rst_n`` rises
     - Not taken. ``cost_ready`` stays low until the core has taken a commit
       and a START after the reset, and the beat waits.
   * - APB access in the first cycle after ``rst_n`` rises
     - Served as usual, since the APB logic was not in reset. A CTRL write
       then reaches the core after its reset and is taken, unless a request
       of the same kind from before the reset is still pending, in which case
       it is refused with PSLVERR.


Starting the block
==================

After both resets, at power-up:

1. Wait until STATUS.CORE_ACTIVE reads 1.
2. Write WIDTH, HEIGHT and PENALTY. The reset values give W = 128, H = 1080,
   P1 = 10, P2 = 120 and CONF_MIN = 0, which flags no pixel.
3. Write CTRL = 0x1 (COMMIT) and poll until CTRL reads 0 and
   STATUS.CONFIGURED reads 1.
4. Write CTRL = 0x2 (START) and poll until STATUS.RUNNING reads 1.
5. The producer sends from row 0 of a frame. It may offer its first beat
   earlier, and the beat waits.

You can write steps 3 and 4 as one write of CTRL = 0x3.

After a core reset alone:

1. Wait until STATUS.CORE_ACTIVE reads 1 and CTRL reads 0.
2. The shadow registers still hold their last values, CONF_MIN included.
   Write them only if the configuration must change.
3. Write COMMIT and START as in steps 3 and 4 above.
4. The producer restarts at row 0 of a frame. The results of the interrupted
   frame that had not left the block are lost, so that frame must be sent
   again.

After an APB reset alone, the core goes on with its own configuration and
RUNNING stays set. The shadow registers hold their reset values and TAG_ERROR
is clear. No START is needed. If a commit was pending when ``presetn`` fell,
write the shadow registers and COMMIT again, and the commit is taken at the
next frame boundary. Any later COMMIT copies the shadow registers, so write
all of them again before it, PENALTY with its CONF_MIN included.


Release 1.0
===========

Release 1.0 has the same ports, streams, registers and rules as release 1.1,
with these three differences:

======================  ===========================================  ==============================
Item                    Release 1.1                                  Release 1.0
======================  ===========================================  ==============================
PENALTY bits 23 to 16   CONF_MIN, read and write, reset value 0      read 0, ignored on write
``dsp_data[7]``         LOW_CONFIDENCE                               0
ID                      0x53474D02                                   0x53474D01
======================  ===========================================  ==============================

The rows of section Where requests meet that concern CONF_MIN or the flag do
not apply to 1.0, and the other rows hold for both releases.
