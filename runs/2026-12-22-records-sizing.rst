Sizing RECORDS
==============

``RECORDS``, the number of open records in each partition's tracker, is the
one sizing parameter of the design (*Ketch-MWD specification*, Sizing). It
is to bring the cell counts nearest to 15,000 a partition and 78,000 placed
in all. We synthesized and placed the partition at five values, each from a
copy of the RTL of commit 2594f26 with only the default changed, through the
flow as it now stands (shared ties, no crosstalk buffering, synthesis
buffers out before placement).

Trials
------

=======  ==========  =============  ======  ======  ==========  ==========
RECORDS  synthesis   without bufs   flops   placed  area (um2)  height (um)
                     and ties
=======  ==========  =============  ======  ======  ==========  ==========
12       11,676      11,039         3,462   13,761     329,800     1372.14
14       12,427      11,735         3,598   14,554     345,110     1417.50
15       13,082      12,175         3,666   15,200     354,427     1440.18
16       13,226      12,397         3,734   15,363     361,621     1462.86
20       14,735      13,706         4,006   16,999     393,072     1549.80
=======  ==========  =============  ======  ======  ==========  ==========

The height is that of the floorplan at 52% utilization, and every trial met
setup in both modes at placement. From 12 to 20 records, one record costs
68 flops, 333 synthesized cells without buffers and ties, 405 placed cells,
7,900 um2 of cell area with the scan flops, and 22.2 um of partition
height. The placed counts scatter by about 150 cells from run to run, which
is why 15 and 16 lie closer than the slope says.

Choice
------

We would set ``RECORDS`` to 15, which places 15,200 cells, 1.3% over the
target. The total cannot be met by ``RECORDS``. The top alone placed 36,300
cells at both 15 and 16 records, twice the plan's 18,000, so 78,000 in all
would leave about 10,400 to each partition. Even 8 records, by the slope
about 12,100 cells, would give 85,000. At 15 records the design places
4 x 15,200 + 36,364 = 97,164 cells.

Height and die
--------------

At 15 records and 52% the partition is 690 x 1440.18 um, and the top's
floorplan then makes a die of 2960 x 2449.44 um, which is 1.21:1. The top
keeps its ratio of 1.25:1 in one of two ways:

================  ===============  ==============  =====================
die (um)          partition (um)   partition rows  placed in partition
================  ===============  ==============  =====================
2960 x 2370       690 x 1360.80    56.8% target    15,171 cells, 59.4%
3060 x 2449       690 x 1440.18    52% target      15,200 cells, 54.3%
================  ===============  ==============  =====================

We propose 2960 x 2370. The trial at 56.8% met setup in both modes, ended
global placement at an overflow of 0.100, and the placer's congestion
estimate was the same as at 52%. Its top placed 36,252 cells on the
2960 x 2370.06 um die with setup met in both modes. The wider die would keep
the partition's margin for routing, but it adds 100 um of empty width and
needs a new width window in the floorplan check.

Not run: routing of the denser partition, which is what decides between the
two.
