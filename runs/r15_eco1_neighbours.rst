========================================
R15 ECO 1 with Neighbour Compares
========================================

.. r15_eco1_neighbours.rst -- the narrowed ECO 1 on the routed slice

1 Run
=====

ECO 1 was made again with ``make slice-eco1`` (4 threads) on the routed base
slice, after the rule was narrowed to neighbouring block ends on one bank
row (specification section 13.1). The patched RTL was synthesized with the
base's script, ``flow/eco_netlist.py`` derived the gate edits, and
``flow/slice/eco.tcl`` placed, timed and routed them with every start cell
locked. The result was checked with ``signoff run signoff/slice_eco1.toml
--only equiv,frozen,goals,slack`` and with ``make eq-slice-eco1``.

2 Attempts
==========

Three derivations were made on the same RTL patch. They are listed in the
following table.

====  ==============================================  ======  ==========  =====================================
No.   Edits derived and timed by                      Cells   Setup, SS   Result
====  ==============================================  ======  ==========  =====================================
1     random patterns as in R13, no timing step       50      -63.9 ps    36 registers differ (sign-off
                                                                          ``equiv``), flow report
2     as 1, with the added cells sized and swapped    79      +10.5 ps    34 registers differ (sign-off
      on the placed wires, start cells untouched                          ``equiv``), flow report
3     as 2, with a quarter of the patterns            118     +31.3 ps    proved equal by sign-off ``equiv``
      repeating every 27 bits of a bus                                    and by the equivalence job
====  ==============================================  ======  ==========  =====================================

The first two derivations passed their own pattern comparison and were
wrong. With random register values two 10-bit fields of neighbouring
fingerprints are equal once in about a thousand patterns, so the edits
matched the changed netlist everywhere except where a block end shares a
row. With the fingerprint width as the period, a quarter of the patterns
give neighbouring fingerprints equal, and the derivation then found 35
differing sinks instead of 19.

The first derivation's worst path ran from ``block_print`` through the
added compare chain (about 330 ps, in RVT cells) into the base's grant chain
and ``lane_bank``. The timing step in ``flow/slice/eco.tcl`` marks every
start cell and every net that no added cell touches as fixed, and runs the
setup repair with sizing, threshold swaps and buffering only, at a 40 ps
margin on placement estimates. In attempt 3 it swapped 22 added cells to a
faster threshold and added no buffer.

3 Results
=========

The sign-off figures of attempt 3 are given in the following table.

===============================  =============  ======================================
Item                             Result         Source
===============================  =============  ======================================
Cells added and moved            118 of 250     sign-off ``frozen`` (``eco_cells``)
Outline, pins, tree, placement   unchanged      sign-off ``frozen``
Setup, SS                        +31.3 ps       sign-off ``slack`` (the base's path)
Hold, FF                         +15.0 ps       sign-off ``slack``
Equivalence to the ECO 1 RTL     proved         sign-off ``equiv``, ``make eq-slice-eco1``
===============================  =============  ======================================

Sign-off's worst paths are those of the base, so ECO 1 costs no slack at
either corner. The flow's own report after the change reads +10.9 ps at SS.
The goal check of this partial run failed only because ``die_area_um2`` is
measured by the checks that it left out. A whole run of the ECO 1 slice was
not made, since B0 is signed off as both changes together.
