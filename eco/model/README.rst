Reference model
===============

``mwd_model.py`` is the reference model of Ketch-MWD. It was written from
*Ketch-MWD specification* and *Ketch-MWD interface* alone, without the RTL.
The fields of release 1.2 follow the definition of that change and agree with
the RTL patch in ``eco/rtl/top``.
It takes frames of 24-bit pixels and gives, frame by frame, the records the
block sends and the end values of its counters. ``gen_cases.py`` builds the
bench cases in ``tests/cases`` from it, and ``test_model.py`` checks it on
hand-worked examples. Both need only Python 3.11 and NumPy.

This copy is the model of release 1.2. It lies in ``eco/model`` and
``make eco-source`` lays it over release 1.1's ``model/``, as it lays
``eco/tests/cases`` over ``tests/cases``. Release 1.2 changes two fields of
the window hash W, on both lanes and for lookups and inserts alike:

=============  ==============================  ==============================
field          release 1.1                     release 1.2
=============  ==============================  ==============================
anchor test    W[31:30] = 0                    (W[31:30] XOR W[20:19]) = 0
bank           W[2:0]                          W[2:0] XOR W[13:11]
partition      bank[2:1]                       bank[2:1]
=============  ==============================  ==============================

Bucket (W[11:3]), tag (W[27:12]), generation, equal-hash suppression and the
flat rule keep their release 1.1 definitions. Note that W[13:11] lies inside
the bucket and tag fields. ``window_fields()`` is the one place in the model
and the generator that derives the anchor test, bank and partition from W.
``FIELDS = "1.1"`` gives release 1.1's fields and is used only to compare
the releases and to see the generator's checks fail.

What the model computes
-----------------------

A frame goes through the model in the order of the specification, and every
step is bit-exact. The model computes the digests, the column and window
hashes, degenerate columns, flat windows, anchors and equal-hash suppression.
From these it derives the lookups and inserts with their bank, bucket, tag
and generation. The hash table holds both entries of all 4,096 buckets and
applies the insert rules for ambiguous entries, replaced old generations and
dropped inserts. Lookup hits that are neither ambiguous nor static become
candidates with their displacement and their box clipped to the 1024-pixel
grid. Four trackers of ``RECORDS`` = 15 records, the value the RTL is built with, and the merge of 8 slots
cluster the candidates. The compare then checks every record that leaves the
merge against the previous frame. The output is the normal records, the
frame-end record and the counters ``FRAMES``, ``INSERT_DROPS``,
``CANDIDATE_DROPS``, ``MERGE_BYPASSES``, ``RECORDS_SENT`` and
``RECORDS_REJECTED``.

We apply the scrub pass at the start of each frame. Every insert and lookup
of a frame treats entries two or more generations old as empty, so the
table's outcome is the same as with the hardware's pass spread over the
frame.

Order of events
^^^^^^^^^^^^^^^

The table is exact whatever the timing, because each bank serves its queue
in raster order. The trackers and the merge see events in an order set by
timing, so the model uses raster order for them:

* candidates by window position, lane 0 before lane 1 and bank 0 before
  bank 1;
* at each row, merge slots passed by the raster close first, then tracker
  records passed by the raster, then the row's candidates arrive;
* records closing together reach the merge one at a time, partition 0 to 3
  in turn, lowest record number first;
* at the frame end the trackers close all records, and the merge takes them
  before it closes its slots.

A separate cycle estimate checks whether a case's result depends on that
order. It serves each bank's queue with 1 cycle for a lookup, 4 for an insert
and 3 for a scrub step taken in an idle cycle, and it delivers candidates to
the trackers 6 cycles after the window hash. The trackers then take one
candidate a cycle, and the merge takes one record a cycle in turn. We rerun
the trackers and the merge with random extra delays of up to 48 cycles per
bank and with every start position of the merge's turn. A case gets compare
mode 0 only when every such order gives the same records. Where content was
random, the generator tries content seeds in turn until this holds and the
case still makes its point. Where no seed would do, a case gets mode 1 with
twice the largest coverage difference seen as its tolerance, or mode 2 when
that exceeds 50%.

Counters that depend on timing are written as FFFFFFFF. This applies to
``CANDIDATE_DROPS`` and ``MERGE_BYPASSES`` when any order changes them, and
to ``RECORDS_SENT`` and ``RECORDS_REJECTED`` when the records change. The
generator gives ``RECORD_DROPS`` = 0 only while the verify queue cannot hold
more than 12 records. This bound assumes records read one after another at a
memory latency of 40 cycles, and it leaves room for four frame ends. It gives
``STALL_CYCLES`` = 0 only while no bank queue holds more than 6 waiting
requests.

What the bench must share
-------------------------

The frames of ``frames.hex`` are streamed in order, and each takes the next
frame number from 0 after ``rst_n``. Frame N is expected in buffer
N mod ``FB_COUNT``.

A case may change the frame size and the tracking settings between frames.
Words 10 to 19 of ``config.hex`` hold up to five changes of two words each.
The first word is a ``FRAME_SIZE`` value (``HEIGHT`` in [26:16], ``WIDTH``/16
in [6:0]) with the number of the first frame it applies to in [31:27]. The
second is the new ``TRACK`` value. A pair of zeros is no change.
``frames.hex`` holds every frame at its own size, and the model applies each
frame's ``CLOSE_ROWS`` and ``JOIN_GAP`` to that frame alone, as the block does
with the copy it takes at the start of frame.

Word 20 of ``config.hex`` asks the bench to check that records leave in time.
It holds the first frame the check applies to in [31:27] and a number of rows
in [15:0], and 0 turns the check off. From that frame on, every record of the
model's must have been received by the time the pixel input has taken row
y1 + ``CLOSE_ROWS`` + 32 + rows of its frame, where y1 is the record's bottom
row. That is the row at which its merge slot closes, plus room for the
compare. Records due after the frame's last row are not checked. We set the
word only for frames whose records the verifier can take at once.

``STALL_CYCLES`` = 0 assumes that the source raises ``pix_tvalid`` only
after the table clear that follows ``rst_n`` has finished (``pix_tready``
high or ``STATUS`` bit 16 clear). The clear's 512 cycles are not in the
model.

Cases in compare mode 2 still carry the model's figures:

============  ================================================================
case          contents of expect.hex and counters.hex
============  ================================================================
reset_ctl     Frames 0 and 1 as streamed around ``rst_ctl_n``, and frame 2
              as if it were numbered. Frame 2 repeats frame 1, so it sends no
              record whether it is ignored or numbered. Its rejects differ,
              and ``RECORDS_REJECTED`` is not checked.
backpressure  All records of all twelve frames. The block sends a subset,
              and the remaining records are counted in ``RECORD_DROPS``.
              The last six frames repeat the sixth and send no record.
framing       No records. ``FRAMING_ERRORS`` = 4 is for one short line, one
              long line, one early start of frame and one out-of-range size.
              No window of one frame matches a tile of another, so no record
              can appear however the frames are cut.
wide_text     All records of both frames. The verify queue cannot take every
              record of a full-width scroll, so the block drops some and
              ``RECORD_DROPS``, ``RECORDS_SENT`` and ``RECORDS_REJECTED`` are
              not checked. The case is for the load of the banks, and
              ``STALL_CYCLES`` = 0 is checked.
============  ================================================================

The reset_core case holds the three clean frames streamed after the last
``rst_n``, and its counters are those of these frames, since ``rst_n`` clears
them. Its third frame finds entries that the second frame inserted, which the
table also held before the reset, so its records are right only when the clear
after ``rst_n`` has emptied the table.

Cases
-----

Each case's ``config.hex`` opens with a line on its content. The predicted
records are listed with comments in ``expect.hex``.

============  ==========  ====  ============================================
case          frames      mode  point
============  ==========  ====  ============================================
workload      2, 256x160  0     dense text scrolled by one line
reset_core    3, 128x64   0     a window moved by (13, 7) and back
reset_ctl     3, 128x64   2     text scrolled by one line
framing       6, 64x32    2     random pixels
backpressure  12, 128x96  2     six sprites moved every frame, then six
                                equal frames
drag          3, 192x128  0     bordered window over a flat desktop, and
                                an icon whose hash is 0
repeat        2, 256x160  0     ambiguous wallpaper and labels, a full
                                bucket
gradient      2, 256x128  0     grey bands, one request a row
panes         2, 256x160  0     two records, a static line, a corner window
buffers       5, 128x96   0     text scrolled every frame, three buffers
small         48          0     tile swaps and aliasing traps in 32x16,
                                a crowd of moved tiles in 192x1152, a lone
                                moved pixel in 64x256, records that meet
                                x = 1024 in 1056x32, a bank whose scrub
                                pass lags its pair's, and a bank queue that
                                every request waits in
idle          1, 128x64   0     one frame of text
wide_text     2, 1920x96  2     three lines of text below a uniform area,
                                scrolled up by 4 rows
wide_stripes  2, 1920x48  0     white and black stripes of period 2 with a
                                blue rule every 8 rows, scrolled up by 4
wide_dots     2, 1920x48  0     a black dot every 8 pixels on white,
                                scrolled up by 4
============  ==========  ====  ============================================

The text is drawn with a procedural font of 72 glyphs, generated from a fixed
seed as anti-aliased strokes. In the panes, buffers and reset_ctl cases every
glyph pair on the grid was chosen to be an anchor, so that each pane gives
dense hits. The small case runs fourteen 32x16 frames, then two 192x1152 frames
with ``CLOSE_ROWS`` 0x38 and ``JOIN_GAP`` 0x10. The second of these is a frame
of generation 3. Its 100 tiles are random anchors, each chosen for the partition
that its hash selects, and are placed so that the trackers' records are
numbered as the layout in ``gen_cases.py`` says. Some tiles move together:
groups that grow a record to the right, down, or down and to the left, two
tiles 16 pixels apart (joined only with ``JOIN_GAP`` bit 4), a tile more than
``JOIN_GAP`` below another, motions split over two partitions followed by rows
with no request at all, records just above and below y = 1024, and two tiles
that share a bucket of an even bank. A band at row 576 opens all 15 records in
partitions 0 and 1, and six tiles at row 0, all in bank 6, are looked up while
the banks still scrub, so that their requests wait in one queue.

Frames 16 and 17 of the small case are 64x256 with ``CLOSE_ROWS`` 4 and
``JOIN_GAP`` 0, on a background whose digest is 0, so every window without a
marked pixel is flat. A window that holds one pixel hashes to that pixel's
digest rotated by 2r + i, where (i, r) is the pixel's place counted from the
window's bottom-right corner. A grey pixel (level 242, digest 0x35) moves by
(21, 37). The window with it in its top-left corner rotates the digest by 45,
so W = 0x0006A000, which passes the new anchor test only because the digest
is below 0x40. Release 1.1's white mark (digest 0xDC) fails it. That window is
the last one that holds the pixel, so its lookup is the frame's last request
and its candidate reaches the tracker of partition 2 (bank 4) with no record
open. The move is odd, so the hit is an insert on lane 1 found by a lookup on
lane 0. Seven more windows share its rotation class, hit the same
tile and give records that the compare rejects, and ``CLOSE_ROWS`` is small
enough that these have left before the true candidate arrives. Config word 20
then requires its record within 96 rows of its merge close, which leaves about
50 rows of margin and fails if the record waits for the frame's end.

Frames 18 and 19 are 1056x32. Six tiles of partition 0 open five records, the
fifth right of x = 1024, and the sixth candidate arrives a row later left of
that line while all five are open. Two tiles of partition 1 move together by
(501, 16) across x = 1024. Their record is cut at x = 1024, so its source
starts in lane 3 of a memory beat while its destination starts in lane 0, and
each row spans more than one compare group. Any record that the grid does not
cut has its source on the 16-pixel grid, because every hit window's source
box is a tile, so only such a cut reaches that path of the compare.

Frame 20 is 512x176 and holds 352 tiles whose hashes all select bank 0 of
partition 1, so that bank stores entries of one generation in about half its
buckets. Frames 21 to 23 are 48x16: a blank frame, three tiles of bank 1 of
the same partition, and the same three tiles in another order. In frame 22
the scrub pass of bank 0 must empty every one of those buckets and takes some
250 cycles longer than the pass of bank 1. Each small frame's end marker
waits for its pass, so bank 1 passes its marker of frame 22 long before
bank 0 does. The three hits of frame 23 then wait behind it in the output
buffer of bank 1, which holds four entries when the two markers leave
together.

Frames 24 to 45 repeat one 48x16 frame with two grey pixels on the background
of digest 0. Under the new bank field, rotations 0 and 11 of one digest always
share a bank, so no grey reaches a bank through one rotation alone. Each grey
is instead chosen for its place (13, 1) or (29, 1), so that exactly one of its
windows reaches bank 1 of partition 0, at an odd x. That bank then receives
exactly two lookups a frame, both on lane 1, and the frame's end marker on
lane 0. The scrub pass is longer
than such a frame, so every request waits in that bank's queue, whose 16
places move on by three a frame. As three and 16 share no factor, every place
in turn takes a lane-1 lookup where an end marker stood 16 pushes before, from
whatever place the frames start. Frames 46 and 47 then move three tiles of
that bank, whose records need the bank's end markers to pair with those of
bank 0.

The drag case carries a static icon built to hash to 0, the hash of every
uniform window.

The generator checks that each case reaches the corners it was built for,
and stops after a case with every missed corner listed and no files written.
In the small case these are: every tile of the 32x16 frames is an anchor and
the swaps send their records; the crowd's tiles are anchors of their chosen
partition and bank, the colliding pair shares a bucket of an even bank, and
partitions 0 and 1 each open all 15 records; the lone mark is an anchor, is
the last request of frame 17, forms its record there with no record of its
partition open, and hits across the lanes; the 1056x32 frames give partition 0
six open records, one right of x = 1024, and the move by (501, 16) is sent as
one record cut at x = 1024 with its source in lane 3; the 512x176 frame leaves
at least 300 entries in bank 0 of partition 1 and none in its bank 1, and the
three tiles of frame 23 hit in bank 1; every grey frame gives the queue's bank
two lane-1 lookups that all wait, the queue ring wraps through all 16 places,
and the last frame's tiles hit in that bank. In the drag case every lane-0
lookup of a window inserted on lane 1 and moved by (37, 21) must hit. The
three full-width cases must have a stall estimate of 0 and no bank queue with
more than 6 requests waiting, wide_text must keep every bank within 1.5 times
the mean number of lookups a frame, and every textured window of wide_stripes
must hash to 0x55555555 or 0xAAAAAAAA and be no anchor.

Under the new fields the workload case's content search stops at variant 11,
where release 1.1 took variant 0, so its text differs from release 1.1's
sustained run.

Running it
----------

.. code-block:: sh

   python3 eco/model/test_model.py
   python3 eco/model/gen_cases.py
   python3 eco/model/gen_cases.py --only drag --out /tmp/cases
   python3 eco/model/gen_cases.py --only small --check-fields 1.1 --out /tmp/cases
   python3 eco/model/gen_cases.py --fullscreen
   python3 eco/model/mwd_model.py eco/tests/cases/*
   python3 eco/model/field_study.py

The generator prints its predictions for every frame, together with the
order check, a rough stall estimate and a few what-if runs (the drag case
without the flat rule and with it at odd columns only, the gradient without
equal-hash suppression, the small case without the scrub).
``--check-fields 1.1`` chooses the content as usual but predicts and checks
it with release 1.1's fields, which misses most corners. ``--fullscreen``
writes the 1920x1200 case to ``build/cases/fullscreen``, which is never
committed. It takes about a minute. ``field_study.py`` runs release 1.1's
model, loaded from ``model/mwd_model.py`` of the checkout, against this one
on a 1920x96 frame pair of text, the sustained workload, 320 periodic
patterns and the three full-width cases. The last command
recomputes each case from its files and compares the result with its
``expect.hex`` and ``counters.hex``.

Not modelled
------------

The model does not cover framing errors, resets, the control port, memory
read errors, record drops at the verify queue, frame-context stalls or the
exact cycle timing. The cycle estimate is a bound for choosing compare modes,
not a timing model of the RTL. Clock gating and scan have no functional
effect and are not modelled.

On text, expect rejected records. The window hash is the XOR over the
window's pixels of ``rotl32(D, 2r + i)``, so a mark on a plain background
keeps its hash when it moves by two columns and one row inside the window.
Such windows hit tiles they do not match, and the compare rejects them.
