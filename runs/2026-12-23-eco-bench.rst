Bench of release 1.2 on the changed RTL
=======================================

The changed top's sign-off reads the patched copy in the build folder
(``make eco-source``): release 1.1's RTL, model, bench and cases with
``eco/`` laid over them. Its design description comes from
``eco/ketch_mwd.json`` through ``scripts/eco_design.py``, which points each
run at the copy's cases with ``+case_root``. Release 1.1's bench and cases
are not changed.

Runs
----

The bench allows twelve runs and release 1.1 uses twelve, so the gradient
run became ``full_rate``. It plays the gradient (same seed and plan as
before), then ``wide_text``, ``wide_stripes``, ``wide_dots`` and
``queue_pairs`` in order, each after both resets, with its own plan, seed
and checks. Each full-width case prints ``FIGURE <case>_frame_cycles``
and ``FIGURE <case>_stall_cycles``. The other eleven runs check as in
release 1.1, on their regenerated cases.

The target of the full-width cases is two pixels a cycle over the window
that ``FIGURE frame_cycles`` uses. That window holds the beats and one
start-of-frame cycle on a run with no stall at all, as the specification's
section "Throughput" gives and as release 1.1's ``frame_cycles 20481``
shows for 20,480 beats. So ``<case>_stall_cycles`` is the window's cycles
less its beats less that one cycle, and its goal is 0. The raw cycle count
is printed beside it.

``queue_pairs`` (256x48, from ``scripts/eco_queue_case.py`` with the
copy's model) answers a mutant that the new fields left uncaught. Mutant 2
of release 1.1 (``mwd_request_queue.v:28`` in ``u_part3.u_bank0``) was
caught by case ``small``, whose old content pushed both lanes into bank 6
at an odd write place. Under the new fields no case did. ``queue_pairs``
does so three times; with the mutant the run fails with "RECORDS_SENT
reads 3, the model expects 6".

The move by an odd number of pixels that the design review asks for is in
case ``small``, frames 16 and 17: a grey moved by (21, 37), inserted on
lane 1 and looked up on lane 0. ``drag`` (37, 21), ``panes`` (11, 11) and
``reset_core`` (13, 7) move content by odd amounts too.

Results
-------

``make eco-function`` (sign-off's lock, design, bench, coverage and
mutants on the changed top's configuration, in a working copy with the
final cases):

====================  =============  ===================================
figure                release 1.1    release 1.2, changed RTL
====================  =============  ===================================
runs                  12, all pass   12, all pass (16 items)
bench time            not kept       17.6 s for the runs, ``full_rate`` 4.9 s
``frame_cycles``      20,481         20,481 (goal at most 20,531)
lines                 99.858%        99.858% (1,411 of 1,413)
branches              99.631%        99.754% (811 of 813)
mutants, all          28 of 30       28 of 30 (survivors 11, 18)
mutants, control      18 of 20       18 of 20 (survivors 97, 108)
====================  =============  ===================================

The survivors are release 1.1's. The draw put no mutant in the changed
lines, so six were made by hand in a scratch copy: the anchor fold bit and
the bank fold bit of each lane, and the request's bank bit of each lane.
``signoff run ... --only bench`` caught each of them in 3 to 8 runs, and
the copy without a mutant passed.

Full-width cases (``make eco-wide-rtl``, ``eco-wide-netlist`` and
``eco-wide-before``). The bank probe (``eco/tb/mwd_bank_probe.sv``) counts
lookups per bank at the partitions' lane pins, which sign-off's bench may
not reach, and ``scripts/eco_wide.py`` also requires its counts to equal
the model's, bank by bank.

==============================  ===================  ============  ====================
figure                          release 1.1 RTL      changed RTL   changed final netlist
==============================  ===================  ============  ====================
``wide_text`` stall cycles      623 (expected miss)  0             0
``wide_text`` busiest bank      2.596 x the mean     1.069 x       1.069 x
``wide_stripes`` stall cycles   0                    0             0
``wide_dots`` stall cycles      0                    0             0
==============================  ===================  ============  ====================

On release 1.1's RTL the before figure ends "RESULT MISS, the expected
before figure": bank 0 takes 22,050 lookups, as the model predicts with
the old fields. The netlist column is the changed top's final netlist with
the partition's, run in the working copy before the release; the release
run repeats it.

Checks of the judge
-------------------

Each of these failed with exit 1: the before logs judged without
``--expect-miss`` (RESULT MISS), a probe that never counts bank 5 (the
ratio alone, 1.218, would have passed, which is why the counts are held to
the model's), a log without the ``wide_stripes_stall_cycles`` line ("no
FIGURE"), an unreadable figure ("cannot read") and the before logs judged
against the new model.

Weaknesses
----------

* ``wide_text`` compares no records (compare mode 2). With mode 1 the
  design drops 31 of 46 records at the verify queue, which the model does
  not predict, so the case checks the bank load and the counters only.
* ``wide_stripes`` and ``wide_dots`` make no lookups under either release
  (their hashes fail the anchor test or are suppressed as equal), so they
  guard the folds' distance but cannot tell release 1.1 from 1.2.
* ``full_rate`` is 424,643 cycles against 34,000 for the gradient alone,
  so gate simulation and mutants take longer.
* The lookup round-trip bench forces hashes with W[13:11] = 0 and cannot
  see the bank fold.
