Metal-only changes
==================

This folder holds a metal-only change of the top while one is open, and
otherwise only this file. A change is made on the final layout of a
release and keeps its base layers. It rewires spare cells and reroutes the
nets whose pins change on Metal1 to Metal5, and the top metals stay as
released. *Ketch-MWD integration notes*, section "A metal-only change",
describes the method.

A change is two files:

``change.diff``
    The change of the RTL and of everything that tests it, as one unified
    diff with ``a/`` and ``b/`` in front of the paths (``git diff`` or
    ``diff -ruN a b``). It may change files under ``rtl/``, ``tb/``,
    ``model/``, ``tests/`` and ``designs/`` only. ``make eco-source`` copies
    those folders of the released sources to ``build/eco/src``, applies the
    diff there with ``patch -p1`` and writes the copy's design description,
    ``build/eco/ketch_mwd.json``. The project's own sources are left alone.

``edits.txt``
    The netlist edits, one a line, in the order in which they are made. A
    ``#`` starts a comment. Names are written as the DEF writes them, with
    a backslash before each bracket of a bus bit
    (``u_front_end.u_window_hash.win0_hash\[2\]``).

==========================================  ==========================================================
edit                                        what it does
==========================================  ==========================================================
``take INSTANCE CELL FUNCTION``             takes a free spare cell for a function; the cell must be
                                            ``CELL`` and every input must still be on its cluster's ties
``net NAME``                                adds a net
``connect INSTANCE PIN NET``                joins a pin of a taken spare, open or on its ties, to a net
``move INSTANCE PIN FROM TO``               moves a pin of the design from net ``FROM`` to net ``TO``
==========================================  ==========================================================

For example, an XOR of ``a`` and ``b`` made from a cluster's XNOR and
inverter, in place of ``a`` at one gate input::

   take spare_4_xnor_0 sg13g2_xnor2_1 fold[0]
   take spare_4_inv_0 sg13g2_inv_2 fold[0]
   net eco_fold_0_inner
   net eco_fold_0
   connect spare_4_xnor_0 A a
   connect spare_4_xnor_0 B b
   connect spare_4_xnor_0 Y eco_fold_0_inner
   connect spare_4_inv_0 A eco_fold_0_inner
   connect spare_4_inv_0 Y eco_fold_0
   move _37408_ A2 a eco_fold_0

Every new net must end with one driver and at least one load, and every
taken spare must drive something. The pins to move are found by
synthesizing the changed RTL (``make eco-synth``) and comparing it with the
released netlist. The cluster centres are in
``build/ketch_mwd/checks/spare_cells.rpt``. Equivalence against that
synthesis is the proof that the edits are right.

Making the change
-----------------

The released sources are the project's own sources by default, and the
released layout is the build folder's. Both can be named instead:
``ECO_SOURCES`` is a checkout of the release and ``ECO_BASE`` a build
folder that holds its ``ketch_mwd`` and ``mwd_partition`` stages, which the
change only reads. ``ECO`` names a folder other than ``eco/``.

================================  =============================================================
target                            result
================================  =============================================================
``make eco-source``               the patched copy and its design description
``make eco-synth``                synthesis of the changed RTL, in ``build/ketch_mwd_eco/synth``
``make eco-top``                  the changed top, in ``build/ketch_mwd_eco/final``, with
                                  ``spares_taken.txt``
``make eco-config``               ``build/eco/ketch_mwd.eco.toml``, the top's sign-off
                                  configuration with the change's files and a ``[frozen]``
                                  table that starts from the released final DEF
``make eco-bench``                sign-off's bench on the patched copy
``make eco-signoff``              a whole sign-off run of the changed top
``make eco-checks``               spare cells with the taken list, the lookup round trip and
                                  reset from an unknown state on the changed netlists, and the
                                  antenna margin
``make eco-image``                a picture of the changed nets
================================  =============================================================

With no change in this folder every one of these targets stops and says so.
Once a change is released its sources are merged into the base sources and
this folder is emptied again.
