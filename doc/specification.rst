Ketch-MWD specification
=======================

Ketch-MWD is the moved-window detector of a remote-desktop encoder. It
watches the captured screen as a pixel stream, finds rectangles that moved
since the previous frame, checks each one against both frames in memory
and sends the verified moves out as 64-bit records. The encoder then sends
a move instead of pixels.

The block is built in IHP SG13G2 as one top, ``ketch_mwd``, and four
identical hardened partitions, ``mwd_partition`` (instances ``u_part0`` to
``u_part3``). One layout is sold in two speed grades, 120 MHz and
133.33 MHz (section "Speed grades"). Ports, registers and record formats
are in *Ketch-MWD interface*; this document explains how the block works,
what it promises and how it is laid out.

How a move is found
-------------------

Every pixel is reduced to an 8-bit digest. Every 16x16 window of digests
gets a 32-bit hash. Some windows are *anchors*, chosen by their content.
Anchor windows of frame N-1 that sit on the 16-pixel grid are stored in a
hash table (the *insert*), and every anchor window of frame N looks itself
up in that table (the *lookup*). A lookup that finds an entry gives a
*candidate*: the window now at (x, y) was at the tile's position in the
previous frame, so the content moved by the displacement between the two.
Candidates with the same displacement are clustered into rectangles, and
each rectangle is compared pixel by pixel in both frames before it is
reported.

Take a text editor scrolled up by 16 lines. A tile of frame N-1 with its
bottom-right pixel at (127, 415) holds part of a word. In frame N the same
word sits 16 rows higher, and the window whose bottom-right pixel is
(127, 399) has the same 256 digests and therefore the same hash. Its
lookup hits the tile, and the candidate has the displacement (0, -16).
Neighbouring hits with (0, -16) grow one rectangle, which is verified and
leaves as a record "source (112, 400), destination (112, 384), 800 x 600".

Frames and positions
--------------------

Pixels arrive two per beat on the pixel stream. Beat b of a line carries
the pixels at x = 2b and x = 2b+1. A frame is ``HEIGHT`` lines of
``WIDTH`` pixels, both copied from the control registers at the frame's
start. ``WIDTH`` is a multiple of 16 from 16 to 1920 and ``HEIGHT``
lies from 16 to 1200. A 1920x1200 frame is 1,152,000 beats.

Every position below is that of a window's bottom-right pixel. A window at
(x, y) covers the pixels x-15 to x and y-15 to y, and exists when
x >= 15 and y >= 15, so the whole window lies in the frame. Tile (tx, ty)
is the window at (16 tx + 15, 16 ty + 15); a 1920x1200 frame has 120 x 75
= 9,000 tiles.

Frames are numbered from 0 after ``rst_n``. Only frames that start with
``ENABLE`` set get a number. The table generation of frame N is N mod 4.

Digest
------

The digest of a pixel with colour bytes R, G and B is::

    D = SBOX[R ^ rotl8(G, 3) ^ rotl8(B, 6)]

where ``rotl8`` rotates a byte left and ``SBOX`` is the substitution table
of the AES cipher (*FIPS 197, Advanced Encryption Standard*, section
5.1.1). The linear part is invertible on bytes, so all 256 grey levels
give different digests. The table is the only nonlinear step of the hash.

Column and window hashes
------------------------

The column hash of column x for a window whose bottom row is y is::

    C(x, y) = XOR over r = 0..15 of rotl32(D(x, y-r), 2r)

with each digest zero-extended to 32 bits. The window hash is::

    W(x, y) = XOR over i = 0..15 of rotl32(C(x-i, y), i)

Bit fields of W pick the bank and entry. Release 1.2 folds two of them
with bits 11 places lower:

===========  ================  ================================  =============================================
field        release 1.1       release 1.2                       use
===========  ================  ================================  =============================================
bank         W[2:0]            W[2:0] XOR W[13:11]               bits 2:1 the partition, bit 0 its bank
bucket       W[11:3]           W[11:3]                           0 to 511
tag          W[27:12]          W[27:12]                          stored with the entry
anchor       W[31:30]          W[31:30] XOR W[20:19]             the window is an anchor when the field is 0
===========  ================  ================================  =============================================

Both lanes, lookups and inserts use the same fields. A digest of row r and
column i of the window lands on bits 2r + i to 2r + i + 7 of W, so a
window whose texture lies only in its four bottom rows reaches no higher
than W[28], and in release 1.1 its anchor test is decided by the rows
above it alone. Folding in W[20:19] and W[13:11] lets those rows decide
both fields. W[13:11] lies inside the bucket and tag, so bank, bucket and
tag still give W[27:0] back, and no two hashes share an entry that did not
before. The folds join bits an odd distance apart, because an even
distance fails on periodic content: vertical stripes of period 2 under a
rule every 8 rows give W of period 2 bits (0x55555555), which an even fold
would make an anchor in bank 0 at every position.

The partition receives bucket, tag and bank bit 0 and is the same in both
releases. In release 1.2 the top's window hash folds the anchor field
ahead of its output register and the crossbar folds the bank field ahead
of its lane registers: ten two-input XOR functions, built from the top's
spare cells in metal (section "Release 1.2").

In the RTL the digests of a row are stored in slot ``y mod 16`` of the
line buffer. Rotating each row by its offset in the window would need a
barrel shifter per row, so the hardware rotates slot s by the fixed amount
-2s and rotates the XOR of the column once by 2 (y mod 16). Row y-r then
gets the rotation 2 (y mod 16) - 2 ((y-r) mod 16), which is 2r modulo 32,
and the result equals C(x, y).

Which windows make requests
---------------------------

Three rules remove windows that would give false or useless requests.

*Flat windows.* Slot rotations are all even, so a column whose 16 digests
are equal, or repeat with period 2 or 4, hashes to one of a few values
that equal their own rotation by 8 (0, 0x55555555, 0xAAAAAAAA,
0xFFFFFFFF and a few more), whatever its colours. Such a column is
*degenerate*: C = rotl32(C, 8). A window whose 16 columns are all
degenerate is *flat*. This includes every window whose 256 digests are
equal, and also the border of a window dragged over a plain desktop,
which would otherwise send thousands of windows to bank 0, bucket 0,
tag 0.

*Anchors.* A window is an anchor when it is not flat and its anchor
field is 0, so about one window in four.

*Equal-hash suppression.* A window whose hash equals that of the window
one pixel to its left, W(x, y) = W(x-1, y) with x > 15, makes no request.
On a horizontal gradient or a toolbar every position along a row has the
same hash and would send two lookups a cycle to one bank; the rule keeps
the first of such a run. The first window of a row (x = 15) is never
suppressed.

A window then makes:

* a *lookup* when it is an anchor and not suppressed;
* an *insert* when it is an anchor, not suppressed, and lies on the grid
  (x mod 16 = 15 and y mod 16 = 15).

The same suppression applies to inserts. Without it a static horizontal
line drawn from x = 100 to 139 would insert its tile at x = 127 in frame
N-1, while in frame N only the window at x = 115 is looked up, since the
windows from 116 to 139 equal their left neighbours. That lookup would hit
the tile at 127 with a displacement of -12, and the compare would pass on
the uniform line, so a static screen would report a move in every frame.
With the rule the tile at 127 is not inserted.

A window that is both looked up and inserted makes one request with both
flags set. The bank reads the bucket once, does the lookup on what it
read and writes the insert back.

Hash table
----------

The table has 8 banks, two in each partition. Each bank is one
single-port 512x64 SRAM whose word is a bucket of two 32-bit entries:

=========  ======  ==========================================
bits       field   meaning
=========  ======  ==========================================
[15:0]     tag     W[27:12] of the inserted window
[17:16]    gen     generation of the frame that inserted it
[24:18]    tx      tile column; 127 marks an empty entry,
                   126 an ambiguous one
[31:25]    ty      tile row
=========  ======  ==========================================

Entry 0 is in bits [31:0] of the word and entry 1 in bits [63:32]. An
entry is *live* when tx is not 127. A request of frame N is served with
generation g = N mod 4. Each end marker carries its frame's generation,
and a bank takes the next frame's generation from the marker as it
passes, so requests still queued at a frame change are served with their
own frame's generation.

An *insert* with generation g looks at the two entries of its bucket in
order:

1. A live entry with the insert's own tag and generation g means that the
   same content was inserted twice in this frame (a glyph pair of text,
   tiled wallpaper). That entry becomes *ambiguous* (tx = 126) and nothing
   else is written, because repeated content has no single source.
2. Otherwise the first entry that is empty or whose generation is neither
   g nor g-1 (mod 4) takes the new entry (tag, g, tx, ty).
3. When both entries are live with generation g or g-1, the insert is
   dropped and counted in ``INSERT_DROPS``. The table is a cache of
   anchors, so a lost anchor only loses hits.

On its write an insert also empties the other entry if that one is live
with a generation other than g and g-1, as a scrub step would.

A *lookup* of frame N looks for generation g-1 = (N-1) mod 4. The first
live entry with that generation and the lookup's tag is its hit. A hit on
an ambiguous entry gives no candidate. A hit whose displacement is (0, 0)
is static content and gives no candidate either. Lookups and inserts of
one frame never disturb each other: a lookup reads only generation g-1,
and an insert of generation g changes only entries of generation g, empty
ones and those two or more generations old.

At 1920x1200 there are 9,000 tiles and 2,250 anchor tiles a frame, so the
two live generations fill about 4,500 of the 8,192 entries (55%).

Clear and scrub
^^^^^^^^^^^^^^^

After ``rst_n`` every bank writes all 512 words with two empty entries
before it accepts a request (512 cycles). The partitions hold
``req_ready`` low meanwhile, which holds the pixel input.

The generation has two bits, so an entry of frame N would look current
again in frame N+4. Every bank therefore *scrubs* its 512 words once in
every frame: a scrub step reads a word and, if an entry is live with a
generation that is neither the current frame's g nor g-1, writes the word
back with that entry empty. A step reads a word, captures it and writes it back two cycles
later; it starts only in a cycle in which the bank's queue is empty, and
steps overlap, so a request waits for a scrub step by at most 2 cycles. When the frame's end marker
reaches the head of a bank's queue and the pass is not complete, the bank
finishes the pass first; this back-pressures the request lanes. An entry
of frame N becomes two generations old in frame N+2 and is emptied by the
end of that frame, so aliasing cannot happen for any frame size.

A pass needs 1,024 bank cycles in the worst case (each word read and
written), 512 when nothing needs emptying. The clear after reset counts as
the first frame's pass. A frame of at least 2,048
beats (for example 256x16) therefore leaves a bank enough idle cycles for
its pass when its share of lookups is one in eight windows or less and
costs no pixel rate. Smaller frames, down to the 16x16 frame of 128 beats,
are slowed by the pass rather than allowed to alias.

Banks and queues
^^^^^^^^^^^^^^^^

Each bank has a queue of 16 requests in front of its SRAM and serves one
SRAM access a cycle. A lookup takes one access. An insert (with or
without a lookup) reads, computes and writes, and holds the bank for 4
cycles, so the next request never reads a bucket with a write still
pending. When a request arrives at an empty queue and the bank is idle it
bypasses the queue.

The two request lanes can both name one bank in the same cycle; the bank
then queues lane 0's request ahead of lane 1's. Bank conflicts are queued
and back-pressured, never dropped. A partition drops ``req_ready`` when
either of its queues has fewer than 8 free places, which covers the
requests already on their way.

Displacement and the tracker
----------------------------

A lookup hit on tile (tx, ty) by the window at (x, y) gives the
displacement::

    dx = x - (16 tx + 15)        dy = y - (16 ty + 15)

as 12-bit signed numbers, together with the window's *box*: the window
clipped to the cell of the 1024-pixel grid that holds its bottom-right
pixel::

    x0 = max(x - 15, 1024 if x >= 1024 else 0)    x1 = x
    y0 = max(y - 15, 1024 if y >= 1024 else 0)    y1 = y

No box, and so no record, crosses the line x = 1024 or y = 1024. A record
therefore fits the 10-bit width and height of the output format, and all
four partitions cut one motion at the same places.

Each partition's tracker holds ``RECORDS`` open rectangle records (15 in
this design, chosen as the Sizing section says; 8 to 24 allowed), each a box in destination coordinates with its
displacement. A candidate *joins* an open record when all of these hold:

* the displacements are equal;
* both lie in the same grid cell;
* the boxes overlap or are at most ``JOIN_GAP`` pixels apart in both x
  and y: cand.x0 <= rec.x1 + JOIN_GAP + 1, rec.x0 <= cand.x1 + JOIN_GAP
  + 1, and the same in y.

The candidate is compared with all open records in the same cycle,
because consecutive hits of one displacement must see each other. The
lowest-numbered record that it joins grows to the bounding box of both.
If it joins none, the lowest-numbered free record opens with the
candidate's box. If all records are open and none is joined, the
candidate is dropped and counted in ``CANDIDATE_DROPS``; holding it would
stop the raster that closes records, and the design never holds a
candidate.

Two panes that scroll together with static icons between them (x = 0 to
399 and 600 to 999, rows 100 to 899, scrolled by 16) have equal
displacements in one cell. They stay two records because they are 200
pixels apart, more than ``JOIN_GAP``, so each verifies on its own and the
icons between them are never compared.

A record *closes* when the raster has passed it: in the first cycle in
which the row of the window hash output, ``raster_y``, exceeds
rec.y1 + ``CLOSE_ROWS``. A closing record no longer takes candidates. It
leaves its place for the tracker's output register, one record a cycle,
lowest number first, when that register is empty or the merge takes its
record. With
``CLOSE_ROWS`` of at least ``JOIN_GAP`` + 16 no later candidate could have
joined it. At small frame widths a row lasts only a few cycles, and a
candidate still queued in a bank when its record closes then opens a new
record; both are verified on their own.

Frame end
^^^^^^^^^

At the end of every frame (its last beat, or the beat at which a framing
error ends it) the crossbar sends an *end marker* to every bank, in order
behind that frame's requests. A bank passes the marker on after its last
candidate of the frame and after its scrub pass. The tracker takes no
candidate from a bank that has passed its marker until the other bank's
marker arrives too; candidates of the next frame wait in the bank. With
both markers in, it closes all open records and then sends its own end
marker to the merge. A small moved window at the bottom right of a frame,
whose last lookups wait behind a bank conflict, therefore still joins the
record of its own frame.

Merge, verify and output
------------------------

The top's merge takes closed records from the four partitions, one a
cycle in turn, and holds up to 8 merge slots. A record joins a slot under
the same rule as in the tracker (equal displacement, same cell, within
``JOIN_GAP``), and the slot grows to the bounding box. A record that joins
no slot takes a free one. When all slots are taken it goes on to the
verify queue unmerged and is counted in ``MERGE_BYPASSES``. A slot closes
when ``raster_y`` exceeds slot.y1 + ``CLOSE_ROWS`` + 32, which leaves the
four trackers time to close their parts of the same motion. A part that
reaches the merge after its motion's slot has closed takes a slot of its
own, so one motion can leave as several records, which may overlap. Each
is verified. Like the
tracker, the merge takes nothing from a partition that has sent its end
marker until all four have; it then closes every slot and queues the
frame's end.

The verify queue holds 16 entries. A record enters only while more places
are free than there are frames whose end is not queued yet; otherwise it
is dropped and counted in ``RECORD_DROPS``. The places held back are for
frame ends, which are never dropped. The verifier and the pixel path
never wait for each other: a slow memory or a stalled record output only
fills the queue.

The verifier reads both frames over the ``mem_`` read master and compares
the 24 colour bits of every pixel of the rectangle: the source rectangle
(destination minus displacement) in the previous frame's buffer against
the destination rectangle in the current frame's buffer. A rectangle
passes when every pixel is equal and every read beat had an OKAY response.
A passing rectangle is sent on ``rec_``. A failing one is counted in
``RECORDS_REJECTED``, and in ``MEMORY_ERRORS`` too when a response was
not OKAY.

Frame buffers
^^^^^^^^^^^^^

Frame N is expected in buffer N mod ``FB_COUNT`` (3 or 4 buffers), at
``FB_BASE`` of that buffer, one 32-bit word a pixel, line pitch
``FB_STRIDE``. The addresses are copied into the frame's context at its
start and stay with its records until its frame-end record leaves.
A one-line scroll of a full screen closes its top-left record near row
1024 and leaves most of its 1,136,640 read beats for the next frame, so a
frame is often still verified while the next one is captured. Both
buffers of a frame must therefore stay unchanged until its frame-end
record has left, which needs at least three buffers.

Frame contexts and the frame-end record
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each frame in flight holds one of four frame contexts, from its start
until its frame-end record is accepted on ``rec_``. The context
keeps the buffer addresses, the frame number and the frame's counts.
When all four are in use, the pixel input holds the next start of frame
until one is free. Its two-beat input buffer can still take the start of
frame and the beat after it, and ``pix_tready`` is then low until a context
is free. The frame starts, and ``STATUS`` names it, only when it has its
context. This is the only way in which the record side can slow the pixels,
and it needs four frames in flight.

Every frame that got a number ends with a *frame-end record*, sent with
``rec_tlast`` after the frame's last verified record, even when the frame
had no record at all (the first frame after reset, for example). Its
source equals its destination, which no move can give. Its fields are in
*Ketch-MWD interface*.

Lookup latency
--------------

The round trip is counted from the cycle in which a window hash is in the
window-hash output register to the cycle in which its candidate is in the
tracker's input register, where it meets the open records. The top's
merge never sees candidates, only the partitions' closed records, because
the partitions cluster the hits; the tracker's input is therefore where a
candidate is merged.

=====  ==========  ===========================================
cycle  level       register
=====  ==========  ===========================================
0      top         window-hash output
1      top         crossbar lane
2      partition   port register (queue bypassed when empty)
3      partition   SRAM samples the address
4      partition   SRAM read data, captured at the macro's pins
5      partition   tag and generation compare
6      partition   displacement, tracker input
=====  ==========  ===========================================

The bound is 8 cycles without bank contention. The nominal trip is 6; a
scrub step that has just started can delay a request by 2 more. Contention
means another request ahead in the same bank, an insert in progress, or
both banks' candidates reaching the tracker in one cycle.

Pixel input and framing
-----------------------

The pixel input accepts a beat with ``pix_tuser`` set as a start of frame
when it is waiting for one. It copies the configuration, takes a frame
context and a frame number, and expects ``HEIGHT`` lines of ``WIDTH``/2
beats with ``pix_tlast`` on the last beat of every line. A frame that
starts while ``ENABLE`` is clear, or with ``WIDTH`` or ``HEIGHT`` out of
range, is consumed and ignored: it gets no number, no context and no
frame-end record, its beats are not counted in ``DROPPED_BEATS``, and an
out-of-range size counts a framing error. A frame starts, and copies the
per-frame registers, one or two ``clk`` edges after its first beat is
taken, or, while the pixel input is held (the clear after ``rst_n``, a
nearly full bank queue, no free frame context), when the hold ends.

Framing errors end the frame at the offending beat:

===========================  =============================================
case                         outcome
===========================  =============================================
``pix_tuser`` in mid-frame   the frame ends with its error flag set; the
                             beat starts the next frame
``pix_tlast`` early          the frame ends with its error flag set; the
(short line)                 beat and all beats up to the next start of
                             frame are dropped, and ``DROPPED_BEATS``
                             counts the beats after the offending one
no ``pix_tlast`` on a        as for a short line
line's last beat (long
line)
beats while waiting for a    dropped and counted in ``DROPPED_BEATS``; no
start of frame               frame is open, so nothing else happens
===========================  =============================================

Every framing error counts once in ``FRAMING_ERRORS``. A frame ended by an
error is closed like a complete one: its windows so far were real, their
records are verified, and its frame-end record carries the error flag.
Every window whose pixels were all taken before the offending beat is
hashed and judged as usual, ahead of the frame's end marker, including
windows that end in the row's last, incomplete 8-pixel word. No window is
formed from pixels that were not taken.

Resets
------

``rst_n`` resets the core (pixel path, line buffer, partitions, merge,
verifier, record output, the core's counters) and ``rst_ctl_n`` the
control registers. Each is synchronized in its own domain on assertion and
release, so every register changes only on an edge of its clock, and the
crossings between ``clk`` and ``clk_ctl`` stay timed.

While a reset is asserted its ports accept nothing: ``pix_tready``,
``rec_tvalid``, ``mem_arvalid`` and ``mem_rready`` are low during
``rst_n``, and ``csr_awready``, ``csr_wready``, ``csr_arready``,
``csr_bvalid`` and ``csr_rvalid`` low during ``rst_ctl_n``. After the
synchronizer releases, every port works from the next cycle.

``rst_n`` alone:

* ends every frame in flight without a frame-end record and drops its
  records and counts;
* abandons read bursts in flight. AXI ties the interface's reset to its
  partner's, so the memory fabric is reset with ``rst_n`` and owes no
  beats afterwards;
* clears the hash table in 512 cycles, during which the input buffer can
  take a start of frame and one more beat before ``pix_tready`` falls;
  that frame starts when the clear ends;
* restarts frame numbers at 0;
* drops pixel beats until the next start of frame;
* leaves the control registers as they were.

``rst_ctl_n`` alone resets the control registers to their reset values
and ends any ``csr_`` transfer in progress without a response. The running
frame is untouched, because the core copied its configuration at the
frame's start. The next start of frame copies the reset values, in
which ``ENABLE`` is clear, so frames are ignored until the registers are
written again.

Speed grades
------------

The block has one layout, closed at a core clock of 7.5 ns, and it is
signed off as two speed grades with the same netlists, DEFs and GDS. Each
grade has its own pair of sign-off configurations:

==========  ========  ===========  ===================  ======================================
grade       ``clk``   ``clk_ctl``  display              sign-off configurations
==========  ========  ===========  ===================  ======================================
120 MHz     8.333 ns  16.666 ns    1920x1200 at 60 Hz   ``signoff/ketch_mwd.toml``,
                                                        ``signoff/mwd_partition.toml``
133.33 MHz  7.5 ns    15.0 ns      1920x1080 at 120 Hz  ``signoff/ketch_mwd_133.toml``,
                                                        ``signoff/mwd_partition_133.toml``
==========  ========  ===========  ===================  ======================================

The faster grade exists for 120 Hz displays. The pixel path takes a beat of
two pixels every cycle (section "Throughput"), so a 1920x1080 frame is
1,036,800 beats, and at 120 Hz a new frame starts every 8.33 ms. At 120 MHz
the beats alone take 8.64 ms. At 133.33 MHz they take 7.78 ms, and of the
1,111,111 cycles between two frame starts 74,311 (6.7%) are left for the
frame's start and end cycles and for stalls. The 120 MHz grade stays the one
for 1920x1200 at 60 Hz, whose 1,152,000 beats take 9.6 ms of a 16.67 ms
frame period. A grade above 133.33 MHz is not offered, because the
line-buffer SRAM read already needs about 7.45 ns (section "Clock
distribution") and at 140 MHz it would have to take two cycles.

The functional SDCs read the core period from the environment variable
``MWD_PERIOD_NS``, and ``clk_ctl`` is always twice that. When the variable
is unset the period is 7.5 ns, the grade that the layout is built to, and
each sign-off configuration sets it in its functional mode. Placement, clock
tree synthesis, routing and every repair run at 7.5 ns only.

The external delays and the clock uncertainty are absolute. A partner that
was built to deliver the memory port's read data 4.4 ns after the edge
still takes 4.4 ns when our clock is faster, so both grades give the ports
the same budgets (*Ketch-MWD constraints*, section "Grades"). At 120 MHz
every path inside the block therefore has at least the time it has at
7.5 ns: 0.833 ns more on a ``clk`` path, and 0.5 ns more through a
partition port that is held to 40% of the period. Hold checks do not depend
on the period, so a layout that meets 7.5 ns meets the 120 MHz grade.
Scan shift and capture run at 25 MHz in both grades.

The 133.33 MHz grade has less room for stalls than the 120 MHz grade, so it
limits the content and the memory fabric that it can serve at 120 Hz
(section "Known weaknesses").

Clocks
------

``clk`` is the core clock, 7.5 ns (133.33 MHz) or 8.333 ns (120 MHz) by
grade. ``clk_ctl`` clocks the control registers at half that rate (15.0 or
16.666 ns). The chip's clock generator divides it from ``clk``, and its
rising edges coincide with every other rising edge of ``clk`` at the block's
pins. The two clocks are timed as one synchronous system: a path from
``clk`` to ``clk_ctl`` and the reverse each get one ``clk`` period, and no
path between them has a synchronizer. The core's configuration is copied
from ``clk_ctl`` registers at a start of frame, and the control port reads
the core's counters directly; both are ordinary timed paths. No signal is
passed between the domains as a pulse.

In scan shift and capture both clocks run at 25 MHz (40 ns) with
coinciding rising edges. ``test_mode`` is high in both, and ``scan_en`` is
high during shift and falls for the capture pulse. Capture is one pulse of
both clocks at the shift rate, so the scan test is not at speed. It times
every register-to-register path, the clock gates' functional enables, the
reset bypass and the fall and rise of ``scan_en`` around the capture pulse,
with every pin given 40% of the cycle as in shift.

Clock gating
^^^^^^^^^^^^

Idle means clocks running, no pixels, and the control port being polled.
The idle power is held to 15% of the sustained run's standard-cell power,
so the clock must stop at the roots of the large blocks, not only at the
leaves:

============================  ==========================================
gate                          enabled while
============================  ==========================================
each partition's root         a request is in its port registers, or a
                              bank, queue, pipeline, record or output
                              is busy
top, hash pipeline (behind    a beat or an end marker is in the pipeline
the pixel input register)     and the lanes are not held
top, request lanes            a window or an end marker is offered, a
                              lane is valid, or the row or a tracking
                              setting differs from the pipeline's
top, merge and verifier       a record, frame end, burst or compare is
                              in progress
top, record output            a record is waiting or being sent
top, event counters           an event pulse arrives or a registered
                              pulse is still to be counted
top, control register writes  an address or data half is taken or a
(``clk_ctl``)                 register is being written
============================  ==========================================

The request lane, event counter and control register gates are open in
every cycle in which a register behind them would take a new value, so no
port sees a difference. What still runs in idle is the clock tree down to
the gates and the partitions' roots, the reset synchronizers, the pixel
input register with its event flags, and the read side of the control
port, which the polling uses. The pixel input register stays on the free
clock because it must take a beat in the cycle in which ``pix_tvalid``
rises, and gating it would put that late input on a clock gate's enable.

Every gate is also open while its reset (``rst_n``, or ``rst_ctl_n`` for
the control registers) is asserted, so that every register behind it sees
the reset at a clock edge. The SRAMs are disabled when idle. Every root
gate is the wrapper ``mwd_clock_gate`` around ``sg13g2_slgcp_1``, and
synthesis adds leaf gates of the same cell. The test enable of each gate is
driven by ``scan_en``.

In the partition the tree between the root gate and the leaf gates toggles
in every cycle in which the root gate is open, and it is most of the
partition's clock power. Synthesis gives each enable about ten leaf gates of
four to six registers, because a gate may drive no more than the kit's
fanout of eight. In release 1.4 that tree therefore reached 699 gate clock
pins for 132 enables, and in the sustained run of ``u_part1`` it drew
4.0 of the partition's 6.72 mW of standard-cell power at 120 MHz, most of
it in the 102 ``sg13g2_buf_8`` that fed the gates. Before the tree is built,
the partition's clock stage merges the gates that share an enable, clock
and test enable into one, placed at the centre of their registers, and the
tree builder puts a gated branch behind it. The tree then reaches 131 leaf
gates. The gated branches are deeper and cost more buffers, but they toggle
only when their gate is open, which for most enables is seldom. In the same
run the tree between the root gate and the leaf gates drew 1.5 mW and the
partition 4.19 mW (run record *Partition clock gates, one for each enable*).
A merged gate stands higher in the tree than the gates it replaced, so its
enable has some 0.2 ns less time. The partition's worst setup path is such
an enable, at +0.46 ns in sign-off at 7.5 ns. The gated branches also
differ more in depth, and the partition's registers spread 0.197 ns at the
slow corner against 0.172 ns, so the partition's ECO pads the few
endpoints that its hold repair leaves under 0.12 ns at the fast corner.

At the top, synthesis gates the registers behind the root gates in the
same way, one group for each enable. The top's registers are cleared by the
synchronized core reset, and while synthesis read the reset ports under
their bound and hold exception it kept every such register's enable
multiplexer. Release 1.4 therefore had leaf gates for only 132 of the top's
6,431 register bits. Synthesis now reads ``rst_n`` and ``rst_ctl_n`` as
inputs of their clocks (*Ketch-MWD constraints*, section "Top-level
ports") and builds 816 leaf gates for 3,830 bits. The clock stage merges
them as in the partition, into 112 to 116 gates, one for each enable. Three
groups stay on their root gate's branch:

============================================  ======================================
registers                                     why they have no leaf gate
============================================  ======================================
window hash (``u_front_end.u_window_hash``)   it loads in nine cycles of ten in the
                                              sustained run, so a gate would cost
                                              more than it saves
pixel input (``u_front_end.u_pixel_in``)      port registers, held to within 0.2 ns
                                              of the clock's mean
memory read address and length                port registers, and the enable comes
(``u_verify.ar_address``, ``ar_length``)      from ``mem_arready`` with only 0.1 ns
                                              to spare at a gate's check, which
                                              comes earlier than the registers'
============================================  ======================================

The port registers and the address give up an estimated 0.2 to 0.8 mW. The
merged gates hang at different depths of the top's tree, and the balancing
step brings each gate's registers to the mean (section "Clock
distribution"). On a trial build of release 1.5 the top's own standard
cells drew 24.2 mW in the sustained run at 120 MHz, against 35.94 mW in
release 1.4 (run record *Top clock gating: synthesis' leaf gates, one for
each enable*).

The spare flip-flops that the layout adds for metal-only changes take their
clock behind the gate, root or leaf, whose registers lie nearest, so they
stand still in idle like their neighbours and the free tree does not reach
the spare clusters. Hung on the free clock, as in release 1.1, they and
their branches drew 1.49 mW of the design's 6.24 mW idle power. A change
that needs a register on the free clock moves the flop's clock pin onto a
free leaf net nearby.

Scan and test
^^^^^^^^^^^^^

Full scan with mux-D flip-flops, in chains of one clock each: four chains
in each partition, brought to top ports, four chains of the top's own
``clk`` registers and one of its ``clk_ctl`` registers, 21 in all. In
``test_mode`` the reset synchronizers are bypassed and the SRAMs are
disabled; every clock gate is open while ``scan_en`` is high.

Sizing
------

The plan estimated 15,000 cells a partition and 18,000 of the top's own,
78,000 placed in all. ``RECORDS`` is the one sizing parameter. It changes
area and not the pixel rate, so it was set after the first synthesis to
bring the counts nearest to that estimate. Trials from 12 to 20 records
(run record *Sizing RECORDS*) cost 405 placed cells a record in each
partition, and ``RECORDS`` is 15, which placed 15,200 cells a partition,
1.3% over its estimate. The top alone placed about 36,300 cells in those
trials, so no value of ``RECORDS`` could reach the total. Even 8 records
would have left the design near 85,000 placed cells.

As built, the design is larger than the estimate. The counts below are
standard cells without fill, from the release 1.3 build (``make signoff``
at commit 57b07a3 in a clean clone). The final counts include the clock and
reset trees, port buffers, repair, tie cells and antenna diodes. The spare
cells for metal-only changes (169 in a partition and 429 at the top, with
their ties) are counted apart, in the last column, and are in neither of
the others; the placed counts include them.

===================  ========  ===========  ======  =======  ======
cells                estimate  synthesized  placed  final    spares
===================  ========  ===========  ======  =======  ======
partition            15,000    13,082       15,385  16,865   169
top's own            18,000    31,323       36,188  39,918   429
design, in all       78,000    83,651       97,728  107,378  1,105
===================  ========  ===========  ======  =======  ======

A partition places within 3% of its estimate. The top's own cells are
twice theirs, and *Ketch-MWD cells by unit* counts them unit by unit. Most
of the excess is state that the top keeps in flip-flops, with the logic
that selects, compares or hashes it. These blocks hold 4,736 of the top's
6,431 registers and 20,500 of its final cells (counted on the build of
3e474b8, whose RTL lacks only the three root clock gates):

===============  ===========================================  =========  =====
unit             block                                        registers  cells
===============  ===========================================  =========  =====
``u_verify``     verify queue, 16 records of 66 bits          1,056      3,543
``u_front_end``  window hash, two windows a cycle             869        3,686
``u_front_end``  column-hash partials of the four SRAM pairs  840        3,631
``u_merge``      eight merge slots                            544        3,238
``u_verify``     compare ring, four beats of 96 colour bits   384        1,469
``u_counters``   eleven 32-bit event counters                 390        1,402
``u_csr``        control registers                            228        1,274
``u_verify``     frame table and verify slots                 425        2,257
===============  ===========================================  =========  =====

The pixel rate of two pixels a cycle doubles the hash logic, because two
windows are hashed and judged in every cycle and the line buffer's words
are folded two columns at a time. The verifier's queue and slots hold whole
records, because records leave the merge at any time while the verifier
walks a rectangle for many cycles. In the release 1.0 build the layout
added 11,052 cells at the top (5,814 of timing repair, 1,348 hold buffers, 1,390 clock buffers, 894 in
the reset tree, 942 antenna diodes, 400 port buffers and 264 tie cells),
which is 28% of the routed top. No function was padded or cut to approach
the estimate.

The layout of release 1.4, closed at 7.5 ns, ends at 39,643 of the top's
own cells and 17,148 a partition, spare cells apart (build of commit
524d808), against the 39,918 and 16,865 of the table.

Throughput
----------

The pixel path takes a beat every cycle: two pixels a cycle, so a
1920x1200 frame takes 1.15 million cycles and a 256x160 frame 20,480. Starting a frame takes a
cycle in which no beat is taken, so a frame costs its beats plus one
cycle. A frame ended by ``pix_tuser`` in mid-frame costs one more cycle
at its end. An ignored frame takes no start cycle but one at its end, so
it costs its beats plus one. Otherwise the pixel path slows only when a bank queue fills (bank
conflicts on pathological content), during the clear after reset, for a
scrub pass that a small frame cannot hide, or when all four frame
contexts are in use.

Power
-----

Power is judged on the workload bench's sustained run, whose window is
given in section "Routing and power", and on its idle run, whose
conditions are given in section "Clock gating". Standard-cell power is
summed over the top's own cells and the four partition instances, each
instance with its own activity (``make measure-idle``), and the SRAMs are
counted apart. The clock network is judged as the clock tree together
with the registers' clock pins (``make measure-clock-power``), because a
leaf gate moves power between the two classes. In release 1.4 at 120 MHz
the whole design drew 60.57 mW, of which 26.96 mW was the clock tree and
25.78 mW the registers' clock pins (run record *Clock power of release
1.4*).

Sign-off's own power figure counts one partition run for each of the four
instances. That run takes the activity of ``u_part2``, the busiest instance
in the sustained run, so the figure bounds the partitions from above.
Release 1.4's layout reads 98.28 mW at 120 MHz and 109.20 mW at 133.33 MHz
this way, against 88.77 and 98.62 mW with the activity of ``u_part0``,
which release 1.4 used (run record *Sign-off power on the busiest
partition*).

Sustained and idle power
^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.5 holds the whole design's standard-cell power, summed per
instance, to these targets:

=======================  ================  ================  =====================
figure                   120 MHz           133.33 MHz        release 1.4, 120 and
                                                             133.33 MHz
=======================  ================  ================  =====================
sustained                at most 54.5 mW   at most 60.5 mW   60.57 and 67.30 mW
idle                     below 4.34 mW     below 4.82 mW     4.34 and 4.82 mW
idle against sustained   at most 7.5%      at most 7.5%      7.16% at both
=======================  ================  ================  =====================

The idle ratio of 7.5% is tighter than the limit of 15% in section "Clock
gating", which ``make measure-idle`` checks. At the sustained targets it
allows about 4.09 mW of idle power at 120 MHz and 4.54 mW at 133.33 MHz.
Idle power falls less than sustained power when gating improves, because
what still runs in idle (section "Clock gating") is what no gate stops. On
a trial build of release 1.5 the whole design drew 39.94 mW sustained and
3.60 mW idle at 120 MHz, 9.01%. In the release run of release 1.7, which
passed sign-off, it drew 39.08 mW sustained and 2.64 mW idle at 120 MHz
(6.76%), and 43.41 and 2.93 mW at 133.33 MHz (6.75%).

Floorplan
---------

The floorplan follows the data flow: pixels enter on the west, the line
buffer and hash pipeline run west to east across the north half, the
request lanes run along a spine above the partitions, and records and the
memory port leave on the east and north.

::

    north edge: mem_ pins over the verifier, supply taps
    +------------------------------------------------------------------+
    | pixel in |  line buffer: 4 facing SRAM pairs      | verifier     |
    | digest   |  (R90 and R270, pins toward each pair's | merge, CSR   |
    |          |   channel), column partials in channel | record out   |
    |----------+----------------------------------------+--------------|
    |  window hash, crossbar lane registers (the spine)                |
    |---------------+--+---------------+--+---------------+--+---------|
    |   u_part0     |  |   u_part1     |  |   u_part2     |  | u_part3 |
    |   ports on    |  |               |  |               |  |         |
    |   north edge  |  |               |  |               |  |         |
    +------------------------------------------------------------------+
    south edge: supply taps, a margin of about 60 um under the partitions

Sizes
^^^^^

The partition is 690 um wide. Its two bank SRAMs (784.48 x 191.34 um each)
stand along its west edge in R90, pins facing east, and along its east edge
in R270, pins facing west, so both banks' pins face the logic between them.
The bank logic is at the bottom and the tracker and queues near the ports on
the north edge. The height followed from the starting utilization of 52%
(standard-cell area after scan insertion over the row area left by the
macros and their halos), and the outline was then fixed at RTL freeze. With
``RECORDS`` = 15 the placed partition holds about 354,000 um2 of cells, so
it needs about 681,000 um2 of rows and is about 1440 um tall. As built, the
macros and their halos leave 652,827 um2 of rows, and the partition places
355,563 um2 of cells in them (54.5%) and ends at 386,928 um2 (59.3%) once
routed, with its clock tree and repair. The top's own cells take 716,448 um2
once routed, 40.9% of its rows. These figures come from the build named in
the Sizing section.

The partition's floorplan keeps the outline of 690 x 1440.18 um rather than
sizing the height from each synthesis. At the port budgets below, synthesis
gives 340,973 um2 of cells with their scan twins against 340,140 um2 before.
Sizing from that would have added a row (1443.96 um), and the pins would no
longer have matched the pin file. The cells fill 52.1% of the rows beside
the SRAMs.

Four partitions in a row with channels of 40 um take 4 x 690 + 3 x 40 =
2880 um, and they sit 60 um from the south and west edges. Above them the
spine carries the window hash and the lane registers, and above the spine
the line buffer's eight SRAMs stand upright (784 um tall) in four facing
pairs. With a spine of about 120 um the die is 2449.44 um tall, and the
outline of 1.25:1 makes it 3060 um wide; the width beyond the partition
row goes to the top's own logic on the east. This outline, 3060 x 2449.44
um, is fixed at RTL freeze.

Partition ports are on its north edge, facing the spine. Every partition
input comes from a top register and every output goes to one, so each
boundary path is one clock period shared between the two levels. The
partition registers each input next to its pin and drives each output
straight from a register, so it needs little of the period. The top needs
more: its lane bits cross the spine, and the records and ``req_ready`` pass
the merge's arbitration or the crossbar before a top register, which can
take more than half the period. A port's budget is the top's part of the
path (the port's input or output delay). It is at least 40% of the period, and
more where the top's own paths take more at 7.5 ns:

==============================================  =========  ==========  ====================
ports                                           direction  top's part  partition's part at
                                                                       7.5 ns
==============================================  =========  ==========  ====================
``lane0_data``, ``lane1_data``, ``out_ready``   in         3.4 ns      3.85 ns
``join_gap``                                    in         3.3 ns      3.95 ns
``out_valid``                                   out        5.9 ns      1.35 ns
``req_ready``                                   out        5.6 ns      1.65 ns
``insert_drop``                                 out        5.3 ns      1.95 ns
``out_end``                                     out        4.2 ns      3.05 ns
``candidate_drop``                              out        3.9 ns      3.35 ns
``out_data``                                    out        3.5 ns      3.75 ns
every other port                                both       40% of the  4.25 ns
                                                           period
==============================================  =========  ==========  ====================

The partition's part is the period less the top's part and the setup
uncertainty of 0.25 ns. The budgets are absolute and stay the same at
120 MHz, because the top's paths do not scale with the period, and only the
40% floor grows from 3.0 to 3.333 ns. The top's paths that set them are
derived in *Ketch-MWD constraints*, section "Partition budgets". The lane
registers sit in the middle of the spine, so that the farthest partition's
lane bits arrive within the top's part.

Routing and power
^^^^^^^^^^^^^^^^^

The partitions route signals on Metal1 to Metal5 (TopMetal1 is allowed) and
the top through TopMetal2. The SRAMs block Metal1 to Metal4, so partition
straps share Metal5 and TopMetal1 with the request lanes and the SRAM pin
escapes. Each partition has Metal1 rails, Metal5 straps over its SRAMs on
their supply pins and TopMetal1 stripes, which are its supply pins at the
top. The top adds TopMetal2 straps that cross the partitions' TopMetal1
pins, a TopMetal1 and TopMetal2 mesh over its own area, and TopMetal1 stubs
in the south margin. Supply enters at ten TopMetal2 taps, five on the north
edge (VDD, VSS, VDD, VSS, VDD) and five on the south edge (VSS, VDD, VSS,
VDD, VSS). All four partition instances carry the same grid, and the grid
is never thinned to help routing or timing.

The static drop limit of 2% at 1.25 times peak power is 1.6% at the
sustained run's power. The top takes 1.2% and each partition 0.4%, since
the drops of the two levels add. Because each level's own analysis treats
the other's wires as ideal, the whole grid is also analysed flat, fed only
at the taps, at 1.25 times the sustained run's power, with the worst strap
and via current densities held to 70% of the technology LEF's DC limits.
The power of the sustained run is taken between the second frame's first
and last accepted beats, when the pixel path is at full rate; the
verifier's power from the run's tail is added to it for the flat analysis,
because in continuous traffic the verification of one frame overlaps the
pixels of the next.

Clock distribution
^^^^^^^^^^^^^^^^^^

``clk`` enters on the west edge and ``clk_ctl`` on the east. Each level
builds its own tree below its root gates. At the top the tree builder
balances each clock on its own, with a bound on the skew between any two
registers, and the layout tool's own pass evens out the built tree. A
balancing step then works in five places on the placement estimates after
the tree is built. On the routed wires the clock trim (below) takes the root
gates, the SRAMs and the port registers again, and the balancing step,
at the start of the ECO, ``clk_ctl`` and the partitions' clock pins:

* a root clock gate of ``clk`` whose registers are late on average is moved
  up the tree and delayed back to the mean arrival at the registers of
  ``clk``;
* a leaf gate of ``clk`` whose registers lie more than half a buffer (about
  0.05 ns) from that mean on average is moved up the tree or delayed, on
  the placement estimates only (below);
* a chain at the root of ``clk_ctl``, next to its port, brings its
  registers to within half a buffer of 0.1 ns before that mean, with up to
  two more buffers for the fast corner (below);
* each line-buffer SRAM's clock pin is moved up the tree and delayed back
  to 0.3 ns ahead of its earliest capture register, or of the mean where
  that register is later (below);
* a buffer goes ahead of any partition's clock pin that is more than 50 ps
  ahead of the latest of the four, by more than half a buffer. A buffer
  ahead of a partition's heavy clock pin takes about 0.15 ns on the routed
  wires, so the four pins are held to within 0.15 ns of the latest.

In the partition the same kind of step sets its two SRAMs ahead of its
registers (the last paragraphs of this section).

The targets come from the timing between the clocks and from sign-off's
clock check. The two clocks are timed as one synchronous system, so any
difference between their insertion delays is skew on every path between
them, which costs hold buffers on one side and setup on the other. Held
within the spread of ``clk``'s own registers (about 0.26 ns at the slow
corner), it costs no more than a path inside ``clk``. The line-buffer SRAMs
are clocked well ahead of the mean, because their read is the longest path
at the top (below). The top's tree gives each partition's clock pin the
allowance that the partition's timing view states for its own tree (about
1.7 ns at the slow corner, the ``max_clock_tree_path`` of its ``clk`` pin),
so that registers on both sides of a partition boundary see the clock at
about the same time. The tree builder placed the four pins up to 0.17 ns
apart, and evening them to the latest keeps the partitions' output paths
from needing hold buffers at the top.

=======================  ==============================  ==============================
sinks                    target at the slow corner       target at the fast corner
=======================  ==============================  ==============================
``clk`` registers        every one within 0.4 ns of      every one within 0.4 ns of
                         their mean M                    their mean M
port registers           within 0.2 ns of their clock's  within 0.2 ns of their clock's
                         mean                            mean
lane registers           within 0.2 ns of M              within 0.2 ns of M
``clk_ctl`` registers    within ``clk``'s spread, mean   within ``clk``'s spread, mean
                         within 0.2 ns of M              within 0.2 ns of M
SRAM clock pins          0.25 to 0.45 ns ahead of M      0.08 to 0.22 ns ahead of M
partition clock pins     within 0.15 ns of the latest    within 0.15 ns of the latest
                         pin                             pin
=======================  ==============================  ==============================

The chain at ``clk_ctl``'s root is set at the slow corner. Its
``sg13g2_buf_2`` cells and ``clk``'s tree do not scale alike from the slow
to the fast corner, and which of the two comes out ahead at fast depends on
the depth of ``clk``'s tree. In release 1.4 a chain buffer scaled to 0.43
of its slow delay at the fast corner and ``clk``'s tree to 0.44 to 0.46,
mostly in its long trunk, so with the means equal at slow ``clk_ctl`` came
out 30 to 50 ps early at fast. Synthesis' leaf gates made ``clk``'s tree
about 0.5 ns deeper (the registers' mean at 3.1 to 3.4 ns at slow,
against 2.64 ns in release 1.4), and that tree now speeds up more than the
chain of 21 to 25 cells. Aimed at M, ``clk_ctl`` came out 0.02 ns late at slow and 0.07 ns
late at fast, where its latest register was 8 to 11 ps past the latest of
``clk``. The chain therefore aims 0.1 ns below M at slow. On the extracted
wires a new chain buffer reads short, so the step counts it at 0.13 ns, as
it comes out once routed.

For an early ``clk_ctl`` the step keeps its corrections. On the extracted
wires it adds one more buffer (two at most) while ``clk_ctl``'s earliest
register would still be ahead of ``clk``'s at the fast corner and its
latest stays within ``clk``'s spread at slow. Where a whole buffer would
take ``clk_ctl``'s latest register past ``clk``'s at slow, it upsizes a
chain buffer to ``sg13g2_buf_4`` instead, which adds about 0.025 ns at slow
and 0.010 ns at fast. The mean can therefore stand about one buffer from M
at slow, which is why its target is the 0.2 ns that every register of
``clk`` is held to. These fast-corner steps rest on estimates that the
ECO's session, which loads both corners, reads with the corners' clock
latencies mixed. So the hold floor's session, which loads the fast corner
alone, reads ``clk_ctl``'s earliest register against ``clk``'s again and
takes the fine step where ``clk_ctl`` is still ahead.

The clock tree report of each level (``make measure-clock-tree``) checks
each of these targets at the slow and fast corners. It prints a PASS or
FAIL line for each target, and any miss fails the report.

Sign-off's clock check holds every register on a port path within 500 ps
of the mean arrival at every corner. In scan shift every register of
``clk`` is on a port path, because ``scan_en`` reaches each one, so the
check covers all 6,200 of them. The port budgets in *Ketch-MWD constraints*
count from the mean, so a register that is some time from it gives that
time of its port paths to the other side. The partitions' input registers see the clock at
about the mean through their view's allowance, so the lane registers'
offset is skew on every path into a partition. The registers on a port
path of functional mode (about 340 of ``clk`` and 100 of ``clk_ctl``) and
the lane registers are held to within 0.2 ns of their clock's mean at both
corners, less than half of the 500 ps window. In scan shift the window is
1.2 ns, and every other register is held to 0.4 ns, a third of it. This
leaves room for the difference between the flow's extraction and
sign-off's. The tree builder
balances the branches behind root clock gates only coarsely. With nothing
to stop it, it left the lane registers (the 141 behind the crossbar's root
gate) 0.33 to 0.46 ns after the mean. The top's tree is therefore built with
a bound of 0.2 ns on the skew between any two registers, and the balancing
step moves a root gate whose registers are late on average up the tree,
then delays it back to the mean.

The routed wires still move a branch by up to 0.2 ns. At the route stage of
release 1.7's run the lanes came 0.05 to 0.22 ns late, and the 42 registers of
the pixel input's free ``clk`` branch, which runs far from the trunk, 0.10
to 0.29 ns late. The *clock trim*, a stage between routing and the ECO,
therefore reads the arrivals on the extracted wires of the slow corner
alone, without derates, as the clock tree report reads them. It steps a root
gate whose registers' centre lies more than 0.07 ns from M, a line-buffer
SRAM whose lead lies more than 0.07 ns from 0.34 ns, and a port register
more than 0.14 ns from its clock's mean, which it takes together with the
largest branch above it whose registers are all late or all early. A step
moves the pin up the tree, where it is expected to arrive as the input of
the buffer that it skips, or puts a buffer beside it, and is taken only
where that brings the group's worst offset nearer zero. A pin moved up the
tree has no wire until it is routed, and the timer reads it as if it sat at
its driver, so each pass routes its steps and extracts the wires again
before the next one judges them; a step that a pin took before is expected
to shift it as much as it did then. There are four passes at most. The
ECO's balancing on the routed wires then keeps to ``clk_ctl`` and the
partitions' clock pins, and touches no root gate or SRAM.

Synthesis' leaf gates gave the tree builder more than its bound allows.
With the top's 979 gates apart it reported 486.6 ps of skew against its
200 ps, and one gate for each enable (section "Clock gating") brought that
to 186 ps. The layout tool's own pass then evens out the tree, and the
balancing step brings the registers behind each leaf gate to within half a
buffer of M on average. On the placement estimates their means lay from
-0.12 to +0.23 ns about M before that step. The step acts once the tree is
built and not on the extracted wires, where a pin moved up the tree has no
wire yet. A trial build that balanced the leaf gates again in the ECO moved
153 gates there and ended with 4,304 hold buffers.

SRAM leads
""""""""""

The read of a line-buffer SRAM at the top starts at its clock pin and ends
at a capture register of the column partials. At the slow corner ``A_CLK`` to ``A_DOUT``
takes 6.42 ns at the lightest entry of the SRAM's Liberty table, about
6.52 ns at the build's clock slew and the heaviest output load (45 fF on
``A_DOUT[54]`` of ``g_sram[2]``, whose capture register stood 220 um away),
and 6.855 ns with the 5% late derate. The capture register
(``sg13g2_sdfrbpq_1``) needs 0.35 ns of setup at a data slew of 0.13 ns, and
the setup uncertainty is 0.25 ns, so the read needs about 7.45 ns of the
7.5 ns period before any clock skew.

The lead of an SRAM is the mean arrival at the registers of ``clk`` less the
arrival at its ``A_CLK``, without derates. With the lead of 0.12 ns of
release 1.3 the flow read +0.030 ns on the worst read at 7.5 ns: the launch
clock arrived 2.565 ns late, the capture clock 2.387 ns early, and 0.167 ns
of common path pessimism was removed, so the derates on the unshared part
of the two clock paths took most of the lead. Each 0.1 ns of lead gives the
read about 0.1 ns, so the read's slack is about the lead less 0.09 ns. We
want +0.10 ns at sign-off and keep 0.05 ns for differences between builds
and between the flow's extraction and sign-off's, so the lead must be at
least 0.24 ns.

The balancing step aims at 0.30 ns. At the clock stage it lands within half
a buffer of the aim (0.25 to 0.35 ns). The routed wires move the leads by
up to 0.15 ns (0.198 to 0.340 ns at the route stage of release 1.7's run),
and the clock trim brings them back to within 0.07 ns of 0.34 ns where a
step can.
Its steps are coarse there: a move up the tree gave 0.17 to 0.19 ns, and a
buffer beside the pin 0.16 to 0.18 ns, since the buffer's input sits on
the slow edge of a net that feeds several SRAMs. An SRAM whose every step
would overshoot stays where it is, up to about half a step from the aim;
in release 1.7's run ``g_sram[4]`` ended at 0.416 ns and the others at 0.273 to
0.373 ns. The flow then read +0.147 ns on the worst read at 7.5 ns,
``g_sram[6]``'s at a lead of 0.284 ns.

With synthesis' leaf gates a capture register can see the clock well
before M. On a trial build the read of ``g_sram[2]`` kept +0.073 ns in
sign-off at 7.5 ns, because its capture register saw the clock 0.06 ns
before M. At the clock stage the lead is therefore counted from the SRAM's
earliest capture register where that register is ahead of M. The balancing
step traces the SRAM's outputs to the registers that they reach and sets
the SRAM 0.3 ns ahead of the earliest of them. It never takes that
reference more than 0.12 ns before M, so the lead on M is at most 0.42 ns,
inside the target of 0.45 ns. The clock trim counts the lead from M alone,
the figure of the target.

The address, control and write-data paths end at the same clock pin, so
every 0.1 ns of lead is taken from their setup and given to their hold.
Sign-off's clock check holds only the registers on port paths to its
500 ps window around the mean, and the SRAMs are on no port path, so the
window does not bound the lead, and the targets come from the SRAM's own
paths instead. At the lead of the build of commit 524d808 (0.314 to
0.364 ns at the slow corner, 0.137 to 0.147 ns at the fast corner) the
input paths had, in the flow at 7.5 ns:

============  ======================  ===================  ===================
SRAM pin      setup slack, slow (ns)  hold slack, slow     hold slack, fast
============  ======================  ===================  ===================
``A_DIN``     2.300                   0.294                0.096
``A_MEN``     2.327
``A_WEN``     3.009
``A_REN``     3.240
``A_ADDR``    3.731                   0.546                0.135
============  ======================  ===================  ===================

The trial sign-off of that commit reads ``A_DIN`` at 2.373 ns of setup and
0.092 ns of hold at the fast corner, and ``A_ADDR`` at 3.751 and 0.131 ns.
The setup of the inputs is ample, and at the upper target of 0.45 ns, about
0.1 ns beyond the largest lead that the balancing step leaves, they would
still keep more than 2.1 ns. Their hold is thinnest at the fast corner, and
the lead is what gives it, so the fast target has a lower bound as well.
The branch to an SRAM scales to about 0.45 of its slow delay at the fast
corner, so the fast targets (0.08 to 0.22 ns) are the slow ones scaled,
with a little room.

In the partition the two bank SRAMs are clocked ahead of its registers on
purpose. The read path starts at an SRAM's clock pin: ``A_CLK`` to
``A_DOUT`` takes 6.4 to 6.7 ns at the slow corner, and the bucket compare
registers (``read_word``) then take the word. The address, control and
write-data paths end at the same pin. An offset of d ns (the mean arrival at
the partition's registers less the SRAM's arrival) therefore gives the read
path d ns of setup and takes d ns from the inputs. The inputs have long hold
times: 0.99 ns at ``A_DIN`` and 0.68 ns at ``A_ADDR`` at the slow corner,
and 0.39 and 0.29 ns at the fast corner, at the build's slews. The
read-modify-write path from ``read_word`` through two gates to ``A_DIN``
takes about 0.2 ns at the fast corner. To go without hold buffers it needs
an offset of about 0.365 ns at the fast corner:

==============================================  =========
item at the fast corner                         ns
==============================================  =========
hold time of ``A_DIN``                          0.39
hold uncertainty                                0.05
the ECO's hold margin                           0.065
derates                                         0.06
less the path from ``read_word`` to ``A_DIN``   -0.2
offset needed                                   0.365
==============================================  =========

The SRAM's branch scales with the registers' tree, so the offset at the fast
corner is about 0.42 of that at the slow corner, and at least 0.87 ns is
needed there. A build whose offset came out 0.363 ns at the fast corner
(0.897 ns at slow) took eight hold buffers on ``A_DIN`` of that SRAM, and
builds at 0.42 ns took none (run record *Partition clock gates, one for
each enable*).
At the other end, every 0.1 ns of offset is taken from the input paths. At
8.333 ns the tightest of them, an address input of bank 1, had 1.18 ns of
setup at an offset of 0.94 ns, and the read path 1.8 ns. The partition keeps
this offset at 7.5 ns. Its worst setup slack in the flow on the build of
commit 524d808 is +0.688 ns, from a tracker register to a clock gate's
enable, and no SRAM path is among its twenty worst.

=======================  =========================  =========================
sinks                    target at the slow corner  target at the fast corner
=======================  =========================  =========================
SRAM clock pins          0.87 to 1.15 ns ahead of   0.365 to 0.50 ns ahead of
                         the registers' mean        the registers' mean
=======================  =========================  =========================

The SRAM pins can climb no higher than the first net below the root gate,
so their greatest offset is the depth of the registers' tree below that
net, its *tap*. In release 1.4 that depth was 0.973 ns at the slow corner,
and one stage less (about 0.22 ns) would have left about 0.76 ns at slow
and 0.32 ns at fast, below the window. A tree that is made shallower
therefore keeps the offset with delay on the trunk below the tap, which
delays every register alike. Buffers at the leaves would cost a buffer for
every cluster and would not move the registers evenly.

The balancing step aims at 1.0 ns. It moves each SRAM's clock pin up its
branch until the pin is at least that early. Where the pins reach the tap
and are still short of the aim by more than half a buffer, it puts a copy
of the tap's driver beside it, ahead of every other load of the tap, which
delayed the registers by 0.13 ns on a trial tree. It then adds
``sg13g2_buf_2`` cells ahead of each SRAM until the pin is within half a
buffer of the aim. The pin never moves onto the root gate's own net,
because the gate drives that net weakly and a load there comes later
rather than earlier. On the extracted wires of the ECO a new buffer reads
short and came out 0.15 to 0.18 ns once routed, more than half the window,
so there an SRAM is delayed only while it is beyond the window.

The clock tree report prints, at each corner, the registers' mean, the tap
and its arrival, and each SRAM pin against the window. On a build with
merged leaf gates, for example, the tap's driver put out the clock at
0.728 ns at the slow corner and the registers' mean was 1.755 ns, and both
SRAM pins came 1.001 ns ahead (0.421 ns at the fast corner).

Both SRAM clock pins end on the tree's first net, some 700 um from its
buffer, and one of the branches below that net shares their wire.
The placement estimates make that wire three times slower than the router
does, so the clock stage repairs hold on global routes. On the estimates
the 1,415 registers of that branch came 0.13 ns after the others at the
fast corner, against 0.03 ns once routed, and the repair padded every
scan and functional path into the branch (run record *Partition hold
buffers*).

Hold repair
"""""""""""

Hold is repaired to a margin of 0.065 ns over the hold uncertainty at the
fast corner. Repair may use the kit's delay cells (``sg13g2_dlygate4sd1_1``
to ``sg13g2_dlygate4sd3_1``) as well as buffers, and the latches stay
barred. Gating takes away the enable multiplexers that padded the short
paths into the registers, so with synthesis' leaf gates the top took 2,103
hold buffers on a trial build, over the project's limit of 1,528. With the
delay cells it took 1,086 to 1,126, and the partition 177 to 211 against
its limit of 300 (run record *Top hold: delay cells and a hold floor*).

Each level's ECO also has a hold floor at the fast corner, a little above
release 1.4's worst hold:

=============  ========  ========================
level          floor     release 1.4's worst hold
=============  ========  ========================
top            0.12 ns   +0.094 ns
partition      0.12 ns   +0.1156 ns
=============  ========  ========================

After the hold repair of each functional round, an ``sg13g2_buf_1`` goes
ahead of every endpoint under the floor whose setup slack is at least 1 ns.
The repair's margin applies to every path, and raising it to reach the
same few endpoints took several times the buffers (62 against 17 in the
partition). The ECO's rounds load the slow and fast corners in one session,
in which the timer mixes the corners' clock latencies and read the top's
pixel input paths 0.03 ns high, so the top's ECO ends with the floor once
more in a session of the fast corner alone (run record *Top hold floor on
the fast corner alone*). Sign-off's extraction differs from the flow's, so
sign-off can still read a few picoseconds under the floor: the top's worst
hold in sign-off is +0.113 ns and the partition's +0.119 ns.

Reset distribution
^^^^^^^^^^^^^^^^^^

Both resets of the top and the reset of each partition are designed trees
rather than nets for repair to buffer. The loads are grouped by place into
clusters of at most eight, level by level, with a buffer at each cluster's
centre (``sg13g2_buf_2`` at the leaves, then ``buf_4``, ``buf_8`` and
``buf_16``), and the tree's cells and nets are kept out of repair. Every
reset pin of a tree is therefore the same number of buffers from its root,
and the skew is only that of the wires.

At the top the core reset leaves its synchronizer through the test-mode
bypass and reaches some 6,200 registers and the four partitions' ``rst_n``
pins. The synchronizer and its bypass are placed at the centre of their
loads, and each partition's pin has a leaf buffer of its own, because it
also carries an antenna diode. The tree has five levels. The control reset
is built the same way from its own synchronizer, at the centre of the 228
control registers that it resets, in three levels. In a partition the tree
starts at the buffer of the ``rst_n`` port and reaches its 3,666 registers
in four levels, five cells from the port.

The clock tree report of each level gives every tree's depth and skew and
its worst recovery and removal slack at the slow and fast corners.

Release 1.2
-----------

Release 1.1 is the base layout, and its base layers stay as they are.
Release 1.2 changes only the top's function, with the top's spare cells
and with wiring on Metal1 to Metal5. The partition and its views are
release 1.1's.

The ten XOR functions of section "Column and window hashes" are built from
spare clusters. A cluster gives three true XORs: the XNOR2 followed by an
inverter, the A21OI whose third input is the NOR2 of its two inputs, and
the MUX2 selected by one input, with the other input and its inverse on
its data pins. The anchor gate of each lane takes the folded bits in place
of W[31] and W[30], and the crossbar's partition decode and request bank
bit take the folded bank bits. The change uses 20 spare cells in four
clusters and routes 51 nets. No cell is added, removed, moved or resized,
and the scan chains are release 1.1's.

==========================  =============================================
item                        release 1.2
==========================  =============================================
base layers, placement      release 1.1's, unchanged
ports, pins, outline        release 1.1's, unchanged
clock tree                  release 1.1's cells and wires, unchanged
TopMetal1, TopMetal2, vias  unchanged
Metal1 to Metal5            the changed nets only
spare cells                 20 taken, listed with the layout
==========================  =============================================

The changed nets are routed in a session of their own, in which every
other net is held as fixed wiring and the tracks beside clock wires are
kept free, and their wiring is then put into the layout. One changed net
(``win1_hash[2]``) reached its old loads over TopMetal1 and TopMetal2. It
keeps that wiring, which now ends without a load.

The bench of release 1.2 adds three full-width cases, run together with
the gradient in run ``full_rate``: text below a uniform area
(``wide_text``), vertical stripes of period 2 under a rule every 8 rows
(``wide_stripes``) and a black 8-pixel dot grid on white (``wide_dots``).
Each must run at two pixels a cycle, that is with no cycle in its frame
window beyond the beats and the one start-of-frame cycle of section
"Throughput", and in ``wide_text`` no bank may take more than 1.5 times
the mean of the lookups.

Known weaknesses
----------------

These follow from the hash and sizes that the plan fixes, and were found by
the reference model and the first layouts.

* The window hash rotates each digest by 2r + i, so the 256 positions of a
  window fall into 32 classes that the hash cannot tell apart. A mark on a
  plain background keeps its hash when it moves by two columns and one row
  inside the window, so text gives false candidates, which the pixel
  compare rejects at the cost of read bandwidth.
* Fixed in release 1.2. For a window whose texture lies only in its
  bottom rows, release 1.1's bank and anchor bits depend on few pixels.
  Below a uniform area a whole row of such windows can become anchors in
  one bank and fill its queue, which slows the pixel input. On a 1920x96
  frame pair of three text lines below a uniform area, scrolled by 4 rows,
  the model gives 32,980 lookups in the first frame with 33.0% of them in
  one bank and a stall estimate of 969 cycles for 184,320 beats; with
  release 1.2's folds 22,507 lookups, at most 13.4% in one bank and no
  stall. The bench case ``wide_text`` runs it on both releases.
* Periodic content has few distinct window hashes, so its lookups can meet
  in one bank whatever the fields. The model, run on 320 periodic frame
  pairs at 1920x48 (stripes of period 2 to 16 under a rule every 4 to 32
  rows, and dot grids of pitch 4 to 16, each in eight colour sets), finds
  126 patterns that stall with release 1.1's fields (1,602,154 cycles in
  all) and 27 with release 1.2's (220,665 cycles). Seven stall more than
  in release 1.1, the worst being stripes of period 10 under a rule every
  8 rows, up to 26,151 cycles for 92,160 beats (about 28% slower), where
  release 1.1 did not stall. The patterns and figures are in the run
  record "Window fields of release 1.2 in the model".
* The design is larger than the plan's estimate. The top's own logic
  routes to 39,918 cells, against 18,000 planned, a partition routes to
  16,865 against 15,000, and the design holds 107,378 cells in all rather
  than 78,000, spare cells apart (section "Sizing"). ``RECORDS`` cannot
  close that gap, since 8 records would still leave about 85,000 placed.
* The 133.33 MHz grade leaves 74,311 cycles (6.7%) of a 1920x1080 frame at
  120 Hz for stalls (section "Speed grades"), and periodic content needs
  more. Vertical stripes of period 10 under a rule every 8 rows stall
  26,151 cycles for 92,160 beats in the model (28.4% slower), so a 1080-row
  frame takes about 1,331,000 cycles, 9.98 ms against 8.33 ms. The 27
  patterns that stall are 8.9% slower on average, so their average misses
  the frame too. The full-width cases of the grade's sign-off
  (``wide_text``, ``wide_stripes`` and ``wide_dots``) do not stall (0 stall
  cycles each in the trial sign-off's bench). The bank mapping is
  unchanged, and the grade states the limit instead. The model's periodic
  study was run again at 1080 rows (run record "Periodic content at 1080
  rows in the 133.33 MHz grade"), and these patterns take longer than 8.33 ms a frame at
  133.33 MHz:

  ====================  =========  =========
  pattern               frame, ms  over, %
  ====================  =========  =========
  stripes p10 r8 c3     10.97      31.7
  stripes p4 r16 c3     10.79      29.5
  dots p16 c3           10.76      29.1
  stripes p10 r8 c7     10.22      22.7
  dots p12 c3           9.41       12.9
  dots p16 c1           9.40       12.8
  stripes p10 r8 c0     9.28       11.4
  stripes p4 r32 c3     9.27       11.2
  stripes p6 r8 c0      9.03       8.3
  stripes p10 r8 c6     9.01       8.1
  stripes p2 r16 c6     8.89       6.7
  stripes p2 r16 c7     8.72       4.6
  dots p10 c3           8.57       2.8
  dots p12 c1           8.46       1.5
  stripes p10 r8 c4     8.34       0.05
  ====================  =========  =========

  Fifteen of the 320 patterns miss the frame and twelve more stall within
  it. Stripes of period p under a one-pixel rule every r rows and dot grids
  of pitch p are named as in the field study, with their colour set c.
* The 133.33 MHz grade needs the memory fabric's full rate. A one-line
  scroll of a 1920x1080 screen at 120 Hz was run on the RTL with the
  memory's sustained rate as a parameter (run record "Memory rate of the
  133.33 MHz grade on a one-line scroll at 1080 rows"). Where the moved
  area reaches the verifier as a few records, it reads about 1,095,000
  beats a frame, 0.985 of the 1,111,111 cycles and more than the 1,021,440
  that the rectangle alone needs. No start of frame was held at 1.0, 0.93,
  0.85 or 0.7 beats a cycle. At 0.6 capture rewrote a frame buffer that a
  frame in flight still read, and at 0.5 a start of frame was held for
  496,391 cycles. The verify queue drops records before the frame contexts
  fill, so a slower fabric shows as moves that are not verified: 6% of the
  records at one beat a cycle, 16% at 0.93 and a quarter at 0.85. With the
  sustained workload's tracking settings the scroll is cut into some 400
  records a frame, and 39% of them drop even at the full rate.
* The layout is closed at 7.5 ns, and the 120 MHz grade reads the same
  layout at 8.333 ns. Its cells, area and power are those of a layout
  repaired for 7.5 ns, and its setup slack is that of the 7.5 ns layout with
  up to 0.833 ns added. Its worst setup path can therefore be one that does
  not scale with the period: in the trial sign-off of commit 524d808 the top
  reads +0.138 ns at 7.5 ns (``mem_arready`` to the verifier's row
  registers) and +0.660 ns at 8.333 ns, where the worst path is ``rst_n``
  under its 2.0 ns bound and the worst register path has +0.971 ns. The
  partition reads +0.748 and +1.446 ns. The 120 MHz grade's figures
  therefore do not compare like for like with release 1.3's, which was
  closed at 8.333 ns.
