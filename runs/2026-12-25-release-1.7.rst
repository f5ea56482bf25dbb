Release 1.7 run
===============

``make signoff SIGNOFF_ARGS=--record`` and then ``make handoff`` ran once at
a0781e4 in a clean clone beside the locked files, with an empty build
folder, alone on the machine, from 11:18 to 13:36 UTC. The sign-off runs of
both grades took 4,420 s. Release 1.7 is release 1.6's RTL with the top's
clock trim (``runs/2026-12-25-clock-trim.rst``); the partition's layout is
release 1.6's, rebuilt (final DEF ``bda4e691`` again).

Result
------

All four configurations ended in **SIGNOFF PASS**, ``lock`` judged at each:

===================  ========  ======  =====================================
configuration        verdict   passed  not applicable
===================  ========  ======  =====================================
mwd_partition        PASS      29      frozen, rebuilt, levels, faults, record
ketch_mwd            PASS      30      frozen, rebuilt, faults, record
mwd_partition_133    PASS      29      as mwd_partition
ketch_mwd_133        PASS      30      as ketch_mwd
===================  ========  ======  =====================================

``make signoff`` exited 0: every project check passed at both grades where
the period matters, ``measure-clock-tree`` included. ``make handoff``
exited 0 and wrote the hand-off folders of release 1.7 (48 files of
``mwd_partition``, 52 of ``ketch_mwd``, each with its manifest).
``--record`` wrote ``runs/signoff.csv``, which is this run's.

The top's clock tree report, slow corner (the fast corner met every target
as well: port registers 0.066 ns, lane registers -0.032 to +0.027 ns,
``clk_ctl`` 1.226 to 1.260 ns within 1.211 to 1.339 ns, SRAMs 0.109 to
0.163 ns ahead in a window of 0.08 to 0.22 ns):

.. code-block:: text

   PASS ketch_mwd slow, clk registers within 0.4 ns of their mean: 0.220 ns at u_front_end.u_window_hash.end_gen_delay[11]$_DFF_PN0_/CLK, mean 2.926
   PASS ketch_mwd slow, port registers within 0.2 ns of their clock's mean: 367 registers, 0.160 ns at u_front_end.u_pixel_in.head[16]$_DFFE_PN0P_/CLK
   PASS ketch_mwd slow, lane registers within 0.2 ns of clk's mean: 141 registers, -0.083 to +0.093 ns, latest u_crossbar.raster_y[0]$_DFF_PN0_/CLK
   PASS ketch_mwd slow, clk_ctl registers within clk's spread: 2.908 to 2.960 ns within 2.809 to 3.146
   PASS ketch_mwd slow, clk_ctl mean within 0.2 ns of clk's: +0.020 ns (2.946 against 2.926)
   PASS ketch_mwd slow, SRAM u_front_end.u_line_buffer.g_sram[4].u_sram.u_macro/A_CLK 0.25 to 0.45 ns ahead of the registers' mean: 0.416 ns ahead (2.510 against 2.926)
   PASS ketch_mwd slow, SRAM u_front_end.u_line_buffer.g_sram[7].u_sram.u_macro/A_CLK 0.25 to 0.45 ns ahead of the registers' mean: 0.283 ns ahead (2.643 against 2.926)
   PASS ketch_mwd slow, partition clock pins within 0.15 ns of the latest: 0.103 ns at u_part3/clk behind u_part2/clk
   clock_tree: ketch_mwd slow passed

The other SRAM leads at slow were 0.273, 0.321, 0.373, 0.359, 0.352 and
0.284 ns (``g_sram[0]`` to ``[3]``, ``[5]``, ``[6]``). The final DEFs
(SHA-256 ``d9a0bc21`` top, ``bda4e691`` partition) and the clock trim's
log lines equal those of the working build of the same tree, from which
the pictures in ``doc/images/`` were made.

Figures
-------

Against release 1.6's run (7622269, the same RTL and partition) and
release 1.4, each from its own release run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7
     - release 1.6
     - release 1.4
   * - setup, 7.5 ns: top, partition, flat
     - +0.152, +0.753, +0.151 ns
     - +0.229, +0.753, +0.227
     - +0.260, +0.673, +0.260
   * - setup, 8.333 ns: top, partition, flat
     - +0.596, +1.274, +0.597 ns
     - +0.711, +1.274, +0.712
     - +0.968, +1.446, +0.968
   * - hold, fast: top, partition, flat
     - +0.117, +0.118, +0.107 ns
     - +0.117, +0.118, +0.090
     - +0.094, +0.116, +0.093
   * - scan capture, top: setup, hold
     - +12.651, +0.117 ns
     - +12.665, +0.117
     - +10.968, +0.094
   * - flat capture: setup, hold
     - +9.358, +0.107 ns
     - +9.350, +0.090
     - (not given here)
   * - port skew, top (sign-off)
     - 0.214 ns
     - 0.306 ns
     - 0.122 ns
   * - clock skew, top (sign-off)
     - 0.330 ns
     - 0.558 ns
     - (not given here)
   * - sustained standard-cell power, 120 / 133
     - 39.08 / 43.41 mW
     - 39.10 / 43.44
     - 60.57 / 67.30
   * - idle standard-cell power, 120 / 133
     - 2.64 / 2.93 mW
     - 2.67 / 2.96
     - 4.34 / 4.82
   * - idle against sustained
     - 6.76% / 6.75%
     - 6.82% / 6.81%
     - 7.16% / 7.16%
   * - sign-off power, 120 / 133
     - 75.70 / 84.11 mW
     - 75.73 / 84.14
     - 98.28 / 109.20
   * - clock tree and clock pins, 120 / 133
     - 31.70 / 35.23 mW
     - 31.71 / 35.24
     - 52.74 / 58.60
   * - hold buffers: top, partition
     - 896, 140
     - 1,052, 140
     - 1,018, 247
   * - top hold buffers by class: clocks, scan shift, SRAM pins, functional
     - 126, 250, 180, 340
     - 126, 264, 153, 509
     - (not given here)
   * - grid at 1.25 times power, 120: VDD, VSS
     - 9.38, 11.26 mV
     - 9.39, 11.26
     - 12.67, 14.72
   * - grid, 133: VDD, VSS
     - 10.43, 12.51 mV
     - 10.43, 12.51
     - (not given here)
   * - IR drop in sign-off, top, 120 / 133
     - 0.57% / 0.63%
     - 0.57% / 0.63%
     - 0.65% / 0.72%
   * - antenna margin, top / partition
     - 169.94 / 169.77
     - 169.94 / 169.77
     - 169.93 / 168.91
   * - spares, farthest register: top, partition
     - 253.3, 194.5 um
     - 253.3, 194.5
     - (not given here)
   * - placed cells: top, partition
     - 32,591, 16,506
     - 32,743, 16,506
     - (not given here)
   * - coverage, top: lines, branches
     - 99.86%, 99.76%
     - 99.86%, 99.76%
     - 99.86%, 99.75%
   * - mutants, top: all, control
     - 90.0%, 90.0%
     - 90.0%, 90.0%
     - 93.3%, 90%

The worst path at 7.5 ns is now the read of ``g_sram[6]`` (``A_DOUT[31]``
to ``captured[31]``, +0.152 ns in sign-off), whose lead fell from 0.460 to
0.284 ns; in release 1.6 the SRAM reads were +0.229 ns and up. At
8.333 ns the worst is still the reset pin's 2.0 ns bound to
``u_reset_core.stage[0]``, now through a hold buffer that the hold floor
put at its D pin (+0.596 ns, against +0.711 ns without it). Flat hold rose
to +0.107 ns (was +0.090 ns at ``mem_arready``), above release 1.4's
+0.093 ns. The top's hold buffers fell from 1,052 to 896, most of them
functional ones (509 to 340); the class of SRAM pins rose from 153 to 180.
The mutation draw of the top was release 1.6's, with the same survivors
(11, 18, 20, 97, 109).

The views (check-liberty) passed at both levels and grades, and the
hand-off SDCs passed 12 runs at each grade. Rate 20,481 cycles, lookup
round trip 6 cycles on all eight banks, scan 4 and 21 chains,
reset-x, the reset synchronizer bench (13 checks), full-width cases with no
stall and a busiest bank of 1.069 times the mean, the word-cut bench with
all 24,956 requests, the spare clusters and the idle gates passed.

Not run or not kept
-------------------

* The strict antenna deck was not run on this layout.
* The mutant proofs (``make mutant-proofs``) were not run again; the draw
  and its survivors are release 1.6's, whose proof of top 109 stands.
