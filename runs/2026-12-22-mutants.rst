Mutation check: stronger bench runs
===================================

The mutation check of the RTL of commit 81ca59b caught too few mutants at
both levels (first table below). We read every survivor in
``mutants/mutants.csv``, worked out what it changes at the ports, and
extended the bench runs until a run shows it. The RTL and the draw of mutants
are unchanged, so both runs judge the same mutants.

Both checks were run from the project's root with their own output folders,
named below by their last two parts::

    signoff run signoff/ketch_mwd.toml --only design,bench,mutants -j 4 --out .../RUN
    signoff run signoff/mwd_partition.toml --only design,bench,mutants -j 4 --out .../RUN

========================  ========  ========  ====
draw                      before    after     bar
========================  ========  ========  ====
top, all modules          21 of 30  27 of 30  26
top, control logic        12 of 20  18 of 20  14
partition, all modules    19 of 30  26 of 30  26
partition, control logic  15 of 20  15 of 20  14
========================  ========  ========  ====

"Before" comes from ``base/mutants_top`` and ``base/mutants_part`` (the bench
and cases of commit bbcf1aa), "after" from ``r5/mutants_top`` and
``r5/mutants_part``. The counts include the mutants that hung, which count as caught. The top's
check took 1,253 s before and 741 s after, because the runs' watchdogs now
stop a hung mutant within about twice the run's length; the partition's took
378 s and 320 s. Every bench run passes with no mutant on, in ``r5/bench_top``
(16 of 16 items, the twelve runs in 7.8 s). Both mutant checks now meet their
bars; the item that still fails in each is the sign-off pending row for the
mutants, which covers nothing any more.

Why they survived
-----------------

Most survivors sat in states that no run reached: four frames in flight, a
tracker with more than a few records open, rows at or beyond y = 1024, a
``JOIN_GAP`` with bit 4 set, a control write that leaves a byte out, a bucket
whose second entry is hit, and a table that still holds entries after a
mid-run ``rst_n``. A flat window at an even column that makes a request
changes nothing unless some entry has the hash of a uniform window, which no
content had. Hung mutants were caught, but only at the watchdog of 3,000,000
cycles.

What changed
------------

=============================================  ==============================================
new or changed check                           survivors it catches (mutant number)
=============================================  ==============================================
backpressure: the last five of six equal        top 4, frame contexts never full
frames sent with ``rec_tready`` held; with      (``mwd_frame_table.v:88``)
four frames in flight the fifth takes no
beat beyond its start and one more, and
``STATUS`` names the fourth
small: two 192x1152 frames of 100 tiles with    top 2, 9, 12, 24, 93, 99, 103, 105 and 111;
``CLOSE_ROWS`` 0x38 and ``JOIN_GAP`` 0x10,      partition 9, 11, 15, 25, 26, 30 and 108
records compared with the model
drag: a static icon that hashes to 0            top 8, ``flat_even`` stuck at 0
reset_core: three clean frames after            partition 8, the clear after reset cut short
``rst_n``, records compared (mode 0)
control port self-test: every read-write        top 90, ``~strobe_mask`` stuck at 0
register written under the strobes 0000,
1110, 0001, 1010 and 0101 and read back
watchdog of about twice each run's length       the hung mutants fail within seconds
=============================================  ==============================================

The tall frames need a frame size and ``TRACK`` that differ from the case's
first frame, so ``config.hex`` now carries up to three setting changes and the
bench writes them between frames; the model applies each frame's own
``CLOSE_ROWS`` and ``JOIN_GAP``. A tile's partition is bits [2:1] of its hash,
so the generator draws tiles until each has the partition its place needs,
and the records open in the order the layout gives: 13 and more records in
one tracker, groups that grow records 2, 9, 12 and 13 to the right, down or to
the left, a tile 64 rows below record 6 of partition 3, tiles 16 pixels apart
that join only with ``JOIN_GAP`` bit 4 in a frame of generation 3, motions
split over two partitions followed by more than 100 rows with no request, five
records of partition 0 open just above y = 1024 with a sixth below it, ten
records below y = 1024, and all 15 records of partitions 0 and 1 open at
once. Six tiles at row 0, all in bank 6, are looked up while the banks still
scrub, so their requests wait in one queue.

Some mutants show only in a counter. A cut clear after ``rst_n`` shows in the
third frame after it, which hits entries that the table also held before the
reset. Several tracker mutants of the tall frames change only
``MERGE_BYPASSES`` (model 29), ``CANDIDATE_DROPS`` or ``RECORDS_SENT``,
which the case checks exactly, because the model found the same figures in
every order it tried.

A sample of the failures the new checks printed, each of which the ``.cmd``
file beside its log repeats (run ``r5/mutants_top`` unless marked)::

    top 4:    beat 3 of frame 11 taken with four frames in flight
    top 8:    CANDIDATE_DROPS reads 62, the model expects 0
    top 90:   read of 0x004 gave 00000000, expected 00000001
    top 93:   burst at 00573a00 outside every frame buffer
    top 103:  frame 15: record src (128,384) dst (80,80) 32x32 where the
              model has src (128,384) dst (80,80) 48x32
    top 96:   watchdog: no end after 40000 cycles, waiting for start of
              frame 7 to be taken
    part 8:   frame 1: record src (16,0) dst (29,7) 64x32 where the model
              has src (16,0) dst (29,7) 64x48   (r5/mutants_part)

Survivors
---------

=========  ===================================  ==============================================
mutant     place and change                     why it survives
=========  ===================================  ==============================================
top 0      ``mwd_verify.v:462``,                The compare switches from source to
           ``check_head_extra`` stuck at 0 in   destination beats one beat early only when a
           ``source_group_last``                row's first source beat serves the lanes below
                                                the shift and the row is longer than one group.
                                                No record of the cases fails with it; we have
                                                not worked out why to the end.
top 11     ``mwd_line_buffer.v:138``,           It only keeps the pipeline's clock gate open,
           ``|job_phase[2:0]`` stuck at 1 in    which costs power and changes no output.
           ``busy``
top 18     ``mwd_sram_512x64.v:16``, ``A_MEN``  The line buffer macro then also reads while
           stuck at 1 (line buffer SRAM 3)      idle; the line buffer never captures those
                                                reads.
top 97     ``mwd_window_hash.v:60``,            ``job_gen`` changes only with the word that
           ``column_gen`` loaded in every       loads it, and a start of frame takes a tick of
           cycle                                its own, so the register holds the same value.
                                                This is reasoned, not proved.
top 108    ``mwd_bank.v:281``,                  The register is written in every cycle from
           ``u_part3.u_bank1.access_lookup``    reset flip-flops, so it is 0 after the first
           not reset                            clock edge of every reset, which lasts longer.
part 1,    ``mwd_tracker.v:306``, ``in_valid``  The clock gate closes while a candidate waits
part 104   left out of or inverted in           in the input register with no record open; the
           ``busy``                             next request opens it again, and no case shows
                                                the delay at the ports.
part 10    ``mwd_tracker.v:117``, bit 4 of      Shortens by 16 rows how far below a bank 1
           bank 1's lower reach stuck at 0      candidate a record may start and still join.
                                                Records lie above the candidates that join
                                                them unless bank 0 delivers a later row first,
                                                which no case makes.
part 16    ``mwd_bank.v:351``, bit 10 of the    The same wrong tag is written and compared, so
           captured tag inverted                every hit is unchanged.
part 24    ``mwd_partition.v:156``,             Recomputed at the first clock edge of a reset,
           ``req_ready`` not reset              as for top 108.
part 107   ``mwd_tracker.v:120``, ``in_valid``  As for part 24.
           not reset
part 94    ``mwd_bank.v:419``, third place of   Needs four candidates waiting at one bank's
           bank 1's output queue never pops     output, which no case fills.
part 100   ``mwd_tracker.v:242``, record 4's    Matters only for frames wider than 1024
           ``cell_x`` loaded in every cycle     pixels; only the full-screen case, outside
                                                CI, has them.
part 102   ``mwd_request_queue.v:38``, place    Loses a second push into place 12 of a bank 1
           12 of bank 1's queue never takes     queue. It was caught before by the drag case's
           a second push                        old content and is not caught now: whether a
                                                run shows it depends on content.
=========  ===================================  ==============================================

The partition's draw covers all four instances, so its tracker mutants are
caught in whichever partition the tall frames fill. The queue mutants (top 2,
part 102) are caught only when a queue position is reached with the right
parity, so other content can lose or gain them.

What is open
------------

The input buffer takes the fifth start of frame, and the beat after it, while
four frame contexts are in use, and only then drops ``pix_tready``. The
specification says that ``pix_tready`` stays low. The bench now allows the two
beats, as it already did for the table clear, and checks through ``STATUS``
that the frame has not started. Whether the stricter reading is meant, in
which case the pixel input is wrong, is for the specification to settle.

Coverage passes on the new bench at both levels (``r5/coverage_top``: lines
99.6%, branches 99.0%). The lines it misses include the third place of a
bank's output queue (``mwd_bank.v:419`` and 420), which is why part 94
survives. Gate-level simulation and the four-state simulator were not rerun
on the new bench. The catches that rest on ``MERGE_BYPASSES`` depend on the
model's figure for that counter, which holds only while the merge sees the
records in an order the model tried; a timing change in the RTL could move
it.
