Ketch-MWD interface
===================

This is what is seen at the ports and registers of ``ketch_mwd`` and of its
partition ``mwd_partition``. The operation behind it is in *Ketch-MWD
specification*. Every output is registered next to its pin, and every
input goes into a register next to its pin.

Top-level ports
---------------

Clocks, resets and test
^^^^^^^^^^^^^^^^^^^^^^^

=================  =====  ======  ========  ===================================
port               dir    width   edge      meaning
=================  =====  ======  ========  ===================================
``clk``            in     1       west      core clock, 120 or 133.33 MHz
``rst_n``          in     1       west      core reset, active low
``clk_ctl``        in     1       east      control clock, ``clk``/2
``rst_ctl_n``      in     1       east      control reset, active low
``scan_en``        in     1       west      scan shift enable
``test_mode``      in     1       west      test mode: reset bypass, SRAMs off
``scan_in``        in     21      west      scan chain inputs
``scan_out``       out    21      west      scan chain outputs
=================  =====  ======  ========  ===================================

Scan chains 0 to 15 are those of the partitions (chain ``4p + c`` is chain
c of ``u_part<p>``), 16 to 19 the top's ``clk`` chains and 20 its
``clk_ctl`` chain. In functional mode ``scan_en`` and ``test_mode`` are
low and ``scan_out`` carries no meaning.

Pixel stream (AXI4-Stream slave, ``clk``, west)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=================  =====  ======  =============================================
port               dir    width   meaning
=================  =====  ======  =============================================
``pix_tdata``      in     48      pixel x in [23:0], x+1 in [47:24]; in each,
                                  R in [23:16], G in [15:8], B in [7:0]
``pix_tvalid``     in     1       beat valid
``pix_tready``     out    1       beat accepted when both are high
``pix_tuser``      in     1       start of frame, on the first beat
``pix_tlast``      in     1       end of line, on the last beat of each line
=================  =====  ======  =============================================

Record stream (AXI4-Stream master, ``clk``, east)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=================  =====  ======  =============================================
port               dir    width   meaning
=================  =====  ======  =============================================
``rec_tdata``      out    64      one record (below)
``rec_tvalid``     out    1       record valid
``rec_tready``     in     1       record accepted when both are high
``rec_tlast``      out    1       set on a frame-end record only
=================  =====  ======  =============================================

``rec_tdata`` and ``rec_tlast`` hold while ``rec_tvalid`` is high and
``rec_tready`` low.

Memory read master (AXI4, ``clk``, north)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=================  =====  ======  =============================================
port               dir    width   meaning
=================  =====  ======  =============================================
``mem_araddr``     out    32      burst address, 16-byte aligned ([3:0] = 0)
``mem_arlen``      out    8       beats minus one, at most 15 ([7:4] = 0)
``mem_arvalid``    out    1       address valid
``mem_arready``    in     1       address accepted when both are high
``mem_rdata``      in     128     four pixels, pixel at the lowest address in
                                  [31:0]
``mem_rresp``      in     2       read response; anything but OKAY (0) fails
                                  the rectangle
``mem_rlast``      in     1       last beat of a burst
``mem_rvalid``     in     1       read data valid
``mem_rready``     out    1       read data accepted when both are high
=================  =====  ======  =============================================

The master uses one ID, so the ID signals are left out, as are ``ARSIZE``
(always the full 16 bytes), ``ARBURST`` (always INCR) and the cache and
protection signals, whose AXI defaults apply. A burst never crosses a
4 KiB boundary. The master issues a burst only when it has room for all of
its data, so ``mem_rready`` is high whenever ``rst_n`` is released.
Several bursts may be outstanding; data returns in order.

Control port (AXI4-Lite slave, ``clk_ctl``, east)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=================  =====  ======  =============================================
port               dir    width   meaning
=================  =====  ======  =============================================
``csr_awaddr``     in     12      write address, byte address of a 32-bit
                                  register ([1:0] ignored)
``csr_awvalid``    in     1
``csr_awready``    out    1
``csr_wdata``      in     32
``csr_wstrb``      in     4       byte enables
``csr_wvalid``     in     1
``csr_wready``     out    1
``csr_bresp``      out    2       OKAY (0), or SLVERR (2) for an unmapped or
                                  read-only address
``csr_bvalid``     out    1
``csr_bready``     in     1
``csr_araddr``     in     12      read address
``csr_arvalid``    in     1
``csr_arready``    out    1
``csr_rdata``      out    32
``csr_rresp``      out    2       OKAY, or SLVERR for an unmapped address
                                  (data 0)
``csr_rvalid``     out    1
``csr_rready``     in     1
=================  =====  ======  =============================================

Write address and write data may arrive in either order or together. The
port takes one write at a time: ``csr_awready`` and ``csr_wready`` are high
while that channel's half of the next write has not arrived and no write
response is waiting. Reads work alike, one at a time: ``csr_arready`` is high
while no read data is waiting. Every input is first captured in a register
at its pin. ``csr_bvalid`` rises, and the register takes its new value, at
the ``clk_ctl`` edge after the one at which the write's last half is
taken. ``csr_rvalid`` rises at the edge after the one at which the address
is taken. A read and a write that are taken in the same cycle on one
register return the value from before the write. A read taken at any later
edge returns the new value. Byte enables apply to read-write registers,
and a write to a read-write register with no byte enable set changes
nothing and answers OKAY.

Records
-------

=========  ==========  ==============================================
bits       field       normal record
=========  ==========  ==============================================
[10:0]     src_x       left column of the source rectangle
[21:11]    src_y       top row of the source rectangle
[32:22]    dst_x       left column of the destination rectangle
[43:33]    dst_y       top row of the destination rectangle
[53:44]    width_m1    width minus one, 0 to 1023
[63:54]    height_m1   height minus one, 0 to 1023
=========  ==========  ==============================================

The source rectangle is in the previous frame and the destination
rectangle, of the same size, in the current one. A normal record never
has src_x = dst_x and src_y = dst_y together, and never crosses the line
x = 1024 or y = 1024 in the destination.

A frame-end record is sent with ``rec_tlast`` after the last verified
record of its frame:

=========  ==========  ==============================================
bits       field       frame-end record
=========  ==========  ==============================================
[10:0]     src_x       frame number mod 2048
[21:11]    src_y       flags: bit 0 framing error, bit 1 a record of
                       this frame was dropped at the verify queue,
                       bit 2 a memory read error; others 0
[32:22]    dst_x       equal to src_x
[43:33]    dst_y       equal to src_y
[53:44]    width_m1    verified records sent in this frame, saturating
                       at 1023
[63:54]    height_m1   records of this frame rejected by the compare,
                       saturating at 1023
=========  ==========  ==============================================

Pixels in memory
----------------

Pixel (x, y) of buffer k is the 32-bit word at
``FB_BASE<k> + y * FB_STRIDE + 4 x``, little-endian, with R in [23:16],
G in [15:8] and B in [7:0]; bits [31:24] are ignored.

Control registers
-----------------

All registers are 32 bits wide; bits not listed read 0 and ignore writes.
The core copies the registers marked *per frame* at each start of frame,
so a change applies from the next frame on.

=======  ====================  ======  ==========  ==================================
offset   name                  access  reset       fields
=======  ====================  ======  ==========  ==================================
0x000    ``ID``                RO      0x4B4D5744  constant
0x004    ``CTRL``              RW      0           [0] ``ENABLE`` (per frame)
0x008    ``FRAME_SIZE``        RW      0x04B00078  [6:0] ``WIDTH``/16, 1 to 120;
                                                   [26:16] ``HEIGHT``, 16 to 1200
                                                   (per frame)
0x00C    ``TRACK``             RW      0x00002030  [7:0] ``CLOSE_ROWS``;
                                                   [15:8] ``JOIN_GAP`` in pixels
                                                   (per frame)
0x010    ``FB_STRIDE``         RW      0x00001E00  [15:4] line pitch in 16-byte
                                                   units (per frame)
0x014    ``FB_COUNT``          RW      0           [0] 0: 3 buffers, 1: 4 buffers
                                                   (per frame)
0x020    ``FB_BASE0``          RW      0           [31:12] buffer 0, 4 KiB aligned
0x024    ``FB_BASE1``          RW      0           [31:12] buffer 1
0x028    ``FB_BASE2``          RW      0           [31:12] buffer 2
0x02C    ``FB_BASE3``          RW      0           [31:12] buffer 3
0x040    ``STATUS``            RO      0           [10:0] number of the frame
                                                   last started; [16] request
                                                   lanes held (a bank queue
                                                   nearly full, or the table
                                                   being cleared); [17] a
                                                   frame is in flight
0x044    ``FRAMES``            RO      0           frame-end records sent
0x048    ``FRAMING_ERRORS``    RO      0           framing errors
0x04C    ``DROPPED_BEATS``     RO      0           beats dropped outside a frame
0x050    ``INSERT_DROPS``      RO      0           inserts dropped, bucket full
0x054    ``CANDIDATE_DROPS``   RO      0           candidates dropped, tracker
                                                   full
0x058    ``MERGE_BYPASSES``    RO      0           records queued unmerged
0x05C    ``RECORD_DROPS``      RO      0           records dropped, verify queue
                                                   full
0x060    ``RECORDS_SENT``      RO      0           verified records sent
0x064    ``RECORDS_REJECTED``  RO      0           records that failed the
                                                   compare
0x068    ``MEMORY_ERRORS``     RO      0           rectangles with a read error
0x06C    ``STALL_CYCLES``      RO      0           cycles with ``pix_tvalid`` high
                                                   and ``pix_tready`` low
=======  ====================  ======  ==========  ==================================

The counters are 32 bits, wrap, and are reset by ``rst_n`` only, since
they live in the core. The per-frame registers are reset by ``rst_ctl_n``
only. The buffer bases are copied at each start of frame into the frame's
context as the bases of the current frame (buffer N mod ``FB_COUNT``) and
the previous one (buffer (N-1) mod ``FB_COUNT``).

Where requests meet
-------------------

=====================================  ========================================
requests                               outcome
=====================================  ========================================
both lanes name one bank in a cycle    lane 0's request is queued first
a lookup and an insert on one bucket   in queue order; the lookup reads only
                                       the previous generation, which the
                                       insert never changes, so either order
                                       gives the same candidate
two inserts of one tag and             the second marks the first ambiguous
generation in one frame
an insert and a scrub step on one      in queue order; an insert's write also
bucket                                 empties the bucket's old entries, so
                                       the result is the same either way
a candidate and a closing record       the candidate sees only records that
in one cycle                           are not closing; it may open a new
                                       record with the same displacement
both banks' candidates in one cycle    bank 0's goes first
four partitions' closed records        taken in turn, one a cycle
a record and a full verify queue       the record is dropped and counted
a frame end and a full verify queue    never meet: places are held back for
                                       every open frame's end
a start of frame and no free frame     the input buffer takes at most the
context                                start of frame and one more beat, then
                                       ``pix_tready`` stays low until a frame
                                       context is free
a CSR read and write on one register   the read returns the old value
in one cycle
a CSR write and the start of frame     the frame copies the value from before
that copies it, on one ``clk`` edge    the write
=====================================  ========================================

Partition ports
---------------

``mwd_partition`` sees only ``clk``. All its inputs come from top
registers on the spine and all its outputs are registers, so each
crossing of the boundary is a whole cycle less the wire.

=====================  =====  ======  =========================================
port                   dir    width   meaning
=====================  =====  ======  =========================================
``clk``                in     1       core clock
``rst_n``              in     1       core reset, already synchronized at the
                                      top
``scan_en``            in     1
``test_mode``          in     1
``scan_in``            in     4       chains 0 to 3
``scan_out``           out    4
``lane0_valid``        in     1       lane 0 holds a request for this
                                      partition
``lane0_data``         in     53      lane 0 request (below), shared by all
                                      four partitions
``lane1_valid``        in     1
``lane1_data``         in     53
``req_ready``          out    1       low when a bank queue has fewer than 8
                                      free places, or during the clear
``raster_y``           in     11      row of the window-hash output
``close_rows``         in     8       ``CLOSE_ROWS`` of the frame at the
                                      window hash
``join_gap``           in     8       ``JOIN_GAP`` of that frame
``out_valid``          out    1       a closed record or an end marker
``out_end``            out    1       it is the end marker of a frame
``out_data``           out    68      closed record (below)
``out_ready``          in     1       the merge takes it when both are high
``insert_drop``        out    2       one pulse per dropped insert, per bank
``candidate_drop``     out    1       one pulse per dropped candidate, in
                                      the cycle after it reaches the
                                      tracker's input register
=====================  =====  ======  =========================================

A partition takes every request presented with its valid high. The top
samples ``req_ready`` at the edge at which it loads its lane registers, so
one more cycle of requests can follow its fall.

Request on a lane:

=========  ==========  ==================================================
bits       field       meaning
=========  ==========  ==================================================
[0]        lookup      look up the previous generation
[1]        insert      insert this window's tile
[2]        end         end marker of a frame (lookup and insert clear);
                       sent to every partition as one request, on lane
                       0, which the partition gives to both banks
                       whatever its bank bit
[3]        bank        bit 0 of the folded bank field, W[0] XOR W[11]
[12:4]     bucket      W[11:3]
[28:13]    tag         W[27:12]
[30:29]    gen         generation of the request's frame, N mod 4
[41:31]    x           window column
[52:42]    y           window row
=========  ==========  ==================================================

Closed record on ``out_data``:

=========  =====  =============================================
bits       field  meaning
=========  =====  =============================================
[10:0]     x0     left column of the destination box
[21:11]    y0     top row
[32:22]    x1     right column
[43:33]    y1     bottom row
[55:44]    dx     displacement, signed
[67:56]    dy     displacement, signed
=========  =====  =============================================
