Periodic content at 1080 rows in the 133.33 MHz grade
=====================================================

At 133.33 MHz a frame of the 120 Hz cadence lasts 1,111,111 cycles
(8.333 ms at 7.5 ns). A 1920x1080 frame is 1,036,800 beats and one start
cycle, so a frame may stall for at most 74,310 cycles, 68.8 cycles a row,
before it runs into the next one. The field study of release 1.2 ran its
320 periodic patterns on 48-row frames, where the worst one, vertical
stripes of period 10 under a rule every 8 rows, stalls 26,151 cycles for
92,160 beats. We ran the same patterns at the full height to see which of
them miss the cadence.

How it was run
--------------

.. code-block:: sh

   make periodic-1080

The target runs ``model/periodic_rate.py``, which draws each pattern of
``model/field_study.py`` 1084 rows tall and takes rows 0 to 1079 and rows 4
to 1083 as the frame pair, as the study does with its 48-row frames. The
model's ``stall_estimate()`` is run on each frame alone, with the bank
queues empty and the whole scrub pass ahead, because at 120 Hz some
74,000 idle cycles between frames drain the queues and finish the scrub pass. A
frame's time is its beats, the worse of the two stalls and the start cycle,
times 7.5 ns. The table goes to ``build/periodic/periodic_1080.txt`` and
every pattern's figures to ``periodic_1080.csv``. The run took 81 s on four
processes.

``--pairs`` also gives the stall of both frames back to back, which is the
figure the field study prints. Run with ``--height 48`` it gives the
study's figures again (26,151, 19,616 and 2,526 cycles for stripes p10 r8
c3, stripes p10 r8 c7 and dots p7 c6, as in its record), and the same 27 patterns stall at 48 and at 1080 rows. Per
row that holds windows the worst pattern stalls 426.8 cycles at 48 rows and
400.1 at 1080, so the short frames told the rate well, but only the full
height gives the frame's time.

Results
-------

.. code-block:: text

   320 periodic patterns at 1920 x 1080, each frame of the scrolled pair on its own
   frame budget 1111111 cycles (120 Hz at 7.5 ns); a frame is 1036800 beats, its stall and 1 start cycle
   patterns that stall: 27; patterns over the budget: 15

Fifteen patterns miss the cadence:

====================  =========  =========  =========  ========  ========
pattern               stall      cycles     time, ms   excess    excess
====================  =========  =========  =========  ========  ========
stripes p10 r8 c3     426,124    1,462,925  10.9719    351,814   31.66%
stripes p4 r16 c3     401,785    1,438,586  10.7894    327,475   29.47%
dots p16 c3           397,978    1,434,779  10.7608    323,668   29.13%
stripes p10 r8 c7     326,116    1,362,917  10.2219    251,806   22.66%
dots p12 c3           217,753    1,254,554   9.4092    143,443   12.91%
dots p16 c1           216,446    1,253,247   9.3994    142,136   12.79%
stripes p10 r8 c0     200,431    1,237,232   9.2792    126,121   11.35%
stripes p4 r32 c3     198,825    1,235,626   9.2672    124,515   11.21%
stripes p6 r8 c0      166,649    1,203,450   9.0259     92,339    8.31%
stripes p10 r8 c6     164,546    1,201,347   9.0101     90,236    8.12%
stripes p2 r16 c6     148,734    1,185,535   8.8915     74,424    6.70%
stripes p2 r16 c7     125,552    1,162,353   8.7176     51,242    4.61%
dots p10 c3           105,719    1,142,520   8.5689     31,409    2.83%
dots p12 c1            90,803    1,127,604   8.4570     16,493    1.48%
stripes p10 r8 c4      74,879    1,111,680   8.3376        569    0.05%
====================  =========  =========  =========  ========  ========

Excess is counted against 1,111,111 cycles. The other twelve patterns that
stall stay within the frame, the nearest being stripes p2 r32 c6 with
73,722 stall cycles, 588 cycles inside. The worst pattern would need a
frame of 10.97 ms, 91 Hz at this clock, and at the 120 MHz grade's
8.333 ns it would take 12.19 ms, so periodic content of this kind misses
both grades at full height. Pattern names follow the field study: stripes
of period p under a one-pixel rule every r rows, dot grids of pitch p, in
colour set c (the colours are listed by ``field_study.py``).

Cause
-----

Nothing here is new to 1080 rows. These patterns give few distinct window
hashes, so their lookups meet in one or two banks whatever the fields
(*Ketch-MWD specification*, section "Known weaknesses"), and a bank's queue
then holds the pixel input for most of every row. The stall is a rate per
row, so a frame of 1080 rows collects some 30 times the stall of a 48-row
frame (426,124 against 14,083 cycles for the worst), while the frame's
74,310 spare cycles allow only 68.8 a row. The fix would lie
in the hash fields or the bank mapping, which stay as they are.

Not checked
-----------

The stall figure is the model's queue estimate, not a cycle model of the
RTL, and none of these patterns was run at 1080 rows on the RTL or a
netlist. The wide cases of the bench run 48-row frames of period-2 stripes
and 8-pixel dots, which do not stall. Only the 320 patterns of the study
were run, each scrolled by 4 rows, with the tracking settings of the
study. Other colours, periods, scroll distances and mixes of periodic and
other content were not tried.
