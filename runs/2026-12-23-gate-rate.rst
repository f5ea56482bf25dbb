Pixel rate on the final netlists
================================

The scrolled 256x160 frame of the sustained workload may take at most
20,531 cycles, its 20,480 beats with 0.25% allowed (*Ketch-MWD
specification*, section "Throughput"). Sign-off takes that figure from the
bench's workload run on the RTL, and its netlist runs only pass or fail.
``make check-rate`` (``scripts/rate.mk``) measures it on the final netlists
instead. It runs the bench's workload run, with the plusargs that
``designs/ketch_mwd.json`` lists for it and the first clock's period, on
the top's final netlist with the partition's final netlist, the kit's
standard-cell Verilog models and the SRAM model, in the four-state
simulator without delays. It then runs the same bench on the RTL in the
same simulator. ``scripts/rate.py`` reads both logs and writes
``build/ketch_mwd/checks/rate.rpt``.

The check fails when either run does not end in ``BENCH PASS``, prints
``BENCH FAIL``, exits with an error or times out (20 minutes), when the
``frame_cycles`` line is missing, repeated or unreadable, and when the
netlist's figure exceeds the bound. The bound is read from the goal in
``signoff/ketch_mwd.limits.toml``. The difference from the RTL is reported
but not judged.

Run
---

We ran it on the final netlists of the signed-off build of commit f089e94,
copied into a build folder of their own (top ``ketch_mwd.v`` 7a638f3c,
partition ``mwd_partition.v`` a4bd9c93, the first eight digits of their
SHA-256). The bench, RTL and cases were those of f089e94::

   make -f Makefile -f scripts/rate.mk BUILD=<folder> check-rate

The simulator was held to four threads by a ``simulate`` of our own on the
make command line, because the one in ``tools/tools.mk`` did not yet limit
them. The whole target took 15 to 17 s in four runs and at most 0.72 GB,
and the netlist run alone 12 to 19 s when repeated by hand. From
``rate.rpt``:

.. code-block:: text

   source     frame_cycles  log
   netlist           20481  .../ketch_mwd/checks/rate/netlist.log
   RTL               20481  .../ketch_mwd/checks/rate/rtl.log
   netlist - RTL          +0

   bound    20531 cycles (signoff/ketch_mwd.limits.toml, goal bench_frame_cycles)

   netlist: FIGURE frame_cycles 20481
   RTL: FIGURE frame_cycles 20481
   RESULT PASS

Every run of the workload that we have agrees, cycle for cycle:

.. list-table::
   :header-rows: 1

   * - run
     - simulator
     - design and start
     - frame_cycles
     - run cycles
   * - sign-off bench
     - Verilator
     - RTL
     - 20,481
     - 60,501
   * - sign-off netlist runs
     - Verilator, cells from Liberty
     - synthesized and final netlists, three random starts and all ones
     - 20,481
     - 60,501
   * - ``check-rate``
     - four-state
     - RTL, from X
     - 20,481
     - 60,501
   * - ``check-rate``
     - four-state
     - final netlists, from X
     - 20,481
     - 60,501
   * - by hand
     - four-state
     - final netlists, two random starts of every register
     - 20,481
     - 60,501

The netlist's log and the RTL's are equal line for line, apart from one
warning about a missing time unit: the same records, counters, bursts and
stall cycles, and the same power window (175,155 ns to 345,815 ns).

Why the figures agree
---------------------

The netlist runs without delays, so it takes a beat in the same cycle as
the RTL whenever it computes the same function. Synthesis keeps every
register as the RTL writes it, so no path moves by a cycle, and the scan
multiplexers are held in functional mode by ``scan_en``. The leaf clock
gates that synthesis adds have no partner in the RTL, and they cost no
cycle here. The 20,481 cycles are the frame's 20,480 beats and the one
cycle of its start, which shows two beats after the start of frame was
taken (*Ketch-MWD verification*, section "Results"). The end cycle falls
after the last beat and is not counted.

A difference between the two figures would therefore mean that the netlist
behaves differently from the RTL, or that an unknown value holds the pixel
input. Timing of the layout does not enter the figure, and rests on the
static timing of sign-off.

Failures seen
-------------

Every failure path was seen once. The first four rows ran the make target,
and the rest ran ``scripts/rate.py judge`` on edited copies of a passing
run's files.

=======================================================  ===============================================================
input                                                     printed
=======================================================  ===============================================================
``RATE_MAX_CYCLES=20000``                                 ``FAIL netlist: frame_cycles 20481 exceeds the bound of 20000``
``BUILD`` with no final netlists                          ``check-rate: .../ketch_mwd/final/ketch_mwd.v is missing``
``RATE_PLUSARGS=+watchdog=30000``                         ``FAIL netlist: BENCH FAIL: watchdog: no end after 30000
                                                          cycles, ...`` and the same for the RTL
``RATE_TIMEOUT_S=5``                                      ``FAIL netlist: the simulation timed out``
log with ``FIGURE frame_cycles 20x481``                   ``FAIL netlist: cannot read 'FIGURE frame_cycles 20x481'``
log with the figure twice, or without it                  ``FAIL netlist: 2 lines give frame_cycles, expected one``
                                                          (and ``0 lines``)
log with the figure 0, or another test's summary          ``frame_cycles is 0``, ``no SUMMARY line of test=workload``
missing or unreadable exit status                         ``No such file or directory``, ``exit status 'abc' unreadable``
limits file without the goal                              ``expected one goal on bench_frame_cycles with an integer
                                                          max, found 0``
=======================================================  ===============================================================

We also throttled a copy of the top's netlist: the pixel input's ready
register took its next value ANDed with a flip-flop that toggles every
cycle. The check failed on that netlist with ``frame_cycles`` 40,959
against the RTL's 20,481, and the bench failed as well::

   FAIL netlist: BENCH FAIL: STALL_CYCLES reads 40960, the model expects 0 and 4 stall cycles fell at frame boundaries
   FAIL netlist: frame_cycles 40959 exceeds the bound of 20531

Not checked
-----------

* Only the 256x160 workload is measured. The pixel rate of a full
  1920x1200 frame, and of the runs with stalls and small frames, was not
  run on the netlists.
* The netlist runs without delays, so the figure says nothing about timing.
* In this run the bench's own check of ``STALL_CYCLES`` against the model
  is stricter than the bound, which allows 51 cycles without a beat. A
  netlist that stalls more fails the bench first, as the throttled copy
  did, unless its stall counter is wrong in the same way.
* The RTL figure in the report comes from the four-state simulator and not
  from sign-off's bench. The two agree on this release.
