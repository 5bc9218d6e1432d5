=====================================
R01 First Synthesis and Lane Count
=====================================

.. r01_first_synthesis.rst -- slice cell count against LANES

1 Run
=====

The slice was synthesized at full size with ``LANES`` set to 4, 5 and 6 by
``tools/synth.tcl level=slice lanes=N`` on the RTL of commit 69b7fc8, at the
SS corner with a 909 ps clock. Registers keep their names, so the counts
include the registers that the sign-off rtl check needs.

2 Result
========

The counts are listed in the following table. Cells include the 13 macros.
Buffers and tie cells are 10 in every run.

=====  ======  =========  ==========  =============================
LANES  Cells   Registers  Area (um2)  Slack estimate at synthesis
=====  ======  =========  ==========  =============================
4      23,770  6,016      9,090.4     +1 ps
5      24,216  6,114      9,172.3     +4 ps
6      24,948  6,212      9,266.9     0 ps
=====  ======  =========  ==========  =============================

The requirements estimate 24,000 cells a slice. Five lanes come nearest
(216 over, against 230 under for four lanes), so ``LANES`` is set to 5 in
``cdpi_slice``. The extra lane costs 446 cells and 0.9% of area, and it lowers
the cycles a beat on payload with many block ends. The sustained figure of
the requirements assumes four lanes, and five can only raise it.

The prefilter was 13,247 cells of the slice at four lanes. The top, with the
slice as a black box, was 18,483 cells, above the plan's 12,000 and below the
locked figure of 24,000.

3 Notes
=======

The locked slice limit plans 48,000 cells, twice the requirements' estimate
of 24,000 a slice. It is listed as an open item in ``signoff/pending``.
