======================================
R09 Slice with Output Chains
======================================

.. r09_slice_chains.rst -- slice after the output-chain RTL, hold on routed wires

1 Run
=====

The slice was rebuilt to GDS with ``make slice-final`` on 8 threads after the
verifier learned to walk output chains (RTL freeze commit f6b9084). Sign-off
was run with ``--only slack`` on the first routed result. The run records of
this stage were kept only in the commit messages of e0c0ef3, and its build
folder was lost with the machine, so the figures below are the router's
timer and the sign-off slack check as those commits report them.

2 Causes and fixes
==================

The new netlist left one gcell edge over capacity at the pin face of the
east bank column, where the lane address muxes' select lines run upright.
A strip at half density in front of that face (``slice_face_gap``,
``slice_face_width``, ``slice_face_density``) removed it.

The routed slice then missed hold at FF by 1.8 ps in the sign-off timer, on
the rule table's write data, because nothing repaired hold after routing.
The slice now runs the same two-corner repair on routed wires as the top,
with a 10 ps margin.

3 Result
========

The figures are compared in the following table.

==========================  =============  ===============
Figure                      before fix     after fix
==========================  =============  ===============
gcell edges over capacity   1              0
router violations           n/r            0
setup at SS (ps)            n/r            +27.2
hold at FF (ps)             -1.8 sign-off  +16.9
==========================  =============  ===============

No whole sign-off run was made on this slice. Its static drop was not
measured, and R08's 0.60% stood for it.
