Memory rate of the 133.33 MHz grade on a one-line scroll at 1080 rows
=====================================================================

At 133.33 MHz a 120 Hz frame lasts 1,111,111 cycles. A one-line scroll of
a 1920x1080 screen moves 1064 rows, and verifying them reads 1,021,440
beats on ``mem_`` (both rectangles, four pixels a beat), 92% of the
frame's cycles. The expectation was that below that rate the verify queue
backs up, the four frame contexts fill and the pixel input holds a start
of frame. We ran the RTL at the 120 Hz cadence against memories of several
sustained rates to find the rate at which the cadence holds and the rate
at which the whole moved area is verified.

The bench
---------

``tb/mwd_scroll_tb.sv`` drives ``ketch_mwd`` from *Ketch-MWD interface*
and makes its content as it runs. A page of text lines 16 rows tall is
drawn from a hash of line and column: each glyph takes an 8x16 cell and is
drawn from up to 22 strokes between nodes, one glyph in eight is a space,
and the ink takes one of six colours. Frame N shows the page from line N
on, so every frame is the one before it scrolled up by a line. The frames
live in four buffers (``FB_COUNT`` 1), and the memory answers from the
frame that each buffer holds.

A start of frame is offered every 1,111,111 cycles and the frame's beats
follow back to back, two pixels a cycle, with nothing between frames. The
memory is an AXI4 read slave with a latency of 40 cycles and up to 16
bursts outstanding. Its data channel gives a beat only with a beat of
credit, which grows by the rate (``+mem_rate``) every cycle, and an idle
memory saves no more than one beat. The record sink is always ready.

The run fails, with a ``FAIL`` line, a nonzero exit and ``RESULT FAIL``,
when:

* a start of frame is held, that is, more than the two stall cycles of a
  frame boundary pass before the frame's third beat is taken (the input
  buffer takes the start of frame and one beat before ``pix_tready``
  falls),
* a start of frame cannot be offered on its cadence cycle,
* capture of frame N begins while frame N-3 or N-4, which read its buffer,
  has not sent its frame-end record (*Ketch-MWD integration notes*,
  section "Software"),
* a burst reads outside every frame, or the frame-end records arrive out
  of order or not at all.

A held start ends the run. Every frame-end record prints a ``FRAME`` line,
and the run ends with the eleven counters and these figures: the read
beats of each frame (counted between frame-end records) from frame 1 on,
the worst lag of a frame-end record behind its frame's last beat, the most
frames in flight at a start of frame, and the frames whose records dropped
at the verify queue.

Two setups
----------

With the sustained workload's settings (``CLOSE_ROWS`` 0x40, ``JOIN_GAP``
0x20) on plain paper the detector never presents the moved area as a few
rectangles. Each tracker sees at most a sixteenth of the tiles as hits, too far
apart to join, and on plain paper the glyphs hash alike when shifted by
two columns and one row, which gives false records. About 400 records a
frame leave the merge (6,107 in 15 frames), and even with a memory at the
full rate the verify queue drops 39% of them, while the compare rejects
1,733 of the 3,742 that it reads. We kept that setup
(``SCROLL_SETUP=workload``) and added one in which the moved area reaches
the verifier whole (``SCROLL_SETUP=area``, the default): the same text on
paper whose colours vary in their two low bits from pixel to pixel, which
removes most false records, and ``TRACK`` 0xC0FF (``CLOSE_ROWS`` 255,
``JOIN_GAP`` 192), under which the trackers join their hits. The merge
then sends some 16 records a frame, which cover the moved area with some
overlap.

How it was run
--------------

.. code-block:: sh

   make scroll-120hz MEM_RATE=1.0 SCROLL_FRAMES=40
   make scroll-120hz MEM_RATE=0.93 SCROLL_FRAMES=16     # also 0.7, 0.6 and 0.5, and 0.85 with 12 frames
   make scroll-120hz SCROLL_SETUP=workload MEM_RATE=1.0 SCROLL_FRAMES=16     # also 0.85, 0.6, 0.4 and 0.25

Each run builds the RTL with the kit's SRAM model in the simulator on four
threads and writes ``build/scroll/scroll_<setup>_<rate>_<frames>.log``.
The target prints the run's summary lines and fails unless the log ends
in ``RESULT PASS``. A frame takes 28 to 39 s, so a 16-frame run takes 8 to
11 minutes and the 40-frame run at 1.0 took 28 minutes (1,664 s).

Results
-------

With the moved area verified (``SCROLL_SETUP=area``):

=====  ======  ============  ========  ==========  =========  =============  ======
rate   frames  read beats    of the    worst lag,  most in    records        result
               a frame       frame     frames      flight     dropped
=====  ======  ============  ========  ==========  =========  =============  ======
1.0    40      1,094,936     0.985     0.987       1          38 of 618      PASS
0.93   16      989,861       0.891     1.108       2          40 of 248      PASS
0.85   12      911,546       0.820     1.533       2          44 of 178      PASS
0.7    16      723,957       0.652     1.727       2          103 of 248     PASS
0.6    16      668,248       0.601     2.595       3          126 of 248     FAIL
0.5    7       1,038,742     0.935     3.514       4          59 of 91       FAIL
=====  ======  ============  ========  ==========  =========  =============  ======

Read beats are the mean of the frames that ended, from frame 1 on, and
"of the frame" is that mean over 1,111,111. The run at 0.5 stopped at the
held start of frame 7, with frames 0 to 3 ended. The lag is counted from a
frame's last beat to its frame-end record. At 0.6 the capture of frames 5
and 6 began with three frames in flight, so each rewrote the buffer of a
frame still being verified. At 0.5 the same happened to frames 5 to 7, and
the start of frame 7 was held:

.. code-block:: text

   FAIL frame 5 overwrites buffer 1, which frames 1 and 2 read, with frames 2 to 4 in flight (cycle 5555555)
   FAIL frame 6 overwrites buffer 2, which frames 2 and 3 read, with frames 3 to 5 in flight (cycle 6666666)
   FAIL frame 7 overwrites buffer 3, which frames 3 and 4 read, with frames 3 to 6 in flight (cycle 7777777)
   FAIL start of frame 7 held for 496391 cycles with 4 frames in flight (cycle 8274171)
   FIGURE worst_backlog 3904033 cycles from the last beat of frame 3 to its frame-end record (3.514 frames)
   FIGURE most_frames_in_flight 4 at a start of frame
   RESULT FAIL: 4 failures at 0.5000 beats a cycle

At the full rate, over 40 frames:

.. code-block:: text

   COUNTER RECORD_DROPS 38
   COUNTER RECORDS_SENT 494
   COUNTER RECORDS_REJECTED 86
   FIGURE verify_beats_per_frame 1094936 (frames 1 to 39, least 1021488, most 1195024)
   FIGURE verify_beats_per_cadence 0.9854
   FIGURE worst_backlog 1096942 cycles from the last beat of frame 20 to its frame-end record (0.987 frames)
   FIGURE backlog_growth -115 cycles a frame
   FIGURE most_frames_in_flight 1 at a start of frame
   FIGURE frames_with_record_drops 19 of 40
   FIGURE read_beats 42702515 in 42702515 cycles with a beat due (1.0000 a cycle), normal records 494
   RESULT PASS: every start of frame on its cadence cycle at 1.0000 beats a cycle

With the sustained workload's settings (``SCROLL_SETUP=workload``, 16
frames, 6,107 records leave the merge in each run):

=====  ============  ========  ==========  =========  =============  ======
rate   read beats    of the    worst lag,  most in    records        result
       a frame       frame     frames      flight     dropped
=====  ============  ========  ==========  =========  =============  ======
1.0    833,814       0.750     0.472       1          2,365 (39%)    PASS
0.85   747,522       0.673     0.690       1          2,698 (44%)    PASS
0.6    599,489       0.540     0.609       1          3,340 (55%)    PASS
0.4    423,305       0.381     0.997       1          4,112 (67%)    PASS
0.25   278,883       0.251     1.642       2          5,036 (82%)    PASS
=====  ============  ========  ==========  =========  =============  ======

The rate the grade needs
------------------------

A fully detected one-line scroll reads 1,094,936 beats a frame at the full
rate, the mean of frames 1 to 39 (1,021,488 to 1,195,024). That is 7% more
than the area's 1,021,440, because the merged records overlap and a few
false ones are read too, and 0.985 of the frame where the area alone gives
0.919. The read master took a beat in every cycle in which the memory had
one due, so the port itself keeps up with the memory. Even at one beat a
cycle a frame-end record trails its frame by up to 0.99 frames, and the
verify queue drops 38 of the 618 records (6%), in 19 of the 40 frames.
Reading those too would take about 1.05 beats a cycle, if they are of the
mean size of the records that were read (73,600 beats).

The grade therefore needs the port's full rate, one 16-byte beat every
cycle sustained on ``mem_`` (2.13 GB/s at 133.33 MHz), and it has no
margin there. Below the full rate the block does not hold the pixels but
drops records at the verify queue: 16% at 0.93 and 25% at 0.85. The
cadence holds with four buffers down to 0.7, where 42% of the records
drop. At 0.6 capture rewrites buffers still being verified, and at 0.5 the
contexts fill and a start of frame is held, which is the failure that was
expected below 0.92.

Cause
-----

The verify queue's admission rule, not the contexts, sets how far
verification can fall behind. A record enters only while more places are
free than there are frames whose end is not queued, so every frame in
flight takes a place, and a frame's 16 records do not fit while the last
frame's are still queued. The queue then drops records and the backlog
stays bounded. The contexts fill only when the admitted records hold more
than about three frames of reads, which took a rate of 0.5 with records
of some 74,000 beats. With the workload's settings the records are small
and many, the queue drops 39% of them even at the full rate, and no rate
down to 0.25 held a start.

With three buffers (``FB_COUNT`` 0) capture of frame N rewrites the buffer
that frame N-2 reads as its previous frame, so two frames in flight are
enough to corrupt a compare. The area setup had two frames in flight at
every rate from 0.93 down, and at the full rate the latest frame-end
record came only 88,480 cycles before capture of the frame two later
began, so the grade needs four buffers as well as the full rate.

Not checked
-----------

Only the RTL was run, in the four-state simulator, and no netlist. The
record sink was always ready, and the memory's latency was fixed at 40
cycles with 16 bursts outstanding. A fabric with a longer latency or fewer
bursts outstanding was not tried. Three buffers were not run, only
reasoned above. Records were not compared with the model, and the 16
records a frame of the area setup depend on its ``TRACK`` and paper grain.
The 40-frame run was made at 1.0 only. The other rates ran 12 or 16
frames, which was enough to show the backlog bounded (the lag did not
grow over the second half of any passing run) but not to rule out a rare
worse frame. The 120 MHz grade was not run at 120 Hz.
