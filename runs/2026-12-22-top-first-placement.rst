ketch_mwd, first placement of the real RTL
==========================================

This is the first run of ``ketch_mwd`` from the complete RTL (commit
2594f26) through synthesis, floorplan and placement, on the views of the
partition's first placement and with the flow as it had been set up on
stubs. Setup was met in both modes, but a third of the placed cells were
buffers and tie cells, and the crossbar's lane registers sat at the west end
of the spine.

Synthesis
---------

Synthesis gave 30,912 standard cells beside the eight line-buffer SRAMs and
the four partitions. Of these, 6,431 are flops, 23 clock gates, 2,509
buffers and 2 tie cells, so the netlist holds 28,401 cells without its
buffers and ties.

Placement
---------

The partitions stand 1,462.86 um tall, which makes the die 2960 x 2472.12 um
instead of the 2,370 um of the plan.

============  ======  ===========
kind          cells   area (um2)
============  ======  ===========
logic         17,602      183,982
buffer        12,115      116,760
inverter       4,394       24,587
scan flop      6,431      409,606
clock gate        23          709
tie            1,658       12,033
total         42,223      747,678
============  ======  ===========

The placed cells fill 49.4% of the rows, and global placement ended at an
overflow of 0.099.

Timing
------

=====  ========  ========  ===========  ===========
mode   WNS (ns)  TNS (ns)  worst setup  worst hold
=====  ========  ========  ===========  ===========
func   0.000     0.000     +0.510       -0.554
shift  0.000     0.000     +17.788      +0.076
=====  ========  ========  ===========  ===========

The worst setup paths run from the line-buffer SRAMs' read data into their
capture registers::

    0.510  u_front_end.u_line_buffer.g_sram[4].u_sram.u_macro/A_DOUT[41]  ...captured[41]$_DFF_PP0_/D
    0.510  u_front_end.u_line_buffer.g_sram[0].u_sram.u_macro/A_DOUT[40]  ...captured[40]$_DFF_PP0_/D

The hold misses (TNS -14.8 ns) are all at SRAM data and address inputs
under ideal clocks, as in the partition, and are left to the hold repair
after the clock tree. In shift mode the worst setup end is a recovery check
behind ``rst_n`` and the worst hold end a clock gate's enable behind
``mem_rvalid``.

Lanes
-----

Left free, the placer put the 141 lane, raster and setting registers of the
crossbar at x = 127 to 494 um, next to the window hash and at the far west
end of the spine. The worst arrivals at the partitions were still inside the
3.333 ns input budget:

=========  ===================  ============================
partition  worst arrival (ns)   pin
=========  ===================  ============================
u_part0    2.886                ``join_gap[3]``
u_part1    2.176                ``join_gap[5]``
u_part2    2.595                ``lane1_data[39]``
u_part3    3.138                ``lane0_data[48]``
=========  ===================  ============================

They met only because the repair's buffering against crosstalk happened to
cut the lane wires short. A trial without that buffering put the far
partitions at 4.3 and 4.5 ns.

What it showed
--------------

The top's own cells were 42,223, against the plan's estimate of 18,000, and
13,773 of them were buffers and ties. The record of the buffer fix takes
this apart.

Not run: clock tree, routing, equivalence and sign-off.
