Ketch-MWD verification
======================

The top-level testbench, ``tb/ketch_mwd_tb.sv``, treats ``ketch_mwd`` as a
black box. It drives and watches only the top's ports, reads its stimulus and
the reference model's predictions from a case folder, and judges every record,
frame-end record and counter that the design produces. It was written from
*Ketch-MWD specification* and *Ketch-MWD interface* alone, and it neither
reaches into the design nor overrides a parameter.

Each run is selected with ``+test=NAME`` and reads ``tests/cases/NAME/``
(or the folder given by ``+case_dir=``). The clock period comes from
``+period_ns`` (8.333 by default; sign-off passes each grade's period,
8.333 or 7.5). A run ends with one ``BENCH PASS`` line, or
with ``BENCH FAIL:`` and the reason at the first failed check. Before either,
it prints a ``SUMMARY`` line with the number of checks, records, pixels
compared, bursts and control port accesses.

Testbench
---------

The bench is one clocked block that steps every model on the same ``clk``
edge, so the models never race each other. The sequences of the runs sit in
tasks that hand work to these models through queues.

=====================  ==========================================================
part                   behaviour
=====================  ==========================================================
clocks                 ``clk`` at ``+period_ns``; ``clk_ctl`` toggles on every
                       rising edge of ``clk`` in the same time step, so its
                       rising edges coincide with every other one of ``clk``
resets                 ``rst_n`` and ``rst_ctl_n`` asserted at time 0 and
                       released on a ``clk_ctl`` edge; ``scan_en``,
                       ``test_mode`` and ``scan_in`` held at 0
control port master    AXI4-Lite writes with address and data together, address
                       first or data first (1 to 4 cycles apart), reads, random
                       delays of ``csr_bready`` and ``csr_rready``, and a read
                       and a write presented together
pixel source           two pixels a beat, ``pix_tuser`` on the first beat,
                       ``pix_tlast`` on each line's last beat; a beat every
                       cycle or with random gaps; short line, long line, missing
                       and early start of frame, and stray beats
memory                 AXI4 read slave holding the frame buffers, with a
                       latency of 40 to 128 cycles, data in order, random or
                       long stalls of ``mem_arready`` and ``mem_rvalid``, and
                       optional error responses; reset with ``rst_n``
record sink            ``rec_tready`` always high, random, or held low for long
                       periods
=====================  ==========================================================

The four buffers lie far apart in the address space (one of them above
0x80000000), and the line pitch is the frame width plus 64 bytes, so lines do
not start on 4 KiB boundaries and a wrong pitch reads the padding. Bits
[31:24] of every word returned carry junk. A frame is written into buffer
N mod ``FB_COUNT`` when its first beat is offered. The source holds back a
frame that would overwrite a buffer still used by a frame in flight, unless the
new content equals the old, because the specification asks the capture side to
leave both buffers of a frame alone until its frame-end record has left.

Checks in every run
-------------------

==============  ==========================================================  ========================================
check           what must hold                                              rule
==============  ==========================================================  ========================================
true move       the source rectangle in buffer (N-1) mod ``FB_COUNT``       *Ketch-MWD specification*, Merge,
                equals the destination rectangle in buffer N mod            verify and output
                ``FB_COUNT``, 24 bits a pixel
record shape    inside the frame, source inside the previous frame, no      *Ketch-MWD interface*, Records
                crossing of x = 1024 or y = 1024, source differs from
                destination
frame ends      exactly one frame-end record for every numbered frame, in   *Ketch-MWD specification*, Frame
                order, after the frame's last beat, with ``rec_tlast``      contexts and the frame-end record
                on it only
frame-end       frame numbers count from 0 after ``rst_n``, the framing     *Ketch-MWD interface*, Records
fields          flag matches the faults injected, ``width_m1`` equals
                the frame's normal records and unused flag bits are 0
resets          ``pix_tready``, ``rec_tvalid``, ``mem_arvalid`` and         *Ketch-MWD specification*, Resets
                ``mem_rready`` low during ``rst_n``, and the control
                port's ready and valid outputs low during ``rst_ctl_n``
record stream   ``rec_tdata`` and ``rec_tlast`` hold while ``rec_tvalid``   *Ketch-MWD interface*, Record stream
                is high and ``rec_tready`` low
memory reads    bursts 16-byte aligned, at most 16 beats, never across      *Ketch-MWD interface*, Memory read
                4 KiB and only inside a frame held by a buffer, address     master
                and length held until taken, and ``mem_rready`` high
                whenever read data waits
control port    one transfer at a time on each side, ready high on an       *Ketch-MWD interface*, Control port
                idle port, responses held until taken and answered with
                OKAY or SLVERR as the register map gives (timing below)
registers       read-write registers read back what was written, masked     *Ketch-MWD interface*, Control
                to their fields and byte enables, and a read taken with     registers
                a write on the same register returns the old value
contexts        while four frames are in flight, no beat of a new frame     *Ketch-MWD specification*, Frame
                is taken beyond the start of frame and one more, and the    contexts and the frame-end record
                pixel input is never held for more than 4,096 cycles with
                fewer in flight
known values    no handshake output is unknown once a reset has acted,      *Ketch-MWD interface*, Top-level
                nor data that goes with a valid                             ports
records in      in the frames that the case names, each record of the       *Ketch-MWD specification*,
time            model's received before the pixel input has taken row       Displacement and the tracker; Merge,
                y1 + ``CLOSE_ROWS`` + 32 + the case's allowance, where y1   verify and output
                is the record's bottom row
==============  ==========================================================  ========================================

At the end of every run the bench reads the eleven counters and ``STATUS``.
``FRAMES`` and ``RECORDS_SENT`` must equal the records it received since the
last ``rst_n``, and ``RECORDS_REJECTED`` the sum of the frame-end records'
rejected counts. ``STALL_CYCLES`` must equal the cycles in which the bench saw
``pix_tvalid`` high and ``pix_tready`` low. ``MEMORY_ERRORS`` and
``RECORD_DROPS`` must be non-zero exactly when some frame-end record carries
the matching flag. ``STATUS`` must name the last frame started and show no
frame in flight. Every counter that ``counters.hex`` gives (anything but
FFFFFFFF) must match the model, with one allowance for ``STALL_CYCLES``.

The model leaves out the cycle that starting a frame takes and the cycle that
ending one takes (*Ketch-MWD specification*, Throughput). The bench therefore
sorts every stall cycle it sees. A frame boundary opens when a start of frame
or the last beat of a frame is taken, and it stays open for the next four
beats, because the input buffer takes a beat or two before the stall shows at
``pix_tready``. Up to two stall cycles of each boundary count as frame-boundary
cycles. ``STALL_CYCLES`` must then lie between the model's figure and that
figure plus the frame-boundary cycles. Any other stall cycle fails a run whose
case gives the figure, whether it comes from a bank queue, the table clear or
anything else. The bench prints the split before the counters are judged::

    STALLS 5, 5 of them at 6 frame boundaries

Records are then compared with ``expect.hex`` in the case's mode. In mode 0 the
normal records of every frame must equal the model's as a set, and the
frame-end records must be equal. In mode 1, for every frame and displacement,
the pixels covered by the design's records and by the model's may differ by at
most the case's tolerance (the symmetric difference against the larger area).
Mode 2 compares nothing with the model. After a mid-run ``rst_n`` only the
frames started after it are compared, against the model's last frames.

Runs
----

=============  ==================================================  ==================================================
run            what it drives                                      what it checks beyond the common checks
=============  ==================================================  ==================================================
workload       two 256x160 text frames, the second scrolled up     records and counters against the model; prints
               by 16, a beat every cycle, memory latency 40        ``FIGURE frame_cycles`` (first to last accepted
               without stalls, ``rec_tready`` high                 beat of the second frame) and the second frame's
                                                                   start and end times for the power window
reset_core     frames back to back until a read burst is under     no output during ``rst_n``; ``FRAMES`` reads 0 in
               way in mid-frame, then ``rst_n`` alone; in the      the first access after release; ``STATUS`` shows
               first cycle after release a stray beat and a        the table clear; the stray beats are dropped;
               control read, then three clean frames, a window     numbering restarts at 0; records and counters of
               moved and moved back                                the three frames against the model, which needs
                                                                   the clear to have emptied the entries of the
                                                                   frames before the reset
reset_ctl      ``rst_ctl_n`` alone in mid-frame while a write has  the cut write gets no response; registers read
               its address taken and its data held back; a read    their reset values; the running frame ends
               in the first cycle after release; the next frame    normally; the frame sent with ``ENABLE`` clear
               with ``ENABLE`` clear, then the registers written   gets no number and no frame-end record;
               again and that frame sent once more                 numbering goes on afterwards
framing        stray beats, a short line, a long line, a missing   framing error flags on the right frames;
               start of frame, an early start of frame and a       ``FRAMING_ERRORS`` and ``DROPPED_BEATS``; the
               frame with ``WIDTH`` 0, with gaps in the stream;    frames between the faults are numbered in order;
               a tile moved so that its window ends in the long    ``RECORDS_SENT`` counts the moved tile's record
               line's row, in that row's last, incomplete word
backpressure   ``rec_tready`` low three quarters of the time in    a frame-end record for every frame, in order;
               long holds, memory held two thirds of the time      record drops flagged in frame-end records when
               and randomly stalled; then ``rec_tready`` held      ``RECORD_DROPS`` counts them; no hold of the
               low while the last five of six equal frames are     pixel input with fewer than four frames in
               sent, for 2,000 cycles after the fifth start of     flight; with four in flight the fifth frame
               frame is held                                       takes no beat beyond its start and one more, and
                                                                   ``STATUS``, polled through the hold, names the
                                                                   fourth frame as the last started
drag           a bordered window dragged over a flat desktop,      records and counters against the model; a flat
               with a static icon whose hash is 0                  window that made a request would hit the icon
repeat         tiled background and repeated text                  ``INSERT_DROPS`` and ``STALL_CYCLES`` against the
                                                                   model
gradient       a horizontal gradient at full rate                  ``STALL_CYCLES`` against the model
panes          two panes scrolled together, a static line, a       two records for the panes, none for the line, the
               small window moved at the bottom right              window's record in its own frame
buffers        frames back to back with three buffers, memory      records compared in the right buffers while the
               latency around 100 cycles and four bursts at most   previous frame is still verified
               outstanding
small          fourteen 32x16 frames back to back, then two        records against the model, so aliasing over more
               192x1152 frames of 100 tiles in 90 motions, with    than four frames would show; in the tall frames,
               ``CLOSE_ROWS`` 0x38 and ``JOIN_GAP`` 0x10 written   records and ``MERGE_BYPASSES`` against the model
               after the 14th start of frame; two 64x256 frames    with up to 15 records open in one tracker, joins
               in which one pixel moves on a background of digest  into the 3rd, 10th, 13th and 14th records, every
               0, with ``CLOSE_ROWS`` 4 and ``JOIN_GAP`` 0; two    record of partitions 0 to 2 open at once, records
               1056x32 frames with eight moved tiles; a 512x176    just above and below y = 1024, a ``JOIN_GAP``
               frame of tiles for one bank; then 27 frames of      change in a frame of generation 3, and two tiles
               48x16                                               in one bucket; the lone pixel's record in time,
                                                                   although its candidate is the frame's last and
                                                                   finds no record open; a record right of x = 1024
                                                                   open while a candidate left of it arrives; a
                                                                   record cut at x = 1024 whose source starts in lane
                                                                   3 of a memory beat; the records of three hits that
                                                                   wait behind an end marker while the other bank of
                                                                   their partition finishes a long scrub pass; the
                                                                   records of a bank whose queue has taken a lane-1
                                                                   lookup into each of its 16 places
idle           one frame, then 20,000 cycles with no pixels and    ``STATUS`` idle at every poll; prints
               ``STATUS`` polled                                   ``FIGURE idle_start_ns`` and ``idle_end_ns``
fullscreen     a 1920x1200 screen scrolled by one line, two        records and counters against the model
               frames (not in CI)
=============  ==================================================  ==================================================

Every run starts with both resets, a check of ``ID``, the reset values and the
counters, and the programming of the registers. The source then waits for the
table clear by polling ``STATUS`` until bit 16 reads 0, and only then offers
its first beat. Waiting for ``pix_tready`` is not enough, because the input
buffer takes two beats while the clear holds the lanes. The model's
``STALL_CYCLES`` assumes this wait. The reset_core run is the one exception,
since it offers beats during the clear on purpose, and its case leaves
``STALL_CYCLES`` unchecked. The reset_ctl, framing, idle and small runs also
check the writable bits of every register, all three orders of address and
data, byte enables, SLVERR on read-only and unmapped addresses, addresses with
bits [1:0] set, and a read taken with a write. For the byte enables, every
read-write register is set to all ones and then written with zeros and with
ones under the strobes 0000, 1110, 0001, 1010 and 0101, and read back after
each write.
In the backpressure run the memory would also answer some bursts with SLVERR,
but only when the case compares no records and leaves ``MEMORY_ERRORS``
unchecked.

A case may change the frame size and the ``TRACK`` settings between frames
(words 10 to 19 of ``config.hex``, described in ``model/README.rst``), and word
20 may name the frames whose records must arrive in time. The
bench then writes ``FRAME_SIZE`` and ``TRACK`` once the previous frame's start
of frame has been taken, and offers the changed frame only after both writes
have been answered, so the write also falls inside a running frame and must
not reach it. The memory pitch follows the widest frame of the case.

Every run has a watchdog of about twice its length in cycles (40,000 for
framing up to 650,000 for small), so that a design that hangs fails within a
second or two of simulation.

Three more plusargs help when a run is repeated by hand: ``+seed=N`` changes
the random gaps and stalls, ``+mem_errors=N`` makes the memory answer N bursts
in a thousand with SLVERR, and ``+watchdog=N`` sets the cycle limit. The
full-screen case is generated at run time and read with ``+case_dir=``::

    python3 model/gen_cases.py --fullscreen
    obj_dir/ketch_mwd_tb +test=fullscreen +case_dir=build/cases/fullscreen

Decisions where the documents leave room
----------------------------------------

A reset is synchronized in two stages, so the bench allows four clock edges
(of ``clk``, or of ``clk_ctl`` for ``rst_ctl_n``) after assertion before it
requires the outputs low. For the same reason the first four cycles after
``rst_n`` is released may or may not count in ``STALL_CYCLES``.

The specification gives the clear after ``rst_n`` as 512 cycles. The bench
fails a run when ``STATUS`` bit 16 still reads 1 more than 1,024 cycles after
the release, which leaves room for the synchronizer and the polling reads.

The specification says that starting and ending a frame take a cycle each, but
not where such a cycle shows at the pins. The bench allows two stall cycles at
each frame boundary, counted over the boundary's next four beats, as described
above.

The specification counts in ``DROPPED_BEATS`` the beats that wait for a
start of frame and the beats after a line fault's offending beat, but not
the offending beat or the beats of an ignored frame, and beats outside a
frame are no framing error. The bench is looser: it accepts either reading
of each of these in its own check, and the model's ``counters.hex`` decides
where it gives a figure. The model counts a missing start of frame in
``DROPPED_BEATS`` only.

The interface puts the write response, and the register's new value, at the
``clk_ctl`` edge after the one at which the write's last half is taken, and
read data at the edge after the one at which the address is taken. The bench accepts
either response one or two ``clk_ctl`` cycles after the handshake that
completes the request, and fails it later than that.

The input buffer holds two beats. With all four frame contexts in use, as
during the table clear, it takes the next start of frame and the beat after
it before ``pix_tready`` falls. The bench allows the two beats, fails a
third, and checks through ``STATUS`` that the frame has not started.

The specification bounds when a record closes and when its merge slot closes,
but not how long the compare then takes. The small case's lone pixel has
seven rejected records ahead of it in the verify queue. Its record arrived
between 40 and 48 rows after its merge close in runs with four seeds, so the
case allows 96 rows, which falls due at row 248 of the 256. A record that is
held back until the frame ends arrives only after row 255.

Reading memory outside the frame that a buffer holds (past its width or
height, or outside all four buffers) fails the run, although the interface
does not forbid it, because the verifier never needs such a pixel. A hold of
the pixel input longer than 4,096 cycles with fewer than four frames in flight
fails too. The longest hold we expect is a scrub pass after a small frame,
512 steps of 3 cycles, about 1,500 cycles.

Results
-------

The table below comes from the sign-off command's bench step, run from the
project's root::

    signoff run signoff/ketch_mwd.toml --only design,bench -j 4

It builds the bench in Verilator and runs the twelve runs. Cycles are those of
the ``SUMMARY`` line, and the wall time is the one Verilator reports for each
run in that step, on this machine (15 cores shared with other jobs), in the
run of the record "Mutation check: tests for the survivors". The whole step
took 22 s, and the twelve runs 8.9 s together.

=============  ========  ============  ==========  =======
run            cycles    stall cycles  boundaries  wall, s
=============  ========  ============  ==========  =======
workload         60,501  2 (2)                  3     0.78
reset_core       24,311  523 (3)                4     0.19
reset_ctl        22,859  3 (3)                  5     0.17
framing          15,289  10 (10)               15     0.21
backpressure    166,243  2,024 (13)            13     1.72
drag             42,607  6 (3)                  4     0.31
repeat           47,343  2 (2)                  3     0.39
gradient         34,465  2 (2)                  3     0.25
panes            51,327  12 (2)                 3     0.42
buffers         268,735  5 (5)                  6     1.56
small           341,581  2,428 (48)            49     2.78
idle             27,725  1 (1)                  2     0.17
=============  ========  ============  ==========  =======

Every run passes. The stall cycles are those the bench saw since the last
``rst_n``, with the frame-boundary cycles in parentheses. The workload run
prints ``FIGURE frame_cycles 20481``, which is the second frame's 20,480 beats
and its start cycle, and the power window from 175,155 ns to 345,815 ns. The
idle run's window runs from 61,281 ns to 227,995 ns; it starts later than
before because the control port self-test now covers every byte enable.

At every start of frame whose first beats came back to back, one stall cycle
showed two beats after the start of frame was taken. An end cycle showed only
where the end of a frame is found at the next start of frame, that is after an
early start of frame or after an ignored frame. A frame that ends on its last
beat cost no cycle. The stall cycles away from frame boundaries come from the
table clear in reset_core (511 cycles), which offers beats during it, and from
full bank queues in reset_core, drag (3) and panes (10), from the held start
of frame in backpressure (about 2,000), and in small (2,380) from the bank
queues of the tall frames and from the scrub passes that the 48x16 frames
wait for. The cases of those runs leave ``STALL_CYCLES`` unchecked. The runs of the bench before these changes also passed in the
four-state simulator; the present bench has not been run there yet.

Lookup round trip
-----------------

``tb/mwd_lookup_trip_tb.v`` times the lookup round trip of *Ketch-MWD
specification*, section "Lookup latency", on one isolated request at a
time. Its partition bench inserts a tile into both banks, lets the scrub pass
finish, and then looks the tile up once from each bank with no other request
anywhere near. It requires the candidate in the tracker's input register
within 7 cycles of the lane pins (the bound of 8 less the top's lane
register). It then moves ``raster_y`` past the candidate's row by
``CLOSE_ROWS`` and requires the record on the output port within 4 cycles
(the raster port register, the closing limit, the closing flag and the output
register), so a candidate that waits in the input register for the next
request fails.

Its top bench forces the window-hash output register and requires the
candidate in the tracker's input register within 8 cycles of it. It
inserts eight window hashes, one in each of the eight banks, whose fold
keys W[13:11] take every value from 0 to 7, and looks each up on both
lanes. At the partitions' lane pins each lookup must arrive once, in the
partition and with the bank bit that W[2:0] XOR W[13:11] gives, so a top
without the bank fold fails (27 failures on release 1.1's top). ``make
check-lookup-trip`` runs both benches on the final netlists, and ``make
check-lookup-trip-rtl`` runs both on the RTL, which needs no layout. On the
RTL the partition's part takes 5 cycles, the whole trip 6, and the record
leaves 4 cycles after the raster passes it.

Join order in the tracker
-------------------------

``tb/mwd_join_order_tb.sv`` is a partition bench for the tracker's join rule
of *Ketch-MWD specification*, section "Displacement and the tracker", when
two banks' candidates reach the tracker out of raster order. Two tiles of one
partition, one above the other, are inserted in the first frame, the upper
one in bank 1 and the lower one in bank 0, and both move by (32, 0) in the
next. ``JOIN_GAP`` is 0 and ``CLOSE_ROWS`` 48, so nothing closes before the
end marker.

=====  =================================================  ==========================
frame  requests at the lane pins                          what must leave
=====  =================================================  ==========================
0      both tiles inserted, then the end marker           nothing but the end
1      both lookups in one cycle, so the lower tile's     one record of both tiles
       candidate reaches the tracker first and opens      (64, 32) to (79, 63)
       the record, and the upper one must join it from
       16 rows above
2      the upper tile's lookup eight cycles before the    the same record
       lower one's, in raster order
=====  =================================================  ==========================

In the top this order can arise when bank 1 of a partition waits behind its
end marker while bank 0 goes on, because the tracker takes bank 0's
candidates first. The bench ends with ``BENCH PASS`` or ``BENCH FAIL:`` like
the top's bench, so that sign-off can run it as an extra bench of the
partition, which counts in the mutation check and in coverage but not at a
release. A drop of an insert or a candidate also fails it. It ends after
4,555 cycles, in the run of the record "Mutation check: repeatable proofs
and the tracker's join order".

Frames cut by framing errors
----------------------------

A framing error ends its frame at the offending beat, and the frame is closed
like a complete one (*Ketch-MWD specification*, section "Pixel input and
framing"). Every window whose pixels were all taken before that beat must
therefore be hashed and judged under the request rules, ahead of the frame's
end marker, and no window may be formed from pixels that were not taken.
``tb/mwd_word_cut_tb.sv`` checks this on the front end alone. It drives
``mwd_front_end`` behind the core reset synchronizer
(``tb/mwd_front_end_proof.v``) with ``ENABLE`` set, 64x32 frames and
``context_free`` high, and it watches the request lanes and end markers.

For a ``pix_tuser`` error at beat b of row r, and for a short line whose early
``pix_tlast`` is on beat b, the frame takes beats 0 to b-1 of row r. A long
line loses the line's last beat, so row r keeps pixels 0 to ``WIDTH``-3. With
t the beats taken in row r, the window at (x, y) is real when y < r, or when
y = r and x < 2t. The line buffer works on words of 8 pixels (4 beats), so
when t is not a multiple of 4 the windows that end in the last, incomplete
word of row r need more than the complete words. We call that word the cut
word.

The stream holds 79 frames: a clean frame first and again after every cut
frame. Each cut is played once with the next start of frame at once, so that
``pix_tvalid`` stays high, and once with 3 idle cycles after it. Short lines
in the last word and long lines are played a third time with 5 more beats of
the frame after the offending one, which must be dropped:

==========  ===================================  ===================================
cut         mid-row (row, beat, lane)            last word (row, beat, lane)
==========  ===================================  ===================================
pix_tuser   19, 12, 0; 15, 9, 1; 24, 18, 2;      16, 28, 0; 22, 29, 1; 31, 30, 2;
            28, 15, 3                            26, 31, 3
short line  21, 20, 0; 17, 13, 1; 30, 10, 2;     15, 28, 0; 27, 29, 1; 18, 30, 2
            23, 19, 3
long line                                        20, 31, 3; 31, 31, 3
==========  ===================================  ===================================

A short line cannot end at lane 3 of the last word, because ``pix_tlast`` on
beat 31 is the line's own end. The long lines take that place. The whole
stream is played twice. In the first pass ``advance`` stays high, and in the
second it drops for stretches of 1 to 6 cycles, about once in 16 cycles.

``scripts/word_cut_case.py`` writes the schedule and the expected requests to
``tests/word_cut/frames.hex`` and ``requests.hex``, and their first line
gives the command. Pixels come from a hash of each frame's content seed and
the position, which the bench and the generator compute alike, so no pixel
is stored. The model's ``FrameHashes`` gives the requests, and the generator
keeps those of the real windows. It picks each cut frame's seed so that the
last two windows taken in row r both make requests and at least one request
lies outside the cut word.

=============  =============================================================
check          what must hold
=============  =============================================================
requests       the requests of a frame, taken in cycles with ``advance``
               high, equal the model's requests of its real windows as a
               set (position, lookup, insert and hash), and none comes twice
order          every request carries the generation of the frame whose end
               marker comes next, every end marker its frame's generation,
               and no request shares a cycle with an end marker
comparisons    every frame compares at least one request
frame errors   one ``frame_error`` pulse in each cut frame and none in a
               clean one; ``frame_number`` counts from 0
pixel rate     in the first pass at most one cycle with ``pix_tvalid`` high
               and ``pix_tready`` low in each frame, and two in a frame that
               follows a ``pix_tuser`` cut, whose offending beat also waits
               for the tick that ends the cut frame
time-out       the stream within twice its length, and the last end marker
               within 2,000 cycles after it
=============  =============================================================

The bench prints a ``FRAME`` line for each of the 158 frames with the
requests compared, those in the cut word, the misses and the stall cycles,
and ends in ``RESULT DONE`` or ``RESULT FAIL``. ``make check-word-cut`` runs
it on the RTL.

The check passes on the RTL, comparing all 24,956 requests of the two
passes in about 3 s. It failed before the line buffer took partial words,
with every request of the cut words missing (run record *Windows of a
partial word before a framing error*). A window formed from pixels that
were not taken shows only when it makes a request, about one window in
four on random pixels. The bench has not been run on a netlist or in
Verilator.

Proofs of mutants
-----------------

Some survivors of the mutation check are expected to change no output, and
we check that with the equivalence checker instead of a test. ``make -f
tools/mutant_proofs.mk mutant-proofs`` rebuilds each of them from its line in
``build/signoff/grade_133/<level>/mutants/mutants.csv``, which the mutation check of
the sign-off run writes. ``scripts/mutant_copy.py`` copies the level's RTL
into ``build/mutant_proofs/<name>/rtl`` and applies the change at the file,
line and text that the line gives, and it fails when these do not match the
RTL exactly. A mutant inside one instance goes into a renamed copy of its
module, so the other instances keep the design's. The copy is synthesized in
a wrapper that puts the top's core reset synchronizer in front of the
partition or the front end, the netlist is proved equal to the copy's own
RTL, and then to the design's RTL in the same wrapper. Both proofs start from
a reset held for four clock edges, hold ``scan_en`` and ``test_mode`` at 0,
leave registers free to be matched in any way, and take a reset that ends at
a clock edge as released after that edge. The SRAMs are compared at their
pins. A proof passes only on exit 0.

=========  ===================================  ==================================
name       mutant and wrapper                   what a pass shows
=========  ===================================  ==================================
top109     top 109 in ``u_part3``, partition    the top with the mutant equals the
           wrapper                              design
part107    partition 107, partition wrapper     every partition with the mutant
                                                equals the design
part24     partition 24, partition wrapper      equality only where nothing reads
           with ``req_ready`` masked by the     ``req_ready`` in the cycle in which
           core reset                           the core reset asserts
=========  ===================================  ==================================

The proofs named ``part24-pins`` and ``part16`` are run one at a time with
``mutant-proof-<name>`` and do not pass. Part 16 writes a tag bit inverted
into the SRAM, which is compared at its pins. Top 97, which loads
``column_gen`` in every cycle, is not equivalent: the last column pairs of a
frame whose next frame starts at once then carry the next frame's
generation, and ``make check-word-cut`` fails on it. Top 11 and 18 change
only idle power and ``make check-idle-gates`` fails on them, and top 20,
the control reset's bypass select held at 1, fails ``make
check-reset-sync``. The top reads ``req_ready`` of all four
partitions in ``STATUS`` bit 16, through ``advance``, on ``clk_ctl`` and
outside the core reset, so part 24 is not equal at the top's pins and the
masked proof does not cover that path.

Release 1.2
-----------

Release 1.2 folds the anchor and bank fields (*Ketch-MWD specification*,
section "Column and window hashes"). In release 1.2 its bench, model, case
generator and cases were a patch laid over release 1.1's in a copy; since
release 1.3 they are the base sources, and the top-level bench and the
bank probe are locked as release 1.2 signed them off. The bench can play
several cases in one run, and each run reads its cases through
``+case_root=`` (``tests/cases`` by default).

The bench still has twelve runs. The gradient run became ``full_rate``,
which plays the gradient, then three full-width cases and
``queue_pairs``, each after both resets:

================  ============================================================
case              what it drives and checks
================  ============================================================
``wide_text``     1920x96, a uniform area with three lines of text from row
                  48, scrolled up by 4 rows; stall cycles, bank load and
                  counters (its records drop at the verify queue and are not
                  compared)
``wide_stripes``  1920x48, vertical stripes of period 2 under a rule every 8
                  rows; stall cycles
``wide_dots``     1920x48, a black 8-pixel dot grid on white; stall cycles
``queue_pairs``   256x48, both lanes into bank 6 at an odd write place of its
                  queue, three times; records and counters
================  ============================================================

Each full-width case prints ``FIGURE <case>_stall_cycles``, the cycles of
the second frame's window less its beats and its start cycle, which must
be 0 (two pixels a cycle), and ``FIGURE <case>_frame_cycles``. The bank
load is read by a probe at the partitions' lane pins
(``tb/mwd_bank_probe.sv``), which sign-off's bench may not use, in
``make wide-rtl`` and ``wide-netlist`` (the final netlists); in release
1.2 these were ``eco-wide-rtl``, ``eco-wide-netlist`` and ``eco-wide-before``
(release 1.1's RTL, the expected miss).
``scripts/wide_cases.py`` holds the busiest bank of ``wide_text`` to 1.5
times the mean and the probe's counts to the model's, bank by bank.

The generator rebuilt the sub-cases of ``small`` for the new fields and
asserts every corner that a case must reach (the lone mark's record in
frame 17, greys that reach the queue's bank alone and wrap it, the scrub
lag, 15 open records, the x = 1024 split corners, colliding tiles in one
bucket, a grey moved by 21, 37 that is inserted on lane 1 and looked up on
lane 0). It writes no case when one is missed, and with ``--check-fields
1.1`` it shows each of them missed. Figures are in the run records "Bench
cases of release 1.2" and "Bench of release 1.2 on the changed RTL".

What is not checked
-------------------

* Four frames in flight are reached only in the backpressure run, with equal
  frames, because a fourth frame of new content would overwrite the source
  buffer of the oldest one, which the specification forbids.
* The exact cycle of every handshake is not compared with the model, only
  the order of records and frame-end records and the counters.
* ``INSERT_DROPS``, ``CANDIDATE_DROPS`` and ``MERGE_BYPASSES`` are checked
  only against the model, because they cannot be seen at the ports.
* ``scan_out``, scan shift and ``test_mode`` are not exercised. Scan is left
  to the sign-off flow.
* A control write on the same ``clk`` edge as the start of frame that copies
  the register is not produced, so that rule of the interface is untested.
* The x = 1024 cell boundary is reached in CI only by the two 1056x32 frames
  of the small case, which hold eight tiles. Text across that line is
  checked only by the full-screen case, by hand.
* Whether records arrive in time is checked only for the lone pixel of the
  small case. With many records the verifier's latency depends on the memory,
  so no bound would hold in general.
* Saturation of the frame-end counts at 1023 and the wrap of the counters
  are not reached by any case.
* Part 10 of the partition's mutation draw is caught only by the join order
  bench, so at a release it still counts as a survivor.
* No run reads ``STATUS`` in the cycle after the core reset asserts, where
  part 24 of the partition's draw was seen to differ.
* In release 1.2 ``wide_stripes`` and ``wide_dots`` make no lookups under
  either release's fields, so they guard against a fold of an even
  distance but cannot tell the releases apart, and ``wide_text`` compares
  no records.
* No case in CI leaves ``MEMORY_ERRORS`` unchecked, so no run sends error
  responses and the memory error flag is only checked to stay clear.
