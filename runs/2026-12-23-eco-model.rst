Window fields of release 1.2 in the model
=========================================

Release 1.2 changes two fields of the window hash W, on both lanes and for
lookups and inserts alike. The anchor test W[31:30] = 0 becomes
(W[31:30] XOR W[20:19]) = 0, and the bank W[2:0] becomes W[2:0] XOR W[13:11],
with the partition still bank[2:1]. Row r of a window and column i place
their digest at bits 2r + i to 2r + i + 7 of W. A window whose texture lies
only in its bottom four rows therefore has no textured digest above bit 21,
so its anchor test in release 1.1 was decided by the uniform area above it,
for the whole row or for none of it, and its bank by the four digests at its
bottom right (*Ketch-MWD specification*, section "Known weaknesses").

The patched model (``eco/model/mwd_model.py``) takes both fields from one
function, ``window_fields()``. Release 1.1's model is loaded unchanged from
``model/mwd_model.py`` for every "before" figure. ``field_study.py`` first
checks that the patched model with ``FIELDS = "1.1"`` makes exactly the
release model's requests on the frame pair below, and stops otherwise.

How it was run
--------------

.. code-block:: sh

   python3 eco/model/test_model.py
   python3 eco/model/field_study.py

The self-test passed 30 tests, 6 of them new: the anchor and bank folds bit
by bit (0x55555555 and 0xAAAAAAAA are no anchors, 1 << 11 is bank 1, 1 << 13
is bank 4), arrays against integers on 2,000 random hashes, the requests of
a random frame against the fold written out, the rotations that share a bank,
and a tile moved by 17 columns that hits across the lanes. With
``FIELDS = "1.1"`` forced before the tests, five of them fail; the lane test
fails when lane 0 is given release 1.1's bank (run record "Bench cases of release 1.2"
has the commands). The whole study takes 8 s on three processes.

Text below a uniform area
-------------------------

The frame pair is the ``wide_text`` case: 1920 x 96, uniform above row 48,
three lines of text from row 48 (first inked row 51), and the second frame
scrolled up by 4 rows. A row has 1,905 windows. In rows 51 to 54 the window
holds text only in its bottom four rows.

======================================  ===================  ===================
figure                                  release 1.1 fields   release 1.2 fields
======================================  ===================  ===================
lookups, frame 0 / frame 1              32,980 / 34,971      22,507 / 24,378
busiest bank, frame 0 / frame 1         10,898 / 11,152      3,000 / 3,267
busiest bank share                      33.0% / 31.9%        13.3% / 13.4%
anchors a row, rows 51 to 54            1,497 to 1,882       664 to 964
anchors a row, rows 55 to 95            436 to 1,654 (633)   427 to 565 (468)
stall estimate, 184,320 beats           969 cycles           0
======================================  ===================  ===================

The figures in parentheses are means. The bench, built with Verilator from
release 1.1's RTL and run on this case, counted 1,093 stall cycles, 2 of them
at frame boundaries, against the model's estimate of 969. The patched RTL
counted 2, both at frame boundaries (run record "Bench cases of release 1.2").

With the new fields the edge rows still make about twice the anchors of the
rows below them. The test of those rows now depends on W[20:19], which only
the rightmost four columns of the bottom row reach, so it is decided by a few
pixels rather than by the uniform area. Their lookups spread over the eight
banks, which is what keeps the queues short.

Sustained workload
------------------

The sustained run is the ``workload`` case, 256 x 160. Release 1.1's frames
are read from ``tests/cases/workload``. Under the new fields the generator's
content search for that case stops at variant 11 instead of 0, so the
release 1.2 case carries other text, and both are given.

==========================  ======  =====================  ==============
frames                      fields  busiest bank a frame   stall estimate
==========================  ======  =====================  ==============
release 1.1 (variant 0)     1.1     2,519 / 2,611          0
release 1.1 (variant 0)     1.2     1,214 / 1,175          0
release 1.2 (variant 11)    1.1     3,901 / 3,724          80
release 1.2 (variant 11)    1.2     1,150 / 1,140          0
==========================  ======  =====================  ==============

The goal of the sustained run is at most 20,531 cycles. The patched RTL in
the Verilator build gave ``FIGURE frame_cycles 20481`` on the release 1.2
case, the figure of release 1.1. The final netlist of the changed top was
not run here.

Periodic patterns
-----------------

320 frame pairs at 1920 x 48, each scrolled up by 4 rows in its second
frame: vertical stripes of period 2, 4, ..., 16 (half the period in each
colour) with a one-pixel rule every 4, 8, 16 or 32 rows, and single-pixel dot
grids of pitch 4, 5, 6, 7, 8, 10, 12 and 16, each in eight colour sets of
three random colours (seed 1202, listed by the script).

================================  ===================  ===================
figure                            release 1.1 fields   release 1.2 fields
================================  ===================  ===================
patterns with a stall estimate    126                  27
stall cycles in all               1,602,154            220,665
worst pattern                     45,133               26,151
================================  ===================  ===================

Seven patterns stall more under the new fields:

=====================  ============  ================  =====================
pattern                stall         lookups           busiest bank a frame
=====================  ============  ================  =====================
stripes p10 r8 c3      0 -> 26,151   25,146 -> 72,390  8,001 -> 24,765
stripes p10 r8 c7      0 -> 19,616   44,196 -> 72,390  8,001 -> 18,669
stripes p10 r8 c0      0 -> 12,056   25,146 -> 66,675  8,001 -> 10,668
stripes p10 r8 c6      0 -> 9,847    32,004 -> 60,960  4,953 -> 9,144
stripes p10 r8 c4      0 -> 4,504    44,196 -> 44,958  4,953 -> 6,096
dots p7 c6             0 -> 2,526    17,990 -> 66,124  2,725 -> 17,418
dots p7 c1             10 -> 12      79,472 -> 33,766  11,706 -> 8,165
=====================  ============  ================  =====================

A rule every 8 rows makes every column hash repeat after 16 bits, so W =
rotl32(W, 16) and both fields are taken from 16 bits of the hash. Stripes of
period 10 then give only 40 to 80 distinct hashes a frame, and which of them
pass the anchor test and where their banks fall is a matter of those few
values. Under the new fields five colour sets of that pattern make 36% to 58%
of the windows lookups and send 27% to 68% of the lookups to one bank.

Period-2 stripes with a rule every 8 rows give W of period 2 bits, that is
0x00000000, 0x55555555, 0xAAAAAAAA or 0xFFFFFFFF depending on the colours.
The middle two are no anchors under either release. 0xFFFFFFFF is no anchor
in release 1.1 and is one under the new fields, but such rows hash alike
from window to window and equal-hash suppression leaves one lookup a run.
An 8-pixel dot grid gives W of period 8 bits, so W[13:11] equals W[5:3].

Against the figures the change was decided on
---------------------------------------------

The change was decided on figures from a frame pair, text and pattern set
that were described but not kept, so ours were made from content of our own
and differ:

===========================================  =====================  ======================
figure                                       decided on             this run
===========================================  =====================  ======================
frame pair, anchors a row in edge rows, 1.1  1,577 to 1,894         1,497 to 1,882
frame pair, anchors in other rows, 1.1       about 476              436 to 1,654, mean 633
frame pair, lookups of frame 0               32,304 -> 22,817       32,980 -> 22,507
frame pair, busiest bank                     32% -> at most 13.0%   33.0% -> 13.4%
frame pair, stall estimate                   1,178 -> 0             969 -> 0
sustained, busiest bank a frame              2,611 -> 1,214         2,611 -> 1,214
periodic, patterns that stall                119 -> 23              126 -> 27
periodic, stall cycles in all                1,194,638 -> 51,852    1,602,154 -> 220,665
periodic, patterns worse in 1.2              10, by at most 1,860   7, by up to 26,151
===========================================  =====================  ======================

The sustained figures agree exactly, because they come from the committed
frames. The periodic figures do not: with our pattern set a pattern can stall
fourteen times more than the worst increase the change was decided on. Stripes of period 10
under a rule every 8 rows slow the pixel input by up to 28% (26,151 cycles
for 92,160 beats) where release 1.1 did not stall at all.

Not checked
-----------

The stall estimate is the model's queue bound, not a cycle model of the RTL.
Of the content above, only the ``wide_text`` frame pair was run on both RTL
versions, and the release 1.2 sustained case on the patched RTL. None of the
periodic patterns was run on RTL or a netlist, and the final netlist of the
changed top was not simulated here.
