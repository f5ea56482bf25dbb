Partition hold buffers
======================

Release 1.1 left the partition with 511 hold buffers, against 268 in
release 1.0, and release 1.2 kept its layout. Release 1.3 asks for at most
300. ``scripts/hold_buffers.py`` (``make check-hold-buffers``) counts the
cells that repair names ``holdN`` in a final netlist and puts each one in a
class by what its chain ends at: a scan flop's scan data input or a scan
output (scan shift), an SRAM pin, or any other endpoint (functional). A
chain that reaches ends of two classes counts once, in the first of SRAM
pins, scan shift and functional.

The flow of b18e9b4 rebuilds release 1.1's partition exactly: its final
netlist and DEF equal those of release 1.1's build byte for byte. That
build is the before figure throughout.

Paths before
------------

Counts of release 1.1's build, on a netlist written from each stage's
database:

=====================  ==========  =========  ==========  =====
stage                  scan shift  SRAM pins  functional  all
=====================  ==========  =========  ==========  =====
clock tree             233         12         180         425
routing                233         12         225         470
ECO, both rounds       243         12         256         511
=====================  ==========  =========  ==========  =====

Of the 256 functional buffers, 151 stand on the ``out_data``, ``out_end``
and ``candidate_drop`` outputs and 90 reach flop data inputs. The scan
shift buffers sit on 97 of the 3,662 links of the four chains. The chains
are stitched along the serpentine of the first placement, a link is 22 um
long on average, and the links that carry buffers are no longer than the
rest (22.5 um). Their clocks are what differs.

The balancing step of the clock stage (``clock_balance.tcl``) moves both
SRAM clock pins up to the tree's first net, the output of the buffer below
the root gate, to set them 0.9 ns ahead of the registers. The pins are some
700 um from that buffer, and one of its three branches, the one serving
the 1,415 registers of the south half, shares their wire. Arrivals at the
fast corner, with the constraints' derates:

==================================  =========  =============  ======
figure (ns)                         estimates  global routes  routed
==================================  =========  =============  ======
south branch after the other two    0.13       0.05           0.03
wire delay to an SRAM clock pin     0.12       0.04           0.04
slew at an SRAM clock pin           0.31       0.125          0.107
==================================  =========  =============  ======

The branch figure is taken at the outputs of the three buffers on the
first net, and the wire delay from that net's buffer. Before the balancing
step the south branch came 0.02 to 0.03 ns after the others on the
estimates. The clock stage repairs hold on the placement estimates with a
margin of 0.1 ns, so every path from the rest of the partition into the
south branch read 0.11 ns worse than it would be once routed. On the scan
chains 91 links run that way. 87 of them carry 232 of the 243 scan shift
buffers, and the other 3,571 links carry 10. A typical one is
``u_bank0.u_queue.g_place[15].place[20]`` to ``g_place[14].place[20]``,
17 um apart:

=================================  ======  =======  ======  =======
tree                               launch  capture  skew    buffers
=================================  ======  =======  ======  =======
estimates, before balancing        0.805   0.841    +0.036
estimates, after balancing         0.805   0.951    +0.146  3
routed, release 1.1                0.752   0.798    +0.047  3
routed, after this change          0.756   0.796    +0.040  1
=================================  ======  =======  ======  =======

The outputs went the same way. The port budgets in the constraints count
from one register near the mean arrival, which is picked when the clock
stage reads the constraints, right after the tree is built. It was
``u_bank0.access_bucket[1]``, a register of the south branch, so the
``out_data`` registers, which stay on the other branches, launched 0.11 ns
earlier against it than before the balancing step and took 146 buffers. This is what release 1.1 changed:
release 1.0 had no balancing step and its SRAM pins sat deep in their own
branches.

Fix
---

The partition's clock stage now repairs hold on global routes. Its setup
file defines ``before_hold_repair``, which ``flow/common/clock.tcl`` calls
between the setup and the hold repair when a level has it: it routes the
design globally with the routing stage's layer adjustments, now one
procedure in ``settings.tcl`` that ``route.tcl`` also calls, and estimates
the wires from those routes. The margin stays 0.1 ns. The top has no such
hook, so its stages work as before, and the chains, their order file and
the balancing step are unchanged.

Results
-------

``make partition-final`` on this change, counted by
``scripts/hold_buffers.py`` on a netlist written from each stage's
database, and the final line of ``make check-hold-buffers``:

=====================  ==========  =========  ==========  =====
stage                  scan shift  SRAM pins  functional  all
=====================  ==========  =========  ==========  =====
clock tree             23          0          82          105
routing                23          0          97          120
ECO, both rounds       35          0          123         158
=====================  ==========  =========  ==========  =====

::

   scan shift       35
   SRAM pins         0
   functional      123
   all             158
   PASS hold buffers: 158 against at most 300

The 35 scan shift buffers are one each on links whose capture clock is up
to 0.04 ns later at the fast corner once routed. Every functional buffer
now stands on a port path: 53 on the outputs and 70 ahead of the input
registers (``raster_y_q``, ``close_rows_q``, ``join_gap_q`` and lane data),
whose inputs pass one buffer and have a least input delay of 0 at the mean
arrival. On release 1.1's
netlist the same check fails, and it fails as well when a netlist or LEF
is missing or names a cell that no LEF given holds::

   FAIL hold buffers: 511 against at most 300
   FAIL hold buffers: cell RM_IHPSG13_1P_512x64_c2_bm_bist of \u_bank0.u_sram.u_macro is in no LEF given

Sign-off of the partition on this change (``signoff run
signoff/mwd_partition.toml``), against release 1.1's layout timed by
sign-off's slack and clocks checks on the same sources:

==========================  =================  =================
figure                      release 1.1        this change
==========================  =================  =================
func setup / hold (ns)      +1.299 / +0.109    +1.144 / +0.106
shift setup / hold (ns)     +20.461 / +0.109   +20.435 / +0.106
capture setup / hold (ns)   +17.370 / +0.109   +17.346 / +0.106
func hold, slow (ns)        +0.279             +0.268
clock skew, port skew (ns)  0.142, 0.078       0.147, 0.076
placed cells                17,396             17,044
cell area (um2)             391,384            388,632
power (mW)                  5.937              5.932
==========================  =================  =================

Setup is that of the slow corner and hold that of the fast corner unless
the row says otherwise. Every check of the sign-off run passed but
``record``, which fails on power alone: 5.93 mW against the 9.65 mW of the
release 1.2 run. The partition's activity comes from the top's bench, which
now runs release 1.2's hash and crossbar, and release 1.1's layout reads
5.94 mW under the same sources, so the difference is not the layout's.

The worst setup path is a leaf clock gate's enable in both builds
(``clockgate$_184`` before, ``clockgate$_201`` after), a cone of small
gates from the tracker. In release 1.1 the routing stage's setup repair
started from +0.705 ns at an address input of bank 1 and resized 57 cells,
that cone among them. On this change it starts from +1.008 ns and resizes
none, so the cone keeps its drive-1 gates. The setup repair runs ahead of
the hold repair and is not changed.

The SRAM offsets, from ``make measure-clock-tree``, are unchanged:

::

   PASS mwd_partition slow, SRAM u_bank0.u_sram.u_macro/A_CLK 0.85 to 1.15 ns ahead of the registers' mean: 0.896 ns ahead (0.811 against 1.707)
   PASS mwd_partition fast, SRAM u_bank0.u_sram.u_macro/A_CLK 0.35 to 0.50 ns ahead of the registers' mean: 0.375 ns ahead (0.357 against 0.732)

``make check-scan-partition`` passed with 4 chains and 3,666 flops in
order, and ``make check-scan-top``, on a top built to final on this
partition, with 21 chains and 21,095 flops.

Failed tries
------------

We first kept the SRAM wires off the registers' branches. Each try gave
every SRAM a tap buffer of its own in ``clock_balance.tcl`` and climbed the
tap up the tree instead of the pin, and each was built from placement to
final. The offset is the lesser of the two SRAMs' at the slow corner, on
the extracted wires at the start of the ECO.

=========================================  ===  =========  ======
try                                        all  SRAM pins  offset
=========================================  ===  =========  ======
``buf_16`` taps on the first net           245  139        0.78
``buf_8`` taps on the root gate's net      159  53         0.92
``buf_4`` taps on the root gate's net      270  164        0.82
one ``buf_8`` tap for both SRAMs, root     255  135        0.92
``buf_2`` on the root ahead of two taps    312  196        0.76
=========================================  ===  =========  ======

A tap costs a buffer's delay, so below the root gate it could not bring the
SRAMs 0.85 ns ahead, and the SRAM inputs took hold buffers again. On the
root gate's net two ``buf_8`` reached 0.92 ns, but they doubled the gate's
load and made the 3,530 registers behind it 0.08 to 0.16 ns later at the
slow corner, while the 136 port registers, which take the free clock ahead
of the gate, came 0.03 to 0.06 ns earlier. The clock tree report's skew at
the slow corner grew from 0.138 to 0.286 ns, and the paths out of the port
registers took hold buffers.

Open points
-----------

- The 35 scan shift buffers could go with a chain order that follows the
  clock arrivals after the tree, at the cost of stitching twice.
- The clock stage picks the port budgets' reference register from
  arrivals without wires, right after the tree is built. In both builds it
  is ``u_bank0.access_bucket[1]`` of the south branch, and the outputs keep
  53 buffers against it.
- The clock stage's own report still times on the placement estimates, so
  its summary shows -0.045 ns of hold at ``A_ADDR[7]`` of bank 1, the same
  figure that release 1.1's repair started from. The routing stage, on
  global routes, finds no hold violation.
- Sign-off's ``record`` check fails on power until a release run records
  the figures of the current sources.
- The top, built to final on this partition for its scan check, misses one
  clock target of ``make measure-clock-tree``: at the fast corner its
  ``clk_ctl`` registers reach 1.206 ns against ``clk``'s latest 1.189 ns.
  Built from the same sources on release 1.1's partition it misses the same
  target at the slow corner instead (2.828 ns against ``clk``'s earliest
  2.856 ns), so the target is missed with either partition.
