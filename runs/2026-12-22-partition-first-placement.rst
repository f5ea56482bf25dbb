mwd_partition, first placement of the real RTL
==============================================

This is the first run of ``mwd_partition`` from the complete RTL (commit
2594f26, ``RECORDS`` 16) through synthesis, floorplan and placement, with
the flow as it had been set up on stubs. It met setup in both modes and
showed that the partition is taller than the plan and carries more buffers
and ties than it needs.

Synthesis
---------

Synthesis gave 13,226 standard cells beside the two bank SRAMs. Of these,
3,734 are flops, 713 clock gates, 827 buffers and 2 tie cells, so the
netlist holds 12,397 cells without its buffers and ties.

Placement
---------

The floorplan sizes the rows for 52% utilization of the synthesized cells
with their scan twins (347,341 um2), which gave a die of 690 x 1462.86 um.
The plan had assumed about 1,380 um.

============  ======  ===========
kind          cells   area (um2)
============  ======  ===========
logic          6,080       70,694
buffer         2,546       18,784
inverter       2,511       13,757
scan flop      3,734      237,131
clock gate       713       21,992
tie              414        3,005
total         15,998      365,364
============  ======  ===========

The placed cells fill 54.7% of the rows, and global placement ended at an
overflow of 0.099.

Timing
------

=====  ========  ========  ===========  ===========
mode   WNS (ns)  TNS (ns)  worst setup  worst hold
=====  ========  ========  ===========  ===========
func   0.000     0.000     +0.864       -0.501
shift  0.000     0.000     +20.696      +0.167
=====  ========  ========  ===========  ===========

The worst setup paths run from the SRAM's read data into the bank's read
register, where the macro itself takes 6.75 ns of the 8.333 ns::

    0.864  u_bank1.u_sram.u_macro/A_DOUT[0]  u_bank1.read_word[0]$_DFF_PN0_/D
    0.879  u_bank1.u_sram.u_macro/A_DOUT[35]  u_bank1.read_word[35]$_DFF_PN0_/D

Every hold miss in functional mode (TNS -33.7 ns) is at the SRAM's data
inputs, on the scrub write-back from the read register. The macro asks for
0.86 ns of hold at this corner and the clocks are still ideal, so these are
left to the hold repair after the clock tree::

   -0.501  u_bank1.read_word[42]$_DFF_PN0_/Q  u_bank1.u_sram.u_macro/A_DIN[42]
   -0.491  u_bank1.read_word[12]$_DFF_PN0_/Q  u_bank1.u_sram.u_macro/A_DIN[12]

In shift mode the worst setup end is the recovery check of the bank
registers behind ``rst_n``, with 20.7 ns to spare.

What it showed
--------------

Each of the 414 tied SRAM pins (the BIST inputs, the bit mask and the delay
pin) had a tie cell of its own, and the 2,546 buffers were three times the
synthesis buffers. The record of the buffer fix covers both levels. The
height of 1,463 um follows from the cell area and is the subject of the
sizing record.

Not run: clock tree, routing, equivalence and sign-off.
