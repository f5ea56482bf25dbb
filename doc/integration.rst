Integration notes
=================

These notes are for the chip team that places ``ketch_mwd`` into the
encoder. Ports and registers are in *Ketch-MWD interface*.

Clocks and resets
-----------------

``clk`` (120 MHz) and ``clk_ctl`` (60 MHz) must come from one clock
generator, with ``clk_ctl`` made by dividing ``clk`` by two, so that every
rising edge of ``clk_ctl`` coincides with a rising edge of ``clk`` at the
block's pins. The block times paths between the two domains as
synchronous and has no synchronizer between them. A skew between the two
clock pins beyond the uncertainty in *Ketch-MWD constraints* breaks those
paths.

``rst_n`` and ``rst_ctl_n`` may be asserted and released asynchronously;
each is synchronized inside the block. ``rst_n`` must also reset the
memory fabric's port that ``mem_`` connects to, the pixel source and the
record sink, because AXI gives an interface and its partner one reset.
After ``rst_n`` the block spends 512 cycles clearing its hash table with
``pix_tready`` low, then waits for a start of frame.

Software
--------

Write ``FRAME_SIZE``, ``TRACK``, ``FB_STRIDE``, ``FB_COUNT`` and the
buffer bases, then set ``ENABLE``. The settings take effect at the next
start of frame. The capture path must write frame N (counted from 0 at
the first enabled frame after ``rst_n``) into buffer N mod 3, or N mod 4
with ``FB_COUNT`` set, and must not overwrite a buffer while either of the
two frames that use it is still being verified: with three buffers that
holds when capture of frame N+2 starts after the frame-end record of frame
N has left. Buffer bases are 4 KiB aligned and the pitch is a multiple of
16 bytes.

The counters in the control registers wrap at 2^32 and are cleared only by
``rst_n``; read them periodically and take differences.

Memory port
-----------

The read master issues INCR bursts of 16-byte beats, at most 16 beats,
16-byte aligned and never across a 4 KiB boundary, with one ID and several
bursts outstanding. It takes data every cycle (``mem_rready`` is high
outside reset). A response other than OKAY fails the rectangle being
verified and is counted; it does not stop the block.

Record stream
-------------

Every enabled frame ends with a frame-end record, marked by
``rec_tlast``, even when nothing moved. A consumer can count frames by
``rec_tlast``. A stalled record sink fills the verify queue and records
are then dropped and counted; the pixel input is held only when four
frames are in flight at once.

Physical
--------

The block is a rectangle of 3060 x 2449.44 um with the pixel input on
the west edge, the record stream and control port on the east edge and
the memory port on the north edge. Supply enters at ten TopMetal2 taps,
five on each of the north and south edges, alternating VDD and VSS, where
the chip grid drops in. The block routes signals up to TopMetal2.
