Integration notes
=================

These notes are for the chip team that places ``ketch_mwd`` into the
encoder as a hardened block. The block is 3060 x 2449.44 um and holds four
instances of the hardened partition ``mwd_partition`` (690 x 1440.18 um)
along its south edge, with the top's own logic and eight line-buffer SRAMs
around them. The chip sees only the top's pins. The partition's views are
needed to time the chip flat or to check the top's GDS, and every partition
instance is the same layout. Ports and registers are in *Ketch-MWD
interface*, and the timing budgets of every port in *Ketch-MWD
constraints*.

Release 1.4 keeps release 1.3's function, outline, pins and supply taps
and closes both levels again, at a core clock of 7.5 ns. The one layout is
sold as two speed grades, 120 MHz and 133.33 MHz, with the same views
(*Ketch-MWD specification*, section "Speed grades"). Unless a row says
otherwise, figures come from the final layouts of the build of commit
524d808, made with the project's flow (final DEF digests ``9fc1ce22`` for
the top and ``737c25e6`` for the partition, first eight hex digits of their
SHA-256), and from the trial sign-off of commit 524d808 at both grades. A
figure of an earlier release is named as such. Release 1.3 is commit
57b07a3 (final DEFs ``484d61dd`` and ``36338423``), release 1.1 is commit
730de0a (``043e8658`` and ``ef7f4b5d``), and release 1.2, commit 87fe6a7,
is release 1.1's layout with 51 nets of the top wired anew (top
``240920a3``).

Release 1.7 keeps release 1.4's outline, pins, supply taps and grades.
Both levels are placed and routed again with less power in the clock
network, because synthesis now gates most of the top's registers with leaf
clock gates and both levels merge those gates into one for each enable
(*Ketch-MWD specification*, sections "Clock gating" and "Clock
distribution"), and a frame that a framing error ends inside an 8-pixel
word keeps the windows of its taken pixels (section "Pixel input and
framing"). Every view of release 1.4 must therefore be replaced. The
figures in these notes are those of release 1.4 unless they say otherwise,
and the figures of release 1.7 are in the project's README.

Release 1.7 has release 1.6's RTL and partition layout, with the top's
clock trimmed on the routed wires (section "Clock distribution" of the
specification). Its release run of a0781e4 passed sign-off at all four
configurations and every project check, and ``make handoff`` wrote the
hand-off folders from it (*Ketch-MWD* README, "Release 1.7"). Release 1.6
has no hand-off. The figures of release 1.7's layout are these:

.. list-table::
   :header-rows: 1

   * - figure (a0781e4, release run)
     - 120 MHz
     - 133.33 MHz
     - release 1.4, 120 / 133.33 MHz
   * - sustained standard-cell power
     - 39.08 mW
     - 43.41 mW
     - 60.57 / 67.30 mW
   * - idle standard-cell power
     - 2.64 mW (6.76%)
     - 2.93 mW (6.75%)
     - 4.34 / 4.82 mW (7.16%)
   * - macros in sign-off's top run (eight SRAMs, four partitions)
     - 51.68 mW
     - 57.42 mW
     - 52.83 mW at 120 MHz
   * - sign-off power, ``u_part2`` four times
     - 75.70 mW
     - 84.11 mW
     - 98.28 / 109.20 mW
   * - ``clk`` at the top's registers, mean
     - 2.926 ns slow, 1.262 ns fast
     - same
     - 2.644 ns slow, 1.168 ns fast
   * - ``clk`` at the partitions' pins
     - 0.928 to 1.031 ns slow, 0.426 to 0.459 ns fast
     - same
     - not in these notes
   * - ``clk`` at the partition's registers, mean, from its pin
     - 1.879 ns slow, 0.795 ns fast
     - same
     - 1.727 ns slow, 0.740 ns fast
   * - ``clk_ctl`` at its registers, mean
     - 2.946 ns slow, 1.251 ns fast
     - same
     - 2.714 ns slow, 1.143 ns fast

The partition's clock is 0.15 ns deeper at slow than in release 1.4 and the
top's registers see ``clk`` 0.28 ns later; a chip that budgets its side of
the ports takes these insertion delays, which the hand-off SDCs of release
1.7 carry. Power counts each instance at its own activity; the
macros' figure is sign-off's macro power in the top's run, with each
partition at ``u_part2``'s activity.

Hand-off views
--------------

``make handoff`` copies the views of each level into
``build/handoff/<level>/``, that is ``build/handoff/ketch_mwd/`` and
``build/handoff/mwd_partition/``, with a manifest of their SHA-256 digests,
the commit and the stages that made them. The layout's own files (GDS, LEF,
netlists, parasitics, pin map and the reports on the layout) are there
once. Each grade's timing views, hand-off SDCs and reports of power and
timing are in a folder of their own, ``grade_120/`` and ``grade_133/``,
because they are written under the grade's periods. Both manifests name
release 1.7 and the grade of every file that belongs to one, and the
hand-off holds no other release. Both levels were placed and routed again
after release 1.4, the last release with a hand-off before it, so every
view of release 1.4 must be replaced, the partition's included.

The pins did not move. Each floorplan makes every signal pin from the
level's pin file (``constraints/ketch_mwd.pins``,
``constraints/mwd_partition.pins``), which holds the pins of release 1.1's
final DEFs, and the supply taps come from the same power grid as before. In
release 1.4's build the ``PINS`` sections of both final DEFs equalled those
of release 1.3, and so those of release 1.1, byte for byte, and in release
1.7's run the pin maps that ``make handoff`` wrote for both levels equal
release 1.1's byte for byte. A chip floorplan made for
the pin map of release 1.1 to 1.4 therefore takes release 1.7 as it is.

=============================================  ==========================================================
file                                           use
=============================================  ==========================================================
``<level>.gds``                                layout; the top's includes the partition
``<level>.lef``                                abstract with the pins, the supply taps and one
                                               obstruction over the whole block on every layer from
                                               Metal1 to TopMetal2
``<level>.v``                                  final netlist, for flat timing and simulation
``<level>_pg.v``                               final netlist with supply and physical cells, for LVS
``<level>_<corner>.spef``                      parasitics of each corner, for flat timing
``<level>_pins.rst``                           pin map (below)
``*.rpt``, ``scan_chains.txt``                 the project's reports on the final layout: clock tree,
                                               utilization, scan shift and the stitched chains
``grade_<grade>/<level>_<corner>.lib``         the grade's timing view of functional mode at the slow
                                               (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
                                               (1.32 V, -40 C) corner
``grade_<grade>/<level>_shift_<corner>.lib``   the grade's timing view of scan shift at the same three
                                               corners
``grade_<grade>/<level>.<mode>.<corner>.sdc``  the level's constraints in functional (``func``), scan
                                               shift (``shift``) and scan capture (``capture``) mode,
                                               one file for each corner, with the grade's periods as
                                               numbers
``grade_<grade>/*.rpt``                        the grade's reports: the supply grid, the checks of its
                                               views and, with the top, the idle ratio and the check of
                                               its hand-off SDCs
``manifest.txt``, ``SHA256SUMS``               digests of every file, the commit, the stages and the
                                               grade of each graded file
=============================================  ==========================================================

Timing views and constraints
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each timing view was written from the project's SDC of its mode without the
``set_driving_cell`` line, so the chip's own drivers apply, and each SDC
goes with the views of its own grade and corner and the SPEF of that
corner:

==============================  =======  ==========================  ================================
view                            mode     ``scan_en``, ``test_mode``  constraints
==============================  =======  ==========================  ================================
``<level>_<corner>.lib``        func     0, 0                        ``<level>.func.<corner>.sdc``
``<level>_shift_<corner>.lib``  shift    1, 1                        ``<level>.shift.<corner>.sdc``
none                            capture  free, 1                     ``<level>.capture.<corner>.sdc``
==============================  =======  ==========================  ================================

The top's shift view reads the partition by its shift view, and its
functional view by the functional one. A chip timed with the views needs
the block's SDC only to time the block alone. To time the chip flat, read
``ketch_mwd.v`` with the SPEF of the corner and ``mwd_partition.v`` with its
SPEF of the same corner once for each of ``u_part0`` to ``u_part3``, under
the top's SDC of the mode and corner. Capture has no view, and is timed flat
or left to the block's own runs (below, under scan and test).

* The views assume propagated clocks, and so do the SDCs, which set them
  unconditionally. With ideal clocks the chip would miss the block's
  internal insertion delay (the ``min_clock_tree_path`` and
  ``max_clock_tree_path`` of ``clk`` and ``clk_ctl``), so the chip must
  propagate its clocks into the block or allow for that latency.
* The setup and hold constraints in a view include the block's 5% timing
  derates. Its clock-to-output delays do not, and take the chip's own
  derates when the chip times them.
* The port budgets of *Ketch-MWD constraints* count from the mean clock
  arrival at the block's registers. The hand-off SDCs give that arrival as
  numbers of their corner, the early and late arrival at a register near the
  mean, measured on the final layout with the corner's SPEF
  (``scripts/handoff_sdc.tcl``). They read with the timer alone and need no
  helper. There is one file per mode and corner, because a chip flow reads
  one SDC per scenario, and a file that picked its numbers by a variable
  would time every corner at the default's numbers if the variable were not
  set.
* Each grade's views and SDCs are written under that grade's periods, and
  a chip takes those of its own grade. The project's functional SDCs read
  the period from ``MWD_PERIOD_NS``, which a chip flow does not set, so the
  hand-off SDCs hold the grade's period as a number instead (8.333 and
  16.666 ns, or 7.5 and 15.0 ns). A copy of the project's SDC would time the
  120 MHz grade at 7.5 ns. The port budgets of the top are the same in both
  grades' SDCs.

Under the hand-off SDC the output paths come out worse than under the
project's own SDC. The project's SDC counts from a register of the block,
and the timer then removes the pessimism of the clock path that an output's
launching register shares with that register. A chip register shares none
of it, so the hand-off figures are the ones that apply at the chip. ``make
check-handoff-sdc`` compares the two forms at the slow and fast corners of
both levels and every mode, with that pessimism removal switched off, and
every worst slack and the worst slack of every port group must agree within
5 ps. On release 1.1's build they agreed within 0.1 ps, and so did the input
paths with the removal on. The outputs lost up to 0.22 ns under the
hand-off SDC (hold of the control port at the top, slow corner), and the
top's worst hold slack at the fast corner was 0.039 ns under the hand-off
SDC against 0.075 ns under the project's.

In the release 1.3 run (``make signoff`` at 57b07a3) every figure of the
12 runs agreed within 0.1 ps with the removal off. With it on, the outputs
lost up to 0.19 ns under the hand-off SDC (hold of the control port at the
top, slow corner), and the top's worst hold slack at the fast corner was
0.037 ns under the hand-off SDC against 0.082 ns under the project's.

The run record *Hand-off views of both levels* compares the top's view
with flat timing of its port paths arc by arc. ``make check-liberty`` (part
of ``make signoff``) now does so for the functional and shift views of both
levels, the top flat with the partitions' netlists and the partition alone.
On the release 1.1 build every arc of the top's views was within 8.6 ps of
flat timing in both modes, and every arc of the partition's within 2.3 ps.
The partition's shift view differs from its functional one by a few
picoseconds only, because its port registers see the same paths in both
modes.

In the release 1.3 run every arc of the top's views was within 12.0 ps of
flat timing in both modes, and every arc of the partition's within 2.3 ps.

Clocks
------

``clk`` and ``clk_ctl`` must come from one clock generator, with
``clk_ctl`` made by dividing ``clk`` by two, so that every rising edge of
``clk_ctl`` coincides with a rising edge of ``clk`` at the block's pins.
The grade sets the periods:

==========  ====================  ====================  ====================
grade       ``clk``               ``clk_ctl``           display
==========  ====================  ====================  ====================
133.33 MHz  7.5 ns (133.33 MHz)   15.0 ns (66.67 MHz)   1920x1080 at 120 Hz
120 MHz     8.333 ns (120 MHz)    16.666 ns (60 MHz)    1920x1200 at 60 Hz
==========  ====================  ====================  ====================

The block times paths between the two domains as synchronous and has no
synchronizer between them, so the chip's tree must deliver the two pins
edge-aligned, within the clock uncertainty in *Ketch-MWD constraints*
(0.25 ns setup, 0.05 ns hold, at both grades). Inside the block the two
trees are balanced against each other already, so the chip should not skew
one pin to make up for the small difference left in the table below.

The external budgets are absolute and the same at both grades. A partner
must meet them at the block's pins, counted from the block's mean clock
arrival (below):

====================  ===========  ========================  ========================
interface             clock        inputs, latest arrival    outputs, time needed
                                                             before the next edge
====================  ===========  ========================  ========================
pixel stream          ``clk``      3.8 ns                    3.3 ns
record stream         ``clk``      3.8 ns                    3.3 ns
memory port           ``clk``      4.4 ns                    4.4 ns
control port          ``clk_ctl``  7.5 ns                    7.5 ns
====================  ===========  ========================  ========================

A partner therefore has the same time at 133.33 MHz as at 120 MHz, and the
shorter period is taken from the time inside the block.

Clock insertion delay from the pin to the registers, in ns, with derates
off. The flow's figures are the mean and the range over the registers,
measured by ``scripts/clock_tree.tcl`` on the flow's extraction of each
corner (``make measure-clock-tree`` runs it for slow and fast). The script
has no balancing targets for the typical corner, so that run ends in FAIL
after it has printed the arrivals. Sign-off's figure is the arrival at the
register nearest the mean, which sign-off picks as the reference of the
port budgets, on its own extraction in the trial sign-off. Insertion delays
do not depend on the grade.

======  ====================  ====================  ===========  ===========
corner  ``clk`` registers     ``clk_ctl``           ``clk``,     ``clk_ctl``,
        (6,234)               registers (230)       sign-off     sign-off
======  ====================  ====================  ===========  ===========
slow    2.669 (2.567-2.831)   2.753 (2.737-2.783)   2.650        2.728
typ     1.700 (1.629-1.780)   1.716 (1.698-1.745)   1.689        1.703
fast    1.149 (1.097-1.209)   1.147 (1.136-1.167)   1.143        1.140
======  ====================  ====================  ===========  ===========

The port budgets count from the mean arrival at the block's registers, so
a chip register on the other side of a port should see its clock edge at
about the block's pin arrival plus the figure in the table. The ``clk``
registers of the table are the top's own, the 33 spare flops among them.
The top's tree also reaches the four partition clock pins, and the
partition's own tree adds its insertion delay from its ``clk`` pin to its
3,679 registers (13 of them spare flops):

======  ======================  ======================  ===========
corner  top, partition pins     partition registers     partition,
                                from its pin            sign-off
======  ======================  ======================  ===========
slow    0.930 (0.910-0.939)     1.727 (1.641-1.812)     1.717
typ     0.601 (0.590-0.607)     1.100 (1.037-1.151)     1.095
fast    0.413 (0.407-0.419)     0.740 (0.700-0.770)     0.737
======  ======================  ======================  ===========

At the slow corner a partition register thus sees its clock about
0.930 + 1.727 = 2.657 ns after the block's pin, against 2.669 ns for the
top's own registers. The typical and fast corners give 1.701 and 1.153 ns
against 1.700 and 1.149 ns.

The leaf gates of release 1.5 and later make the top's tree of ``clk``
deeper: the top's registers saw the clock at 3.1 to 3.4 ns on average at
the slow corner on release 1.5's builds, and at 2.926 ns in release 1.7's
run. The ``clk_ctl`` chain is aimed 0.1 ns below that mean at slow. A chip
that budgets its side of the ports from these tables must take the
release's own insertion delays, which its hand-off SDCs carry.

The SRAMs are clocked ahead of the registers on purpose, which gives their
read paths time back (*Ketch-MWD specification*, section "Clock
distribution"). The lead is the registers' mean arrival less the SRAM's:

=====================  ==================  =======================  ==================  =======================
SRAMs                  target, slow        build, slow              target, fast        build, fast
=====================  ==================  =======================  ==================  =======================
line buffer (8, top)   0.25 to 0.45 ns     0.314 to 0.364 ns        0.08 to 0.22 ns     0.137 to 0.147 ns
banks (2, partition)   0.87 to 1.15 ns     0.951 and 0.952 ns       0.365 to 0.50 ns    0.397 ns
=====================  ==================  =======================  ==================  =======================

The bank SRAMs' window was derived again for release 1.5 from the ECO's
hold margin of 0.065 ns, and the build columns, release 1.4's, lie inside
it. Since release 1.5 a line-buffer SRAM's lead counts from its earliest
capture register where that register sees the clock before the mean, so
its lead on the mean may reach 0.42 ns. From release 1.7 the clock trim
places the line-buffer SRAMs on the routed wires by their lead on the mean:
0.273 to 0.416 ns at slow and 0.109 to 0.163 ns at fast in release 1.7's
run, and the banks 1.015 ns at slow and 0.419 ns at fast.

The line-buffer SRAMs' clock pins are reached at 2.324 ns on average at the
slow corner, 1.483 ns typical and 1.004 ns fast, and the bank SRAMs' at
0.775, 0.502 and 0.343 ns from the partition's pin. The leads are the same
at both grades. In scan shift and capture both clocks run at 25 MHz with
coinciding rising edges.

Resets and the hash table clear
-------------------------------

``rst_n`` resets the core and ``rst_ctl_n`` the control registers. Each
may be asserted and released asynchronously, and each passes a two-stage
synchronizer in its own clock domain on assertion and on release. The
clocks must therefore run while a reset is asserted, and a reset must be
held low across at least two rising edges of its clock so that the first
stage is certain to take it. The constraints bound each reset pin's wire
to its synchronizer to 2.0 ns and check no hold on it.

``rst_n`` must also reset the memory fabric's port that ``mem_`` connects
to, the pixel source and the record sink, because AXI gives an interface
and its partner one reset. A power-on sequence is:

#. Start ``clk`` and ``clk_ctl`` and hold ``rst_n`` and ``rst_ctl_n`` low.
#. Release both. Every port works from the cycle after its synchronizer
   releases.
#. The core clears its hash table: every bank writes its 512 words with
   two empty entries, which takes 512 cycles of ``clk``. During the clear
   the input buffer can take a start of frame and one more beat before
   ``pix_tready`` falls, and that frame starts when the clear ends. The
   beats are held, not lost, so the pixel source only has to follow
   ``pix_tready``, as AXI requires anyway.
#. Software writes the configuration and sets ``ENABLE`` (below). The
   first frame that starts with ``ENABLE`` set is frame 0.

``rst_n`` alone ends every frame in flight without a frame-end record,
abandons read bursts in flight and clears the hash table again, and
leaves the control registers as they were. ``rst_ctl_n`` alone resets the
control registers and ends any ``csr_`` transfer in progress without a
response, so frames are ignored from the next start of frame until
``ENABLE`` is written again. *Ketch-MWD specification*, sections "Resets"
and "Clear and scrub", gives the details.

In ``test_mode`` both synchronizers are bypassed, so the reset pins act
directly on the registers.

Software
--------

Write ``FRAME_SIZE``, ``TRACK``, ``FB_STRIDE``, ``FB_COUNT`` and the
buffer bases, then set ``ENABLE``. The settings take effect at the next
start of frame. The capture path must write frame N (counted from 0 at
the first enabled frame after ``rst_n``) into buffer N mod 3, or N mod 4
with ``FB_COUNT`` set, and must not overwrite a buffer while either of the
two frames that use it is still being verified. With three buffers that
holds when capture of frame N+2 starts after the frame-end record of frame
N has left. Buffer bases are 4 KiB aligned and the pitch is a multiple of
16 bytes.

The counters in the control registers wrap at 2^32 and are cleared only by
``rst_n``. Read them periodically and take differences.

Memory port
-----------

The read master issues INCR bursts of 16-byte beats, at most 16 beats,
16-byte aligned and never across a 4 KiB boundary, with one ID and several
bursts outstanding. It takes data every cycle (``mem_rready`` is high
outside reset). A response other than OKAY fails the rectangle being
verified and is counted. It does not stop the block.

Record stream
-------------

Every enabled frame ends with a frame-end record, marked by
``rec_tlast``, even when nothing moved. A consumer can count frames by
``rec_tlast``. A stalled record sink fills the verify queue, and records
are then dropped and counted. The pixel input is held only when four
frames are in flight at once.

Scan and test
-------------

The block has full scan with mux-D flip-flops in 21 chains, each on one
clock. The chains come out on ``scan_in`` and ``scan_out`` on the west
edge, next to ``scan_en`` and ``test_mode``.

=========  ==================================  ===========  ==============
chains     registers                           clock        length (cells)
=========  ==================================  ===========  ==============
0 to 15    chain c of ``u_part<p>`` is 4p + c  ``clk``      916 or 917
16 to 19   the top's own                       ``clk``      1,550 or 1,551
20         the control registers               ``clk_ctl``  230
=========  ==================================  ===========  ==============

The lengths are those of the stitched chains of the build named above
(``build/<level>/scan_chains.txt``), the same as in releases 1.1 and 1.3,
21,095 scan cells in all. Scan runs at 25 MHz in both grades. To shift:

#. Drive ``test_mode`` and ``scan_en`` high. In ``test_mode`` the reset
   synchronizers are bypassed and the SRAMs are disabled, and with
   ``scan_en`` high every clock gate is open.
#. Run ``clk`` and ``clk_ctl`` at 25 MHz (40 ns) with coinciding rising
   edges. The tester drives and strobes every scan pin at 40% of the cycle
   (16 ns), which is the budget that shift mode is timed to.
#. Shift for the longest chain, 1,551 cycles (62.04 us at 25 MHz).
#. Drop ``scan_en`` for capture with ``test_mode`` still high.

``make check-scan-partition check-scan-top`` shifts a pattern through every
chain of both levels in simulation and checks that every cell passes it in
order, and passed for all 21 chains and 21,095 cells on release 1.3's
build. No test patterns were generated, so the chip's test flow must make
its own. In functional mode ``scan_en`` and ``test_mode`` must be held low,
and ``scan_out`` carries no meaning.

Capture
^^^^^^^

Capture is constrained in ``constraints/<level>.capture.sdc`` and handed off
as ``<level>.capture.<corner>.sdc``. The tester pulses both clocks at the
shift rate (40 ns) with ``test_mode`` high, so the SRAMs stay disabled and
the resets reach the registers through the bypass multiplexers, while the
flops take their functional data through clock gates that follow their
enables. ``scan_en`` is timed as a tester input with the same 16 ns budget
as every other pin, because its fall after the last shift cycle and its rise
after the capture pulse are what capture adds to the paths of shift mode.
It must settle within that budget at the block's pin.

``make flat-timing-capture`` times capture flat at the slow and fast
corners, as ``make flat-timing`` times the other two modes, and sign-off
times it as a mode of its own at both levels. On the release 1.0 build,
with sign-off's extraction, capture missed hold at the fast corner by 6 ps
from ``scan_en`` to the scan enables of two line-buffer registers
(``u_front_end.u_line_buffer.job_word[7]`` and ``[4]``), which sit next to
the ``scan_en`` pin and are reached through a single buffer while their
clock arrives late. No repair of the flow saw these paths, because
``scan_en`` is held by case analysis in the functional and shift modes.
The top's ECO now ends with a hold round in capture mode, which mends
them. The trial sign-off's slack check reads capture at +13.920 ns of
setup slack (slow corner) and +0.089 ns of hold slack (fast corner) at the
top, and at +17.746 ns and +0.105 ns in the partition, the same at both
grades.

Physical and supply
-------------------

The pixel input, ``clk``, ``rst_n`` and the test pins are on the west edge
(Metal3), the record stream, ``clk_ctl``, ``rst_ctl_n`` and the control
port on the east edge (Metal3) and the memory port on the north edge
(Metal4). The block routes signals up to TopMetal2. The position of every
pin is in *ketch_mwd pin map*, and that of the partition's pins in
*mwd_partition pin map*. ``scripts/pin_map.py`` writes both from the final
DEF and checks every pin shape against the LEF abstract. The maps were
written from release 1.1's build and hold for release 1.4 unchanged.

Supply enters at ten TopMetal2 taps, five on the north edge and five on the
south edge, each a shape of 20 x 5 um. The LEF's TopMetal2 obstruction
covers the taps too, so the chip grid must land on the tap shapes
themselves.

=====  =====  ===========  ===========  ===============
net    edge   x (um)       y (um)       release 1.1
                                        current (mA)
=====  =====  ===========  ===========  ===============
VDD    north  306          2433.76      27.60
VSS    north  918          2440.76      40.34
VDD    north  1530         2433.76      32.17
VSS    north  2142         2440.76      41.23
VDD    north  2754         2433.76      29.70
VSS    south  306          8.68         10.07
VDD    south  918          15.68        14.69
VSS    south  1530         8.68         13.34
VDD    south  2142         15.68        13.39
VSS    south  2754         8.68         12.58
=====  =====  ===========  ===========  ===============

Positions are the centres of the tap shapes, which are the same in
releases 1.1, 1.2 and 1.3. The currents come from the flat analysis of the
whole block (``make grid-power check-grid``, described in *Ketch-MWD power
grid*) at 1.25 times the power of the sustained run, with the block fed
only at these taps and the taps held at the supply. Most of the current
leaves through the north taps, because the top's own logic and the
line-buffer SRAMs are in the north half. In release 1.1 the block drew
117.56 mA a net at 1.2 V, and its own drop at that power was 14.11 mV on
VDD and 14.99 mV on VSS (1.18% and 1.25% of 1.2 V), against the
specification's 24 mV (2%) for the block and its feed together. A chip that
keeps to the same limit could then drop 9.9 mV on VDD and 9.0 mV on VSS in
its own grid up to the taps at the block's current. These figures come from
the power runs of release 1.1's build, analysed with
``scripts/grid/flat_grid.py`` as ``check-grid`` runs it.

In the release 1.3 run the block drew 111.15 mA a net at 1.25 times the
sustained power, and its own drop was 13.50 mV on VDD and 14.41 mV on VSS
(1.12% and 1.20%), which leaves the chip 10.5 mV on VDD and 9.6 mV on VSS
up to the taps. Its tap currents were:

=====  =====  ===========  ===========  ===============
net    edge   x (um)       y (um)       current (mA)
=====  =====  ===========  ===========  ===============
VDD    north  306          2433.76      26.36
VDD    north  1530         2433.76      30.92
VDD    north  2754         2433.76      28.66
VSS    north  918          2440.76      38.75
VSS    north  2142         2440.76      39.73
VDD    south  918          15.68        13.06
VSS    south  306          8.68         8.97
VSS    south  1530         8.68         12.15
VDD    south  2142         15.68        12.15
VSS    south  2754         8.68         11.55
=====  =====  ===========  ===========  ===============

The sustained power, and with it the supply current, grows with the clock,
so release 1.4 gives the grid figures of each grade, from the same analysis
at 1.25 times the sustained power of that grade.

At the 120 MHz grade the flat grid analysis at 1.25 times the sustained power
reads 110.2 mA a net, VDD 12.67 mV and VSS 14.72 mV of own drop, the worst
wire 60.2% (Metal1) and via 30.0% (TopVia2) of the 70% share (release 1.4 run).

At the 133.33 MHz grade it reads VDD 14.07 mV and VSS 16.35 mV, the worst
wire 66.9% (Metal1) and via 33.3% (TopVia2) of the 70% share (release 1.4 run).

Power
-----

Power is given for each grade, because it grows with the clock. The
figures come from sign-off's power runs of the workload bench's sustained
and idle runs, with every partition instance at its own activity, and the
SRAMs are given apart from the standard cells.

Sign-off's own power figure of the top counts one partition run for each
of the four instances. From release 1.5 that run takes the activity of
``u_part2``, the busiest instance, so the figure is an upper bound of the
block's power in that workload. Release 1.4's layout reads this way:

==========  =======================  ======================  ===================
grade       sign-off, ``u_part2``    release 1.4 run,        per-instance sum
                                     ``u_part0``
==========  =======================  ======================  ===================
120 MHz     98.28 mW                 88.77 mW                94.99 mW
133.33 MHz  109.20 mW                98.62 mW                105.55 mW
==========  =======================  ======================  ===================

All three include the SRAMs. The release 1.4 run's figure lies 6.2 and
6.9 mW under the sum of the instances, so a chip power budget taken from it
is short. Take the per-instance sum, or sign-off's figure from release 1.5
on. The figures of release 1.7 at both grades are in the project's README,
and run record *Sign-off power on the busiest partition* gives the runs.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a late functional fix
can be made by changing the metal layers alone. Every cluster holds the
same ten cells and the three tie cells that hold their inputs, 13 cells in
four rows of about 15 x 15 um. The partition has 13 clusters and the top
33, so the spares are about 1% of each level's cells. The clusters are
placed over the level's registers, and every register lies within 225 um
(partition) or 350 um (top) of a cluster's centre, measured along x plus y.
In the build named above the farthest register is 193.5 um from its
cluster's centre in the partition and 253.2 um at the top, and every spare
is free (``scripts/spare_cells.py`` on the final DEFs, as ``make
check-spares`` runs it).

=========  ===================  =====  ====================================
kind       cell                 count  use
=========  ===================  =====  ====================================
``inv``    ``sg13g2_inv_2``     2      inversion, or a polarity fix
``buf``    ``sg13g2_buf_4``     1      a repeater or a stronger driver
``nand``   ``sg13g2_nand2_2``   1      AND and OR terms with the inverters
``nor``    ``sg13g2_nor2_2``    1
``xnor``   ``sg13g2_xnor2_1``   1      compare, parity, XOR with an inverter
``mux``    ``sg13g2_mux2_2``    1      select, or a hold path on a register
``aoi``    ``sg13g2_a21oi_2``   1      AND-OR-invert
``oai``    ``sg13g2_o21ai_1``   1      OR-AND-invert
``flop``   ``sg13g2_sdfrbp_1``  1      a register, with Q and Q_N
``tie``    ``sg13g2_tielo``     3      eight inputs each
=========  ===================  =====  ====================================

Each cell is named ``spare_<cluster>_<kind>_<index>`` (``spare_7_nand_0``),
and the tie nets ``spare_<cluster>_low_<index>``, so that a script finds
them with ``get_cells spare_7_*`` or by position. Every input is tied low,
outputs are left open, and the gates, the ties and the tie nets are
``dont_touch``. The flop's reset is tied low as well, so it holds 0 from
power-up. Its clock pin is a leaf behind the clock gate of ``clk`` whose
registers lie nearest, so it is clocked only while that gate is open and
never while the level is idle. A change that needs a register on the free
clock moves the flop's clock pin onto a leaf net of the free tree nearby.
The flop is on no scan chain. The cluster centres and their distances are listed
in ``build/<level>/checks/spare_cells.rpt``, which ``scripts/spare_cells.py``
writes from the final DEF.

A metal-only change
^^^^^^^^^^^^^^^^^^^

Release 1.2 was made this way on release 1.1's top, and the method stays in
the flow for a change on release 1.4. A change is two files in ``eco/``,
whose README says how to write them. The first is the change of the RTL,
bench, model and cases as a unified diff. ``make eco-source`` applies it
with ``patch -p1`` to a copy of the released sources in the build folder,
and the synthesis, bench and sign-off of the change read that copy. The
second lists the netlist edits in order: the spare cells that the change
takes and the function each gets, the new nets, and the pins that move from
one net to another. ``flow/eco/eco.tcl`` makes these edits on the released
top's final database and knows nothing of any particular change. It stops
on an edit that does not fit the database, such as a spare that is no
longer free or a pin that is not on the net the edit names.

No tool computes the edits. We synthesize the changed RTL, find in the
released netlist the pins whose function changes, and map the new logic
onto free spares near those pins and their sources. Equivalence of the
changed layout with the synthesis of the changed RTL then shows that the
edits are right. A pin must leave its tie net before it can join a signal
net, and the ``dont_touch`` of the tie net and of the spare is cleared
first.

A router run on the routed database moves the wires of neighbouring nets
and of the clock trunks, and it may use the top metals, whatever the
status of their wires. The changed nets are therefore routed in a session
of their own (``flow/eco/route.tcl``), read from the DEF, in which every
other net is made special with its shapes as special wires and the tracks
beside clock wires are kept free. Only the changed nets' wiring is then
spliced into the patched DEF (``scripts/eco_splice.py``), which fails on
any change to a frozen layer. The changed nets are every net whose pins
changed, the tie nets included, because the old wire of a tie net still
reaches the pin that left it. A net with wires on the top metals keeps
them, less the branches that led only to its lost pins.

Nothing is placed, moved or removed, and the fill stays where it is, so
the base layers are unchanged. ``make eco-config`` writes the changed
top's sign-off configuration from the top's own. It names the changed
layout, the synthesis of the changed RTL as ``files.synth`` (so that
``equiv`` compares the layout with the new RTL) and the copy's design
description, and it adds a ``[frozen]`` table that starts from the
released final DEF and keeps the base layers, ports, pins, pin order,
outline, clock tree and the wires of TopMetal1, TopMetal2 and their vias.
The generator stops if the result differs from the top's configuration in
anything else. The change writes the list of the spares it took, and
``make eco-check-spares`` counts them as used rather than as untied spares.

For release 1.3 the method was tried on release 1.2's change written in
this form and applied to release 1.1's sources and final database. The
changed top's final DEF came out equal to release 1.2's (SHA-256
``240920a3``), and ``frozen`` passed with 51 nets rerouted and no cell
added, removed, resized or moved (run record *Metal-only method: a change
as a diff and an edit file*).

Known weaknesses
----------------

These are the block's open points that matter at the chip. The full list
is in *Ketch-MWD specification*, section "Known weaknesses", and in the
project's README.

* Hold margins are thin. The worst hold slack at the fast corner is
  0.089 ns at the top and 0.105 ns in the partition (sign-off's slack check
  in the trial sign-off, the same at both grades), against 0.082 and
  0.109 ns in release 1.3. A chip clock that reaches the block's pins with
  more skew between ``clk`` and ``clk_ctl`` than the 0.05 ns hold
  uncertainty can cost that margin on the paths between the two.
* The timing views cover functional and shift mode. Capture has no view;
  it is timed flat and by the block's own sign-off.
* The hand-off SDCs carry the mean clock arrival as numbers measured on the
  final layout, so they must be written again for every new layout. Output
  paths time worse under them than under the project's own SDC (section
  "Timing views and constraints"), and the hand-off figures are the ones
  that apply at the chip. Each grade has its own views and SDCs, and a
  chip must take those of its grade.
* The 133.33 MHz grade does not keep up with every content at 120 Hz. A
  1920x1080 frame leaves 74,311 cycles (6.7%) of the frame period for
  stalls, and periodic content stalls more in the hash table's banks. The
  model's study at 1080 rows (run record "Periodic content at 1080 rows in the 133.33 MHz grade")
  finds these patterns slower than 8.33 ms a frame at 133.33 MHz:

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

  When such content arrives, the pixel input holds ``pix_tready`` low for
  the stall cycles, and the capture path must wait for it.
* The 133.33 MHz grade needs the fabric to give ``mem_`` its full rate, one
  16-byte beat every cycle sustained (2.13 GB/s), and four frame buffers.
  A one-line scroll of the whole 1920x1080 screen at 120 Hz reads about
  1.09 million beats a frame, 0.985 of the frame's 1,111,111 cycles (run
  record "Memory rate of the 133.33 MHz grade on a one-line scroll at 1080
  rows"). Below that rate the block drops records rather than holding the
  pixels: 16% of the scroll's records at 0.93 beats a cycle and a quarter
  at 0.85, and 6% even at the full rate. Below 0.7 beats a cycle capture
  rewrites buffers that are still read, and at 0.5 the pixel input holds a
  start of frame.
* The pins are held from release 1.1's pin files and no longer follow the
  netlist. A port keeps its pin even where its logic has moved away, and
  its wire can then only be buffered. ``scan_out[12]`` is the known case: it
  stays where release 1.1's pin placer put it, far from the partition output
  that drives it (run record *Top setup margin and the flow against
  sign-off*). Moving a pin needs new pin files, and the chip floorplan must
  then follow. Release 1.0's pin map differs from the later ones (376 of
  450 pin shapes moved along their edge in release 1.1).
* The kit states its wire and via current limits for 105 C. The block's
  supply analysis holds 70% of them at 1.25 times the sustained power, but
  a chip that runs hotter for long must derate them itself.
* Idle with clocks running, the block still draws part of its power in
  its clock network. In release 1.1 the whole block drew 9.49% of its
  sustained standard-cell power when idle (limit 15%) and the top's own
  cells 6.26% of theirs (``make measure-idle``). Release 1.3 clocks the
  spare flops behind clock gates, which stops their branches of the tree
  while idle (run record *Idle power: spare flops behind clock gates*).
  Stopping ``clk`` and ``clk_ctl`` at the chip removes the rest.

  In the release 1.3 run the whole block drew 7.22% of its sustained
  standard-cell power when idle and the top's own cells 4.24% of theirs.
  Release 1.4 gives the figures of each grade, because both idle and
  sustained power change with the clock:

  120 MHz grade: 7.16% (4.34 mW idle against 60.57 mW sustained).

  133.33 MHz grade: 7.16% (4.82 mW idle against 67.30 mW sustained).

  Release 1.5's leaf gates save power mostly in the sustained run, because
  in idle the root gates already stop most of the tree, so the ratio can
  rise while both figures fall. Its figures are in the project's README.
* The SRAM Liberty's ``A_DOUT`` load limit reads as almost zero in some
  timers (a value in farads under a unit of pF). The flow reads a run-time
  copy with the value in pF, and a chip flow that reads the kit's file
  unchanged will flag every SRAM data output of the flat netlist.
