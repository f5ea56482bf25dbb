Top clock trim on the routed wires
==================================

Release 1.6's run (7622269) missed three clock targets of the
specification at the top's slow corner (``runs/2026-12-25-release-1.6.rst``):
port registers 0.309 ns from their clock's mean at
``u_pixel_in.head[16]``, lane registers -0.256 to -0.080 ns, and
``g_sram[5]`` to ``g_sram[7]`` 0.459 to 0.464 ns ahead. This record finds
the causes on that layout and follows four builds of the top that mend
them. Every build here ran in the working build folder at THREADS 4 from
the routed partition of release 1.6, which the changes leave alone; the
release run of the result is ``runs/2026-12-25-release-1.7.rst``.

Causes
------

The clock tree report's script was run on the route stage's database of
7622269 (its DEF written out, with the ECO's first extraction of that
database at the slow corner) and on the final one, and the clock paths of
the three worst pins were traced buffer by buffer in both:

=============================  ==================  ==================
at the slow corner, no derate  route stage         final (release 1.6)
=============================  ==================  ==================
``clk`` registers' mean        2.914 ns            2.945 ns
lane registers                 +0.047 to +0.224    -0.256 to -0.080
``u_pixel_in.head[16]``        +0.288              +0.309
``g_sram[5]`` lead             0.333 ns            0.464 ns
SRAM leads, all eight          0.198 to 0.340 ns   0.375 to 0.464 ns
=============================  ==================  ==================

* Lanes. The ECO's balancing moved the crossbar's root gate
  (``u_gate_crossbar.u_cell``) up two levels of the tree, from the net of
  ``clkbuf_leaf_6_clk`` to that of ``clkbuf_6_0__f_clk``, and the gate's
  clock came 0.274 ns earlier. The ECO had read the move as 0.062 ns per
  level (3.177 to 3.053 ns with derates): a pin moved up the tree has no
  wire until the router runs, and the timer reads it as if it sat at its
  driver. One level (-0.13 ns once routed) was what the lanes needed.
* SRAMs. The ECO's rule set each SRAM 0.3 ns ahead of its earliest capture
  register, which may be up to 0.12 ns before the mean, and counted a routed
  buffer at 0.13 ns, so the lead on the mean could reach 0.485 ns with
  derates. ``g_sram[5]`` to ``g_sram[7]`` were moved up one level each on
  the routed wires (``g_sram[5]``'s third delay buffer removed), which
  read small there and came out 0.10 to 0.13 ns.
* Port registers. ``head[16]`` was already +0.288 ns at the route stage.
  It is the latest of the 42 registers of the pixel input's free ``clk``
  branch, whose buffers run 300 um along the south of the line buffer
  (``clkbuf_leaf_7_clk`` down to ``clkbuf_leaf_16_clk``), +0.102 to
  +0.288 ns; no step of the flow looked at port registers.

The two-corner session was not the cause: none of these clocks is a
generated clock, and the slow arrivals of that session differ from the
slow corner alone by the 5% derate only.

Builds
------

The fix is a new stage of the top between routing and the ECO,
``flow/ketch_mwd/clock_trim.tcl``, in a session of the slow corner alone
without derates. It measures the root gates' registers, the SRAM leads and
the port registers as the clock tree report does, takes one step an item
(a move up the tree or a buffer beside the pin) where the step's expected
result lies nearer the aim, routes the steps, extracts again and measures
again, for four passes at most. The ECO's balancing on the routed wires
keeps to ``clk_ctl`` and the partitions' pins. Each build below ran the top
from its floorplan (about 2 minutes 40 seconds).

.. list-table::
   :header-rows: 1

   * - build
     - change
     - clock tree report
     - flow setup at 7.5 ns, slow; hold, fast
   * - 1
     - the trim: root gates centred on the mean within 0.07 ns, SRAMs
       within 0.07 ns of 0.34 ns, port registers within 0.14 ns with
       the largest branch above them that is wholly late or early
     - slow: lanes -0.083 to +0.093, port registers 0.160 ns, SRAMs 0.273
       to 0.373 ns but ``g_sram[4]`` **0.239 ns**; fast not read (the
       report stops at the first failing corner)
     - +0.147; +0.120
   * - 2
     - a delay buffer placed beside the pin
     - as build 1
     - as build 1
   * - 3
     - a step that a pin took before expected to shift it as it did
     - slow met (``g_sram[4]`` 0.416 ns); fast: ``clk_ctl``'s earliest
       register **1.208 ns**, 3 ps before ``clk``'s earliest (1.211 ns)
     - +0.147; +0.120
   * - 4
     - the hold floor's session (fast corner alone) reads ``clk_ctl``
       against ``clk`` and takes the chain's fine step
     - met at both corners
     - +0.147; +0.120

Build 1. The trim's first pass moved the crossbar's gate up one level
(expected -0.176 to +0.001 ns, measured -0.080 to +0.097), the pixel
input's branch at ``clkbuf_leaf_7_clk`` up one level (expected -0.122 to
+0.064 ns; ``head[16]`` then +0.170 ns, its own three-register branch
having no step that comes nearer), and ``g_sram[0]``, ``[2]`` and ``[4]``
up one level each. ``g_sram[4]`` then went round: the move gave -0.193 ns
(lead 0.221 to 0.414 ns), a buffer +0.177 ns (back to 0.237 ns), and the
four passes ended on the buffer.

Build 2. The buffer had in fact stood beside the SRAM's pin already. With
the other cells in its place, on the same wires, the step measured 0.171 ns
(``buf_1``, ``buf_8``, ``buf_16``), 0.179 (``buf_2``), 0.206 (``buf_4``) and
0.280 ns (``dlygate4sd1_1``): the delay comes from the slow edge at the
buffer's input, on a net that feeds several SRAMs, not from its load. The
placement beside the pin stays; the result did not change.

Build 3. The trim now expects a step that a pin took before to shift it by
the amount that it measured. ``g_sram[4]`` then stops at 0.414 ns (a buffer
would give 0.237), 0.416 ns in the final report. With the lanes no longer
early, ``clk``'s earliest register at the fast corner moved from 1.157 to
1.211 ns, and ``clk_ctl``'s chain, whose fast-corner steps the ECO sets on
estimates from its two-corner session, came 3 ps before it.

Build 4. ``flow/ketch_mwd/hold_floor.tcl``, which loads the fast corner
alone, reads ``clk_ctl``'s earliest register against ``clk``'s (1.147
against 1.150 ns with the fast derate) and upsizes one chain buffer to
``buf_4``: ``clk_ctl`` 1.226 to 1.260 ns against ``clk``'s 1.211 to
1.339 ns at fast, and 2.908 to 2.960 ns against 2.809 to 3.146 ns at slow.
A last build moved the common end of the trim and the hold floor into one
procedure and gave the same final DEF (SHA-256 ``d9a0bc21``).

Final clock tree report of build 4, slow corner:

.. code-block:: text

   PASS ketch_mwd slow, port registers within 0.2 ns of their clock's mean: 367 registers, 0.160 ns at u_front_end.u_pixel_in.head[16]$_DFFE_PN0P_/CLK
   PASS ketch_mwd slow, lane registers within 0.2 ns of clk's mean: 141 registers, -0.083 to +0.093 ns, latest u_crossbar.raster_y[0]$_DFF_PN0_/CLK
   PASS ketch_mwd slow, clk_ctl registers within clk's spread: 2.908 to 2.960 ns within 2.809 to 3.146
   SRAM leads: 0.273, 0.321, 0.373, 0.359, 0.416, 0.352, 0.284, 0.283 ns (g_sram[0] to [7])

and fast corner: port registers 0.066 ns, lane registers -0.032 to
+0.027 ns, ``clk_ctl`` 1.226 to 1.260 ns within ``clk``'s 1.211 to
1.339 ns, SRAM leads 0.109 to 0.163 ns (window 0.08 to 0.22 ns).

The worst setup at 7.5 ns in the flow moved from ``mem_arready`` (+0.170 ns
in release 1.6) to the read of ``g_sram[6]`` (+0.147 ns), whose lead fell
from 0.460 to 0.284 ns.

Not done
--------

* The trim works at the slow corner; the fast corner is only read by the
  clock tree report (and for ``clk_ctl`` by the hold floor).
* An SRAM's steps on the routed wires are 0.17 to 0.19 ns, nearly the
  target's 0.2 ns window, so an SRAM can end up to half a step from the aim;
  ``g_sram[4]`` stands 0.034 ns inside the 0.45 ns limit. No finer step
  (another tap of the tree) was tried.
* ``head[16]`` and its two neighbours on their own branch stay at
  +0.16 ns: the next move would take them to about -0.2 ns.
* The ECO's balancing of root gates and SRAMs on the routed wires is the
  clock stage's procedure (``balance_clocks`` in
  ``flow/ketch_mwd/clock_balance.tcl``), which now skips both on the routed
  wires; the three lines that lowered the SRAM aim by half a routed buffer
  there were taken out. It last ran them at 7622269.
