Top routed to GDS, and both levels through a whole sign-off run
===============================================================

The top now runs the same clock, route, ECO and final stages as the
partition, with the partition's timing views and, for the GDS, the
partition's own GDS. The outline is 3060 x 2449.44 um, the height that the
52% partition (690 x 1440.18 um) and the floorplan give, and the width that
keeps 1.25:1. The partition row starts 60 um from the west and south edges,
so the extra width lies east, beside the top's own logic.

The first full pass of the top, from an empty build folder, takes about
three minutes on four threads, and the partition about half a minute. Most
of a whole run is sign-off: 10 minutes for the partition and 36 for the top,
of which DRC takes 36 minutes alone (``make signoff`` at 2c1cb85, 48
minutes in all).

First whole run
---------------

``make signoff`` at 2c1cb85 in a clean clone. The partition passed every
check but ``mutants`` (19 of 30) and ``record``, and the four pending rows
for crossings, power, ir and gatesim failed because nothing failed under
them any more. The top passed 22 checks, among them slack, drc, lvs, power,
ir, gatesim and clocks, and failed these::

   FAIL  structure    fail unread_input: 36 unread inputs not listed ...: csr_araddr[0], ...
                      fail drivers: 1 nets with drivers that can fight ...: mem_araddr[0]
   FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst fanout72847/X 306.7 fF (at most 300)
   FAIL  crossings    fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_ctl_n ..., rst_n ...
   FAIL  equiv        fail outputs: 8 of 150 outputs differ from the synthesised netlist: mem_araddr[0], ...
   FAIL  rtl          fail outputs: 8 of 150 outputs differ from the RTL: mem_araddr[0], ...
   FAIL  levels       fail mwd_partition: build/signoff/mwd_partition/report.json says FAIL

Causes and fixes
----------------

* Synthesis ties the eight constant outputs (``mem_araddr[3:0]`` and
  ``mem_arlen[7:4]``) to one net, so the netlist joins the ports by
  ``assign`` statements. That one cause failed structure (drivers), equiv
  and rtl. Placement now gives each constant port a tie cell and a net of
  the port's own name; structure, equiv and rtl then pass on a rebuilt
  database (``--only structure,equiv`` and a later whole run).
* The unread inputs are the top byte of each 32-bit pixel word in
  ``mem_rdata`` and the byte offset of the control port addresses. Both
  follow from *Ketch-MWD interface*, so they are listed with their reasons,
  as are the constant outputs and the two reset synchronizers.
* Buffers that repair sized for the router's estimate came out 1 to 2% over
  their 0.3 pF limit at sign-off, whose slow corner takes the extracted
  capacitance 12% higher than our extraction. A 20% margin in the ECO's
  repair did not reach the buffers that the same repair added. The ECO is
  now two rounds: repair on the global routes and route, then extract, read
  the wires back into the timer, and give every drive-1 cell above 0.255 pF
  its drive-2 twin (25 cells at the top) and every SRAM input above 0.5 ns
  a buffer (one at the partition). Electrical then passed at both levels.
* Three scan inputs broke the antenna rule on TopMetal2 (ratios up to
  15,764 against 200), because the diode cell was barred from repair. It is
  now allowed, and 572 diodes stand beside the partition inputs ahead of
  global routing, since the partition's abstract has no gate areas that the
  router's check could see.
* On the rebuilt top, sign-off's worst setup path was the recovery check of
  the core reset, through a chain of 25 buffers from the synchronizer, at
  +0.025 ns, where the flow read +0.389 ns. The ECO's setup repair now keeps
  0.3 ns in hand, and sign-off reads +0.258 ns.

The layout tool's own final report at the partition had shown hold misses
(-0.475 ns) that sign-off did not. The final stage had read both corners
into one session and extracted without reading the result back, so that
report had no wires on its nets. The final reports now run one session
per mode and corner with the SPEF read back, and agree with sign-off within
0.1 ns (hold at the fast corner: +0.056 ns in the flow, +0.036 ns at
sign-off).

Results
-------

Working build of 6662b9d (four threads):

.. list-table::
   :header-rows: 1

   * - figure
     - mwd_partition
     - ketch_mwd
   * - cells without fill
     - 17,279
     - 41,526 (572 of them antenna diodes)
   * - standard-cell area, row utilization
     - 388,345 um2, 59.5%
     - 729,897 um2, 41.7%
   * - scan flops, clock gates, buffers
     - 3,666, 699, 4,820
     - 6,431, 23, 10,340
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - wire length
     - 1.13 m
     - 3.43 m
   * - sign-off setup and hold slack (``--only electrical,slack``)
     - +1.227 ns, +0.036 ns
     - +0.258 ns, +0.035 ns

The whole sign-off runs of 6662b9d and the later commits are in the table of
``runs/README.rst``. Two more fixes followed (the channel stripes of the
grid and the partition's output buffers), and the run of f089e94 passed at
both levels (``2026-12-22-release-signoff.rst``).
