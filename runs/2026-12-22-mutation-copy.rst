Mutation check: the design as Yosys reads it
============================================

The first mutation run (``signoff run signoff/ketch_mwd.toml --only
coverage,mutants``, RTL of commit 2594f26) stopped before drawing any
mutant. The check first runs every bench run on the design as Yosys reads
it, with no mutant on, and eight of the twelve failed there, while the same
runs passed on the RTL itself:

::

    error run: with no mutant on, run test=workload of ketch_mwd_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL: MERGE_BYPASSES reads 0,
    the model expects 2

The workload sent 17 records instead of 7, and buffers, drag, gradient,
panes, repeat, reset_core and reset_ctl failed with RECORDS_SENT above the
model's figure. Coverage passed in the same run (lines and branches over
90%).

Diagnosis
---------

A harness ran the bench against both copies side by side and compared
every output each cycle. The first difference inside was the pixel input's
table of ``CLOSE_ROWS`` at the start of frame 1: ``00004040`` in the RTL
and ``00000040`` in the Yosys copy. The tables were written with a variable
part-select on the left, ``close_rows_table[{next_number[1:0], 3'b000} +:
8]``. Yosys turns that into a shift and writes it as a select at a negative
offset, ``cfg[$signed(-offset) +: 32]``, which is legal Verilog. Verilator
5.046 evaluates such a select wrongly: a 12-line test gave ``00000040`` for
every negative offset, where Icarus and the simulator gave the standard
result. So in the Yosys copy only generation 0 got its settings, frames 1
to 3 saw ``CLOSE_ROWS`` and ``JOIN_GAP`` as 0, and records closed early and
never joined.

Fix
---

The tables are now written through a byte mask,
``(table & ~mask) | ({4{cfg}} & mask)``, which is the same function and
needs no part-select. Every run then passed in both copies, and the
mutation check drew its mutants (commit 81ca59b):

======================  ==========  ==========
draw                    caught      bar
======================  ==========  ==========
all modules             21 of 30    26
control logic           12 of 20    14
======================  ==========  ==========

The check took 30 minutes, most of it in six control mutants that hung
until the bench's watchdog. The survivors need stronger tests; they are
listed in the sign-off pending list until then.
