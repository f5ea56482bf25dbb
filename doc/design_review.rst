Design review
=============

The plan was reviewed twice before the RTL was written, by readers who had
only the requirements and the plan and worked concrete cases through it.
Each finding below is a failing case that they could show. The fixes are in
*Ketch-MWD specification*; the last column names the bench run (see
*Ketch-MWD verification*) or the layout run that covers the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Slot rotations are all even, so a column of equal digests (or period
       2 or 4) hashes to one of a few values whatever its colours. A window
       border dragged over a plain desktop sends thousands of windows to
       bank 0, bucket 0, tag 0 and fills a tracker with false displacements.
     - serious
     - A column equal to its own rotation by 8 is degenerate; a window of 16
       degenerate columns is flat and makes no request.
     - model self-test; run ``drag``
   * - Repeated content (glyph pairs, tiled wallpaper) shares hash, bucket
       and tag, so a lookup returns whichever copy is found first; with all
       records open, holding the candidate would deadlock.
     - serious
     - A second insert of one tag and generation marks the entry ambiguous,
       and a hit on it gives nothing. Zero displacement gives nothing. A
       candidate that finds no record is dropped and counted.
     - run ``repeat``
   * - A row of uniform windows (gradient, toolbar) has one hash at every
       position and sends two lookups a cycle to one bank, which halves the
       pixel rate (1.43 M cycles for a 1920x1200 frame instead of 1.152 M).
     - serious
     - A window whose hash equals its left neighbour's makes no request.
     - run ``gradient`` (stall count)
   * - Hash bits spread one motion over all four partitions; each cuts its
       records at 1024 wherever its first hits fell, so joined records
       overflow the 10-bit width and unjoined ones verify each pixel four
       times.
     - serious
     - No record crosses the fixed 1024-pixel grid; the merge joins
       equal-displacement records of all partitions within one grid cell.
     - run ``fullscreen`` (outside CI); model
   * - A one-line scroll at 1920x1200 needs 1,136,640 verify beats a frame
       (57% of the memory port at 60 Hz), and the plan did not say whether
       the verifier may stall the pixel path.
     - serious
     - Closed records wait in a queue and are dropped and counted when it is
       full; the verifier never back-pressures the pixels. Aligned bursts,
       several outstanding.
     - runs ``workload`` and ``backpressure``
   * - Two readings of "candidate at the merge": the top's merge never sees
       a candidate.
     - serious
     - The bound is counted to the tracker's input register, where a
       candidate meets the open records; the cycle table is in the
       specification.
     - latency measurement on the RTL and the final netlist
   * - ``rst_n`` in the middle of a read burst leaves the fabric owing beats
       that arrive as data of the next burst.
     - serious
     - Each AXI interface shares its reset with its partner; after ``rst_n``
       the pixel input drops beats until the next start of frame.
     - run ``reset_core``
   * - An asynchronous ``rst_ctl_n`` just before the edge that loads a read
       address tears the frame-buffer base.
     - serious
     - Both resets are synchronized on assertion and release; the core
       copies its configuration at each start of frame.
     - runs ``reset_ctl`` and ``reset_core``
   * - A frame with no verified record sends nothing, so a consumer that
       counts frames falls behind.
     - serious
     - Every frame ends with a frame-end record and ``rec_tlast``.
     - run ``workload`` (first frame empty)
   * - R90 turns every SRAM's pin edge the same way, so half the SRAMs face
       away from their logic, leaving 0.9 ns to cross 191 um.
     - moderate
     - West members R90 (pins east), east members R270 (pins west).
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 30 20

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A full-screen one-line scroll leaves most of a frame's verify reads
       for the next frame. If the core took the next frame's buffer
       addresses at its start, the old frame would be compared in the wrong
       buffers; with two buffers, capture overwrites a frame while it is
       read.
     - serious
     - Each frame's context keeps both buffer bases until its frame-end
       record leaves. Frame N lives in buffer N mod 3 or 4, so at least three
       buffers are used.
     - run ``buffers``
   * - The sustained run's pixel path is busy for only about 69% of its
       length, because verification of the scroll happens after the last
       frame; its average power, times 1.25, is below the real peak, in which
       verification of frame N overlaps the pixels of frame N+1.
     - serious
     - Power for the grid is taken in a window from the second frame's first
       to its last accepted beat, and the verifier's power from the tail is
       added to it for the grid and current-density analysis.
     - power and grid analysis at the first full pass (not run yet)
   * - Two regions with the same displacement in one grid cell (two panes
       scrolled together, static icons between) are joined into one
       rectangle, which fails the compare, so both moves are lost.
     - serious
     - Records join only when they overlap or lie within ``JOIN_GAP``
       pixels, in the tracker and in the merge.
     - run ``panes``
   * - With the record queue full and the pixels never stalled, a frame-end
       record has no place; 16x16 frames end every 128 cycles, so no fixed
       reserve suffices.
     - serious
     - Queue places are held back for the ends of open frames; a frame needs
       one of four contexts, and a start of frame waits for a free one.
     - run ``backpressure``
   * - Trackers close at frame end while that frame's lookups still wait in a
       bank queue; the late hits open a record that joins frame N+1.
     - serious
     - An end marker passes through every bank queue in order, and the
       tracker and merge wait for all their markers.
     - run ``panes``
   * - Equal-hash suppression covered lookups but not inserts, so a static
       horizontal line reported a move of -12 pixels in every frame.
     - serious
     - Suppression applies to inserts too.
     - model self-test; run ``panes``
