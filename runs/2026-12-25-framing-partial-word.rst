Windows of a partial word before a framing error
================================================

A frame that a framing error ended inside an 8-pixel word lost every
window ending in that word, although all of its pixels had been taken.
With ``FRAME_SIZE`` 128x64 and a tile moved so that its window ends at
(51, 40), a ``pix_tlast`` or ``pix_tuser`` on beat 27 of row 40 (pixels 0
to 53 taken) gave a frame-end record with the error flag, no record and no
candidate. A long line lost the windows ending at ``WIDTH``-8 to
``WIDTH``-3 of its row in the same way, because its dropped last beat
would have completed the word.

Cause
-----

``mwd_line_buffer`` started a job (the line-buffer write, the column hashes
and the window hashes of a word) only when lane 3 of a word reached its
beat stage. An error end inside a word left lanes 0 to k-1 in the word
register, and nothing ever started their job, so none of their windows
reached the request lanes before the end marker.

Fix
---

The beat stage keeps the end of frame. An error end whose offending beat
is in lane k > 0 puts a job for the partial word into a waiting job
register, with k-1 as its last lane. The job starts once the last job is
4 ticks old, as any two jobs must be, which is 2 ticks after the end for
k = 3 and up to 3 ticks for k = 1, and the window hash takes columns only
up to the last lane, so no window is formed from pixels that were not
taken. The last pair of a partial word is hashed at most 11 ticks after
the offending beat, and the end marker leaves 12 ticks after it as
before, so every window of the frame still comes ahead of its marker.

One case needs more. With k = 1 and the next frame's start at once, that
frame's first word (a row-0 job, which reads nothing) completes 3 ticks
after the partial job started, while the partial job still needs the job
registers for its odd slots in its fourth tick. That word waits one tick
in the same register. Its followers are row-0 jobs too and need the
registers only in their first tick, so the wait does not spread.

The pixel rate, the start cycle, the lookup round trip and the end
markers' delay are unchanged. The word-cut bench allows one stall cycle a
frame start (two after a ``pix_tuser`` cut) and saw no more, and the
top-level bench's workload run still takes 20,481 cycles a frame.

Tests
-----

``make check-word-cut`` plays 79 frames of 64x32 twice into the front end,
first with ``advance`` high and then held low in short stretches, with a
``pix_tuser`` error and a short line in every lane of a mid-row word and of
a row's last word, long lines, and the next frame at once, 3 idle cycles
later or after 5 dropped beats. It compares every request with the model's
requests of the windows whose pixels were all taken:

==========================================  ===================================
RTL                                          ``make check-word-cut``
==========================================  ===================================
cee3fc0                                      fails: 168 requests missing, the
                                             84 of the cut words of 30 frames,
                                             in both passes
e84fac4                                      passes: 24,956 of 24,956 requests
                                             of 158 frames, no order error
e84fac4 without the one-tick wait            fails: 20 requests missing, in
                                             the lane-1 cuts followed at once
                                             by a start
==========================================  ===================================

The top-level bench's framing case now moves a tile so that its window ends
at (61, 29), the last pixel taken in the long line's row, and expects one
record more (``RECORDS_SENT`` 1). On cee3fc0's RTL its run fails with
``RECORDS_SENT reads 0, the model expects 1``; on e84fac4 all 16 runs of
the top-level bench pass. The model takes the same rule (a frame can be run
with its cut), with self-tests of a cut in each lane, a long line and the
record of a window that ends on the last pixel taken.

The reset synchronizer's bypass
-------------------------------

On the first trial layout of the change the top's final functional setup
read -1.731 ns, from ``rst_n`` to ``u_part1/rst_n``, 2,869 ns in total.
Synthesis had mapped the core reset synchronizer's test-mode bypass as
three NAND gates and an AND3 whose consensus term NAND(``rst_n``,
``stage[1]``) case analysis on ``test_mode`` does not cut, so ``rst_n``
was timed to every register behind the 2.0 ns bound of the reset pin. On
cee3fc0 it had chosen a ``mux2`` cell. The bypass is now an instance of
the kit's ``sg13g2_mux2_1`` (e84fac4), and the trial layout's final setup
at 7.5 ns came out +0.219 ns at the slow corner (SRAM reads), against
+0.131 ns for cee3fc0 on the same flow.

Mutation check
--------------

``signoff run signoff/ketch_mwd.toml --only lock,design,bench,coverage,mutants``
on e84fac4 (the mend, 062431e, with the kit multiplexer) passed. Coverage
is 99.86% of lines and 99.76% of branches, as before; of the new code only
the held full word's last lane (``mwd_line_buffer.v`` line 112), which the
framing case's long line does not reach, is not covered by the top-level
bench, and the word-cut bench reaches it. The mutation check caught 27 of
30 in the whole draw (90%, release 1.5's run 93.3%) and 18 of 20 in
control logic (90%, as before). It left five survivors at the top, each now
answered by a project check that fails on it, run on a mutated copy of
this RTL:

=======  ==================================================  ==========================
mutant   change                                              fails
=======  ==================================================  ==========================
11       the line buffer's busy held at 1                    ``make check-idle-gates``
18       an SRAM's enable held at 1                          ``make check-idle-gates``
20       the control reset's bypass select held at 1         ``make check-reset-sync``
97       ``column_gen`` loaded in every cycle                ``make check-word-cut``
109      ``access_lookup`` not reset                         equivalent (the proof that
                                                             was top 108's)
=======  ==================================================  ==========================

Top 97 was earlier called equal by reasoning. It is not: the next frame's
first word loads ``job_gen`` while the last pairs of the frame before are
still in the column stage, so with the mutant they carry the next frame's
generation, and the word-cut bench fails with 350 errors. The proof of 109
(``make mutant-proof-top109``) was run on the draw of release 1.6's run
(7622269, same RTL) and both of its steps ended EQUIVALENT (exit 0). The top-level bench itself still catches
none of these five, and sign-off counts no extra bench at a release.
