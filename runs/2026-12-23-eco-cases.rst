Bench cases of release 1.2
==========================

The bench cases of release 1.1 were made by the model under the old anchor
and bank fields, and the ``small`` case depends on them bit by bit. Under the
new fields its lone mark (digest 0xDC at rotation 45, W = 0x001B8000) is no
longer an anchor, so frame 17 has no hit and its record never forms. Every
grey also reaches the queue's bank through two rotations, 0 and 11, and of
the 352 scrub-lag tiles that filled bank 2, 86 stay anchors, spread over all
eight banks with 8 in bank 2 (the committed frame 20 under the new fields). The generator was rebuilt in ``eco/model/gen_cases.py`` with the
patched model beside it, and every case was written again into
``eco/tests/cases`` with its own command line::

   python3 eco/model/gen_cases.py

Every file names that command in its first line. The run takes 22 s and
``python3 eco/model/mwd_model.py eco/tests/cases/*`` recomputes all 15 cases
from their files without a mismatch.

What changed in the generator
-----------------------------

Every choice by anchor, bank or partition goes through the model's
``window_fields()``. The crowd, wide and scrub-lag tiles are still drawn at
random until their window has the wanted partition and bank, and the
colliding tiles are grouped by bank and bucket as the model gives them. Two
sub-cases needed new content:

* Lone mark. The window with the mark in its top-left corner rotates the
  digest by 45, so W holds the digest in bits 20:13 and passes the new test
  only for digests below 0x40. The mark is now grey 242 (digest 0x35,
  W = 0x0006A000), in bank 4 of partition 2.
* Queue greys. Rotations 0 and 11 of one digest now always share a bank, so
  each grey is searched for its own place, (13, 1) and (29, 1), until exactly
  one of its windows reaches bank 1 of partition 0, at an odd x. The search
  finds grey levels 1 and 4.

The generator then checks the corners each case is built for and stops after
the case, listing every miss and writing no files. ``--check-fields 1.1``
keeps the content chosen with the new fields and predicts and checks it with
release 1.1's fields. It needs ``--out``, so that it cannot overwrite the
cases.

==================  ===========================================================
sub-case            corners checked (45 in the small case)
==================  ===========================================================
tile frames 0-13    every tile is an anchor; frames 1, 6, 11 and 13 send two
                    records each
crowd 14-15         every tile is an anchor of its chosen partition, and of
                    bank 6 in row 0; the colliding pair shares a bucket of an
                    even bank with two tags; partitions 0 and 1 each open all
                    15 records
lone mark 16-17     its window is an anchor in frame 16 and, in partition 2,
                    in frame 17; it is the frame's last request and no
                    insert; its candidate arrives with no record of its
                    partition open; the record of (21, 37) is sent; the hit
                    is an insert on lane 1 found on lane 0
x = 1024, 18-19     the eight tiles are anchors of their partitions;
                    partition 0 holds six open records with one right of
                    x = 1024; the move by (501, 16) is sent as one record cut
                    at x = 1024 with its source in lane 3
scrub lag 20-23     all 352 tiles are anchors of bank 2; bank 2 keeps at
                    least 300 entries of frame 20 and bank 3 none; frame 23
                    gives three candidates in bank 3 and sends records
queue 24-47         two lane-1 lookups a frame in bank 1; every one waits in
                    the queue; the 16-place ring wraps through every place;
                    the last frame gives three candidates in bank 1 and sends
                    records
drag                every lane-0 lookup of a window inserted on lane 1 and
                    moved by (37, 21) hits (9 windows)
wide_text           stall estimate 0, no bank queue above 6 waiting, no bank
                    above 1.5 times the mean in either frame
wide_stripes        every textured window hashes to 0x55555555 or 0xAAAAAAAA
                    and none is an anchor, and the two stall corners above
wide_dots           the two stall corners above
==================  ===========================================================

In the small case the lone mark (a move by (21, 37)) and in drag the move by
(37, 21) are the odd moves with hits across the lanes: inserts sit on the
16-pixel grid at odd x, on lane 1, and the moved window is looked up at even
x, on lane 0.

Seen to fail
------------

Each check was run once on content that must miss it. With release 1.1's
fields, 38 of the small case's 45 checks missed, among them::

   $ python3 eco/model/gen_cases.py --only small --check-fields 1.1 --out /tmp/model_chk --quiet
   MISSED small: tile frames: frame 0 holds a tile that is no anchor
   MISSED small: tile frames: frame 1 sends 0 records, not 2
   MISSED small: crowd: the colliding tiles do not share one bucket of an even bank
   MISSED small: crowd: partition 0 opens 2 records at most, not all 15
   MISSED small: lone mark: the last window of frame 17 is no anchor of partition 2 (W = 0006A000, anchor True, partition 0)
   MISSED small: x = 1024: partition 0 holds 2 open records at most, not six with one right of x = 1024
   MISSED small: x = 1024: the move by (501, 16) is not sent as one record cut at x = 1024 with its source in lane 3 ([])
   MISSED small: scrub lag: 344 of 352 tiles of frame 20 are no anchor of bank 2
   MISSED small: scrub lag: frame 20 leaves 8 entries in bank 2 and 14 in bank 3
   MISSED small: queue: the queue's bank does not get exactly two lane-1 lookups in every grey frame (lanes of the first frames: [[], [], []])
   MISSED small: queue: the ring does not wrap, only 0 of 16 places take a lookup where an end marker stood 16 pushes before
   small: 38 corner(s) not reached with the 1.1 fields; no files written

   $ python3 eco/model/gen_cases.py --only wide_text --check-fields 1.1 --out /tmp/model_chk --quiet
   MISSED wide_text: wide_text: the stall estimate is 969 cycles, not 0
   MISSED wide_text: wide_text: a bank queue holds 401 waiting requests, more than the 6 that STALL_CYCLES = 0 allows
   MISSED wide_text: wide_text: frame 0 sends 10898 of 32980 lookups to bank 0, more than 1.5 times the mean

Both exited with 1. Grey 242's window is an anchor under the old fields too,
in partition 0, so only the partition part of the lone mark's checks missed
there. The lane checks cannot be broken by a field choice, since both lanes
take the same fields. Three more bad inputs were given by
a short script run from ``eco/model``, which patches the generator's module
and then calls its ``main``::

   # one-lane: lane 0 (even x) keeps release 1.1's bank
   release_requests = mwd.FrameHashes.requests
   def one_lane(self):
       requests = release_requests(self)
       even = requests["x"] % 2 == 0
       requests["bank"] = np.where(even, requests["hash"] & 7, requests["bank"])
       requests["partition"] = requests["bank"] >> 1
       return requests
   mwd.FrameHashes.requests = one_lane
   # white-mark: gen.LONE_MARK = gen.rgb(250, 250, 250), release 1.1's mark
   # paper-stripes: gen.STRIPE_COLOURS = (gen.PAPER, gen.rgb(24, 24, 24))

Their output, each run exiting with 1::

   one-lane, --only small
   MISSED small: lone mark: its last lookup gives no candidate, or a record of its partition is still open when the candidate arrives
   MISSED small: lone mark: its record of (21, 37) is not sent in frame 17
   MISSED small: lone mark: its hit does not cross the lanes
   one-lane, --only drag
   MISSED drag: drag: of 9 lane-0 lookups of windows inserted on lane 1 and moved by (37, 21), 7 do not hit
   white-mark, --only small
   MISSED small: lone mark: the window of frame 16 with the mark in its top-left corner is no anchor (W = 001B8000)
   MISSED small: lone mark: its lookup is not the last request of frame 17, or it inserts
   paper-stripes, --only wide_stripes
   MISSED wide_stripes: wide_stripes: frame 0 hashes to ['FFFFFFFF'], not 55555555 and AAAAAAAA alone
   MISSED wide_stripes: wide_stripes: frame 0 holds 62865 anchors

The white mark missed all six lone-mark checks. The self-test's new tests
failed in the same way: five of them with ``FIELDS = "1.1"`` forced before
the run, and the odd-move test under the one-lane patch.
``field_study.py`` stopped with "the patched model with the 1.1 fields
differs from release 1.1's model in y" when given a copy of the release
model whose anchor test reads W >> 29, and refused a release folder whose
model already has the new fields.

Regenerated cases
-----------------

Every case was written again. ``framing`` and ``idle`` differ from release
1.1's files only in their first line. The others:

============  ===========  =======  ==============  ===============================
case          files        variant  records         notes
                           changed  sent/rejected
============  ===========  =======  ==============  ===============================
workload      all          0 -> 11  7/6 -> 9/10     other text; 2 insert drops
reset_core    expect       0        2/0
reset_ctl     all          2 -> 1   1/8 -> 2/5
backpressure  expect       0        24/0
drag          all          3 -> 6   3/0 -> 2/0      STALL_CYCLES now checked
repeat        not config   6 -> 1   2/2 -> 2/5
gradient      all          0        1/0 -> 2/0      another grey base
panes         not config   2 -> 1   4/5 -> 4/2      STALL_CYCLES now checked
buffers       all          1 -> 0   5/7 -> 8/3
small         not config   0        111/7           rebuilt, 29 insert drops
wide_text     new          0        46/0            mode 2, RECORD_DROPS unchecked
wide_stripes  new          0        0/0             no lookups
wide_dots     new          0        0/0             no lookups
============  ===========  =======  ==============  ===============================

A changed variant means that the content search of the case stopped on
another seed, because the old one no longer gave the same records in every
order or no longer met the case's goal. In drag and panes the bank queues
now stay within 6 waiting requests, so ``STALL_CYCLES`` = 0 is written where
release 1.1 left it unchecked.

Full-width cases
----------------

``wide_text`` is the frame pair of the run record "Window fields of release 1.2 in the model":
1920 x 96, three lines of text from row 48 under a uniform area, scrolled up
by 4 rows. ``wide_stripes`` is 1920 x 48 of white and black stripes of
period 2 with a blue rule every 8 rows, and ``wide_dots`` 1920 x 48 of black
pixels every 8 pixels on white, both scrolled up by 4 rows in the second
frame.

=============  ======  ==================  =====================  ==============
case           fields  lookups a frame     busiest bank share     stall estimate
=============  ======  ==================  =====================  ==============
wide_text      1.1     32,980 / 34,971     33.0% / 31.9%          969
wide_text      1.2     22,507 / 24,378     13.3% / 13.4%          0
wide_stripes   1.1     0 / 0               -                      0
wide_stripes   1.2     0 / 0               -                      0
wide_dots      1.1     0 / 0               -                      0
wide_dots      1.2     0 / 0               -                      0
=============  ======  ==================  =====================  ==============

The stripes and dots give no anchor under either release, so they check only
that the changed RTL does not make windows of those hashes anchors. They do
not tell release 1.1 from 1.2. The three could be one case of three frame
pairs if the bench reported a figure per pair. They are kept as three folders.

Bench runs
----------

The bench was built with Verilator 5.046 from the patched copy that
``make eco-source`` writes (``build/eco/src``), with the kit's cell and SRAM
models, and each case was run from that folder with ``+test=NAME``::

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ketch_mwd_tb \
     -j 3 --build-jobs 3 -O2 tb/ketch_mwd_tb.sv rtl/lib/*.v rtl/partition/*.v rtl/top/*.v \
     <kit>/sg13g2_stdcell/verilog/sg13g2_stdcell.v <kit>/sg13g2_stdcell/verilog/sg13g2_udp.v \
     <kit>/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
     <kit>/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

This is not sign-off's bench run, which has its own options and coverage.
All 15 cases printed ``BENCH PASS`` on the changed RTL, in 15.6 s together
(the twelve of release 1.1 in 10.9 s, wide_text 3.1 s, wide_stripes 0.8 s,
wide_dots 0.8 s, wall clock on a shared machine). ``wide_text``, ``wide_stripes`` and ``wide_dots`` counted
2 stall cycles each, all at frame boundaries, which the bench allows. The
workload printed ``FIGURE frame_cycles 20481``.

The same bench built from release 1.1's RTL failed four of the six release
1.2 cases tried: workload (``INSERT_DROPS reads 0, the model expects 2``),
drag (``STALL_CYCLES reads 6``), small (``INSERT_DROPS reads 0, the model
expects 29``) and wide_text (``INSERT_DROPS reads 15``, 1,093 stall cycles).
wide_stripes and wide_dots passed on it. The changed RTL failed release
1.1's workload, drag and small cases; in small, ``frame 17: record src
(16,64) dst (37,101) 16x16 not sent by the end of row 248``.

Failed tries
------------

* The first x = 1024 check asked for a second piece of the (501, 16) move
  left of x = 1024. Both tiles' windows end right of that line, as in release
  1.1, so the check was wrong and now asks for one record cut at x = 1024.
* ``wide_text`` was first written in compare mode 1 (38% tolerance). The
  bench failed it: ``frame 1, displacement (0,-4): records cover 7424
  pixels, the model's 35840``, with ``RECORD_DROPS`` at 31, because the verify
  queue cannot take the scroll's 46 records and the model does not model
  those drops. It is now mode 2.
* The first stripes (paper and ink under the blue rule) hashed to 0xFFFFFFFF,
  which the new fields make an anchor; equal-hash suppression left 33 lookups
  a frame. The white and black stripes give the 0x55555555 and 0xAAAAAAAA of
  the specification's description (section "Column and window hashes").
* The first drag check asked only for one hit across the lanes. It still
  passed with lane 0 on the old bank, because 2 of the 9 moved windows have
  W[13:11] = 0. It now asks for all nine.

Not checked
-----------

The cases were not run on the changed top's final netlist, nor in sign-off's
bench run, and the grouping of the three full-width cases into the bench's
twelve runs is not settled here.
