SRAM output load limit
======================

The layout tool flagged every data output of every SRAM (``A_DOUT``) with a
load limit of nearly zero, while sign-off's electrical check passed them.
The SRAM's Liberty files settle it. Each declares ``capacitive_load_unit
(1,pf)`` in its library header, so every capacitance in the file is in
picofarads, but the ``A_DOUT`` bus gives its limit as a quoted string in
farads::

    capacitive_load_unit            (1,pf) ;
    ...
    bus(A_DOUT) {
        ...
        max_capacitance    "6.4e-14" ;

Read in the library's unit, as the layout tool did, that is 6.4e-14 pF. The
figure that the string means is 64 fF, that is 0.064 pF, the same order as
the cells' own limits. Sign-off reads a run-time copy of the SRAM Liberty in
which the line reads ``max_capacitance : 0.064``. The slow and fast files
have the same line, and no other capacitance in them is quoted.

Fix
---

``flow/common/libraries.tcl`` now reads the SRAM Liberty through a
run-time copy (``build/<level>/liberty/``) in which every quoted
``max_capacitance`` is converted from farads to picofarads. It stops with an
error if such a value is not a number or not a figure in farads (under
1 nF), and logs how many it converted (one a file). The kit's files are not
changed or copied into the project.

Result
------

With the real limit the flow no longer tries to buffer the SRAM outputs.
On the development build of d90c92e, at the slow corner with the flow's
SPEF of that corner, the heaviest ``A_DOUT`` net is 0.0362 pF at the top
(``g_sram[1]``, ``A_DOUT[40]``, 57% of the limit) and 0.0084 pF in the
partition (``u_bank1``, ``A_DOUT[31]``), and the layout tool reports no
load violation at either level. No output needed a buffer. Sign-off's
electrical check passes at both levels on that build (run q2).

The partition lost 478 cells in the same run, most of them buffers, but
the extraction changed in the same step (see the correlation record), so
the share of this fix is not known.
