Delay cells at the partition's SRAM inputs
==========================================

Release 1.5's run failed ``make check-hold-buffers`` in the partition on
two delay cells whose chains end at bank SRAM inputs, against that class's
limit of none: ``hold21310`` (``sg13g2_dlygate4sd3_1``) on ``u_bank1``
``A_DIN[17]`` and ``hold21311`` (``sg13g2_dlygate4sd2_1``) on
``A_DIN[16]``. Once routed they sat on paths with 0.55 and 0.44 ns of hold
slack at the fast corner, so neither was needed there. The record of that
run put them down to the clock stage's hold repair on global routes. That
was wrong.

Finding the step
----------------

Three trials of the partition alone, on copies of 7622269's parent, each
left the same two cells with the same names:

======================================================  ==================
trial                                                   SRAM-class cells
======================================================  ==================
SRAM offset aimed at 1.06 ns instead of 1.0 ns          2
``dont_touch`` on the SRAM input nets during the clock  2
stage's hold repair
``set_false_path -hold`` to the SRAM pins during that   2
repair
======================================================  ==================

A report of ``A_DIN[16]`` ahead of the clock stage's hold repair already
showed ``hold21311`` on the path, and the placement's database holds both
cells. The placement's setup repair ends with a finishing step that also
repairs hold:

.. code-block:: text

   [INFO RSZ-0046] Found 11 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.501 | -33.714 | u_bank0.u_sram.u_macro/A_DIN[14]
       final |      11 |       2 |            0 |    +0.0% |  -0.501 | -32.885 | u_bank0.u_sram.u_macro/A_DIN[14]
   [INFO RSZ-0032] Inserted 2 hold buffers.

At placement the clock is ideal, so the SRAM inputs' hold times (0.39 ns
at ``A_DIN`` at the fast corner) read as misses of up to 0.501 ns, which
the tree's SRAM lead of 0.365 to 0.50 ns removes later.

Fix
---

The partition's placement session takes the SRAM inputs out of hold
timing ahead of its setup repair (7622269). The exception lives only in
that session, since the clock stage reads the SDC again and repairs hold
with the tree built.

Trial builds of the partition, flow reports at 7.5 ns:

=============================  ==============  ==============
figure                         before          7622269
=============================  ==============  ==============
hold cells, SRAM class         2               0
hold cells, all (limit 300)    107             140
of them scan shift             70              86
of them functional             35              54
setup, slow                    +0.465 ns       +0.593 ns
hold, fast                     +0.121 ns       +0.114 ns
=============================  ==============  ==============

The new worst hold is at the ``out_data`` ports, whose outside budget the
top's paths set. The rise in scan-shift and functional cells came with the
new placement and was not traced further. The top's placement runs the same
finishing step on its own SRAM and partition pins and was not changed.
