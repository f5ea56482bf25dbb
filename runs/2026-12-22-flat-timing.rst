Flat timing across the hierarchy
================================

Sign-off times each level alone, and the top sees the partitions only
through their timing views. ``make flat-timing`` (``scripts/flat.mk``) times
the whole chip instead. It reads the top's final netlist and links the four
instances ``u_part0`` to ``u_part3`` from the partition's final netlist, so
the partition's timing view is never read. The top's SPEF is read once and
the partition's SPEF once for each instance (``read_spef -path``). The clocks
are propagated from the top's ports through both trees. We run one timer for
each mode (func, shift) and corner (slow, fast), with the Liberty of the
cells and the SRAM of that corner only, and each run reports setup and hold.
``scripts/flat_timing.tcl`` does the four runs in the router, which takes
OpenROAD's timing commands, and then collects them in
``build/ketch_mwd/checks/flat_timing.rpt``. The whole target takes about 40
seconds on four threads.

The check fails on negative setup or hold slack, on any unconstrained
endpoint that ``check_setup`` counts, on a loaded net without parasitics, on
a missing input, and on any line of the timer's reports that it cannot read.
It was seen to fail on each of the following: a missing partition SPEF (every
run stops, and the report lists four runs without a summary), a
``check_setup`` line of an unknown form, a path report without slack lines
and an endpoint line of an unknown kind, the negative slack of the placed top below, and the unconstrained
endpoints below.

Results
-------

The layouts timed are the final databases of both levels, partition DEF
``e3a87500`` and top DEF ``ab329385`` (first eight digits of their SHA-256).
We timed them twice. The first time used the flow's own SPEF of each level,
one extraction for every corner. The second used the layouts and the SPEF of
each corner that sign-off writes (``FLAT_PARASITICS=signoff``), from
``--only parasitics`` runs of both levels. Slack in ns, setup / hold:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flat, flow's SPEF
     - flat, sign-off's SPEF
     - partition sign-off
     - top sign-off
   * - func, slow
     - 0.542 / 0.150
     - 0.259 / 0.200
     - 1.227 / 0.201
     - 0.261 / 0.200
   * - func, fast
     - 1.612 / 0.065
     - 1.593 / 0.048
     - 3.372 / 0.048
     - 1.593 / 0.062
   * - shift, slow
     - 16.409 / 0.213
     - 15.985 / 0.204
     - 20.282 / 0.341
     - 15.962 / 0.205
   * - shift, fast
     - 20.708 / 0.055
     - 20.805 / 0.049
     - 22.372 / 0.081
     - 20.797 / 0.049

TNS is 0 in every mode and corner. The sign-off figures of each level come
from sign-off runs of the same layouts that included the slack check. The
partition's ran on a copy of its build folder, so its report records no DEF
digest.

With sign-off's extraction, the flat slack is within 25 ps of the worse of
the two levels in every mode and corner, and the hierarchy adds no new worst
path. Every worst setup path lies inside the top and is the one that the
top's sign-off reports. The worst hold path at the fast corner in functional
mode lies inside the partitions, where the SRAMs' data inputs follow the read
registers (0.048 ns, as in the partition's own sign-off). The paths inside
the partitions time as in the partition's own reports, because the top's
tree adds the same latency to every register of an instance.

The report sorts every endpoint by where its path starts and ends. With
sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - inside a partition
     - inside the top
     - across the boundary
   * - func, slow
     - 1.227 / 0.201
     - 0.259 / 0.200
     - 0.510 / 0.702
   * - func, fast
     - 5.368 / 0.048
     - 1.593 / 0.062
     - 3.328 / 0.186
   * - shift, slow
     - 32.894 / 0.342
     - 15.985 / 0.204
     - 17.382 / 0.702
   * - shift, fast
     - 37.050 / 0.080
     - 20.805 / 0.049
     - 21.270 / 0.186

The worst setup path across the boundary runs from a partition's ready
register into the pixel input's registers (0.510 ns at the slow corner), and
the worst hold path from the scan inputs of chains 0 to 15 into the
partitions' first flops (0.186 ns at the fast corner). Paths from the
crossbar's lane registers into the partitions have at least 3.25 ns of setup
slack at the slow corner. Lines from the report::

   func_slow setup: worst endpoints (slack ns, kind, start, end)
        0.259  top       u_front_end.u_pixel_in.frame_number[0]$_DFFE_PP0P_/Q  u_verify.u_frame_table.current[3][4]$_DFFE_PP0P_/D
   func_slow hold: worst endpoints (slack ns, kind, start, end)
        0.200  top       u_front_end.u_line_buffer.job_word[20]$_DFFE_PP0P_/Q  u_front_end.u_line_buffer.g_sram[0].u_sram.u_macro/A_DIN[20]
        0.201  partition u_part0/u_bank0.read_word[10]$_DFF_PN0_/Q  u_part0/u_bank0.u_sram.u_macro/A_DIN[10]
   func_fast hold: worst endpoints (slack ns, kind, start, end)
        0.048  partition u_part1/u_bank0.read_word[9]$_DFF_PN0_/Q  u_part1/u_bank0.u_sram.u_macro/A_DIN[9]

The flow's extraction gives the same worst paths, but 0.28 ns more setup
slack on the worst path of the slow corner (0.542 against 0.259 ns). The flow
extracts once with the platform's rules, and sign-off extracts each corner
with its own rules and via resistances, so flat figures from the flow's SPEF
are optimistic at the slow corner. The default stays with the flow's SPEF,
because it exists after every layout run, but a figure to rely on needs
``FLAT_PARASITICS=signoff``.

Placed and routed top
---------------------

Before the top was routed, the same target ran on an earlier placement of
the top (``FLAT_TOP_STAGE=place``). The top's wires were then estimated from
its DEF and the clocks were ideal, so those figures are estimates only. The
routed column uses the flow's SPEF:

.. list-table::
   :header-rows: 1

   * - func, slow corner
     - placed top, estimate
     - routed top
   * - setup slack
     - -0.087 (line-buffer SRAM read data)
     - 0.542
   * - hold slack, TNS
     - -0.396, -54.014
     - 0.150, 0
   * - unconstrained endpoints
     - 2
     - 38

Why the check fails
-------------------

In functional mode ``check_setup`` counts 38 unconstrained endpoints, and
the check therefore fails. Two are the first stages of the reset
synchronizers, ``u_reset_core.stage[0]`` and ``u_reset_ctl.stage[0]``.
``rst_n`` and ``rst_ctl_n`` have a ``set_max_delay`` and no input delay in
the functional constraints. The path delay is timed (1.593 ns of slack at
the fast corner with sign-off's extraction, the worst setup path there), but ``check_setup`` still
counts both endpoints. The other 36 are inputs that the netlist never
connects: ``csr_araddr[1:0]``, ``csr_awaddr[1:0]`` and 32 bits of
``mem_rdata``. The router's timer lists these ports as endpoints once the top
is routed. OpenSTA 3.1.0 (``sta``) was run on the same netlists, SPEF and
constraints for func at the slow corner, on the layout of the previous
routing run. It gave the same slack (setup 0.633, hold 0.143, against 0.633
and 0.144 from the router on that layout) but counted only the two
synchronizer inputs. The reset inputs need either an input delay or an
exception that sign-off's ``constrained`` check accepts, and the unconnected
ports need a decision. Neither was changed here.

Open
----

* The 38 endpoints above are now accepted by name in the script, each kind
  with its reason (the unread pixel-word and CSR offset bits, which
  sign-off's structure check lists the same way, and the two synchronizer
  first stages, which its crossings check covers). Any other unconstrained
  endpoint still fails the check, and so does an accepted name that the
  timer no longer lists. On the whole run of f089e94 the check passed on
  sign-off's extraction: setup +0.254 ns and hold +0.046 ns at worst (run
  record *Whole sign-off of both levels at f089e94*).
* The tie net of the constant outputs is gone: each constant port now has a
  tie cell and a net of its own name, so the SPEF's naming warning no
  longer arises.
* The flat runs report setup, hold, recovery and removal, but not pulse
  width or minimum period.
