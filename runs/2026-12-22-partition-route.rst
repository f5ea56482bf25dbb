Partition routed to GDS
=======================

The partition now runs past placement through four more stages, each with
its own database: clock tree, routing, ECO and final (DEF, netlists, one
SPEF, GDS), followed by the timing views for the top from the final
database and its extracted wires. The stage scripts in ``flow/common`` serve
both levels and read the level's ``setup.tcl``. The clock tree, routing and
ECO stages repair at the slow and fast corners together.

The run was built from RTL 81ca59b with the flow of this commit, on four
threads, from an empty build folder. Each stage takes under half a minute.

First try
---------

The first routing stage added 3,229 hold buffers. It read the constraints
before marking the tree as built, so the port budgets, which count from the
clock's mean arrival, were taken against an ideal clock while the registers
saw some 1.5 ns of insertion delay. Every input then looked like a hold
miss. The stage now marks the tree first, and repair adds 10 buffers.

The whole sign-off run of that database failed the netlist checks (rtl,
structure, equiv, crossings, power, ir, gatesim) on one cause::

    ERROR: Failed to detect width for identifier \tie_shared_10!

The shared tie cells and their nets had the same names, which Verilog does
not allow. The nets are now named ``tie_shared_N_low``. A sign-off run of
the rebuilt database with ``--only rtl,structure,equiv,parasitics,slack,electrical,routing``
then passed all but electrical.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (without fill), utilization of the rows
     - 17,467, 59.5% (15,200 and 54.3% at placement)
   * - scan flops, clock gates, buffers
     - 3,666, 699, 4,704
   * - detailed-route violations, antenna violations
     - 0, 0
   * - wire length
     - 1.12 m
   * - sign-off setup and hold slack, all modes and corners
     - +0.861 ns, +0.032 ns
   * - lookup round trip, final netlist, both banks
     - 5 cycles in the partition, 6 with the top's lane register (bound 8)

Sign-off by check, whole run of the first database and ``--only`` run of
the second:

.. code-block:: text

   PASS  design, size, grid, placement, antenna, routing, macros, corners,
         slack, lvs, bench, coverage, exceptions, constrained, clocks, sdc, drc
   PASS  rtl, structure, equiv, parasitics      (second database)
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 29 ports meet logic with no buffer or pad between
   FAIL  mutants      19 of 30 caught in the partition (bar 85%)
   not decided on the second database: crossings, power, ir, gatesim
   ERROR record       runs/signoff.csv has no row for mwd_partition

Open
----

* The partition's ports need buffers (``port_buffers``); the flow does not
  yet insert them.
* The layout tool's own final report shows a hold slack of -0.475 ns at
  the fast corner where sign-off, one corner at a time, finds +0.032 ns.
  The cause was not found, so the ECO stage, which repairs on the tool's
  figure, changes the database for no sign-off miss.
* Crossings, power, IR drop and the gate-level simulation were not run on
  the second database, and no run was recorded with ``--record``.
* The top is not routed. It still places on the partition's placed views;
  the views are now written from the routed partition.
