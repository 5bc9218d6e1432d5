=======================================
R18 Top Scan Enable and Clean Sign-off
=======================================

.. r18_clean_base.rst -- scan enable slew at the top, base sign-off again

1 Cause
=======

The top's whole sign-off run of R16 failed electrical on one net. The pin
``u_slice1/scan_en`` read 0.413 ns of slew at SS against the 0.178 ns of
the slice view, and eight corridor flops on the same net read 0.41 ns
against 0.32 ns. The buffer in front of the pin had become a two-drive
buffer with the corridor flops as loads. The stages of the routed top were
read back one by one. After placement the buffer was still a three-drive
buffer, and after the clock trees it was not.

The top's clock tree stage repairs the design and then the setup timing.
Both run with ``scan_en`` held at 0 by the constraints' case analysis, so
they see no slew on the scan enable tree. The setup repair removed 1,257
buffers and sized 3,514 cells down for area before routing, and the scan
enable tree was among them.

2 Fix
=====

The clock tree stage now lifts the case analysis for its design repair, as
the placement stage already did, and then holds every buffer and net of the
scan enable tree from the port to the scan inputs (424 buffers) before the
timing repairs run. The routed top then has no slew violator at SS with the
case analysis lifted, and the scan enable of slice 1 reads 95 ps at SS. The
flow's figures are given in the following table.

=============================  ==============  ==============
Figure                         R16             R18
=============================  ==============  ==============
setup slack, SS                +22.4 ps        +22.7 ps
hold slack, FF                 +15.1 ps        +8.3 ps
slew at ``u_slice1/scan_en``   413 ps          95 ps
=============================  ==============  ==============

The hold figures were first given here as +42.7 and +46.7 ps, which are
the hold slacks of the SS report; the FF report's are given above.

3 Clean run
===========

The layouts were rebuilt from a fresh clone of commit 44da581 with an
empty build folder and an empty home folder (``make slice-final
LAYOUT_THREADS=4``, ``make top-final LAYOUT_THREADS=8`` and ``make -k
checks``), in a folder with the lock beside it. The slice layout is the
same at 4 and 8 threads (R16 built it at 8). The whole sign-off of each level was then run side by side
(``signoff run signoff/slice.toml -j 6 --record`` and the same for
``signoff/top.toml``). The flow rebuilt the working build's layouts
exactly (the top's DEF files are equal byte for byte).

The slice passed every check (``SIGNOFF PASS slice: 28 passed``, with the
lock compared). Its figures equal those of R16. The main items are given in
the following table.

==============  ================================================================
Check           Result
==============  ================================================================
slack           setup +31.2 ps at SS, hold +15.0 ps at FF
equiv, rtl      proved, with ``scan_en`` = 0
mutants         27 of 30 caught (90%, bar 85%), control draw 20 of 20
coverage        lines 99.7% (1,419 of 1,423), branches 99.4% (530 of 533)
ir              0.380% VDD and 0.365% VSS against 0.5%
power           73.7 mW
goals           die area 24,425 um2 against 24,430
==============  ================================================================

The three surviving mutants of the slice's draw (a clock of the candidate
queue's register file inverted at a ring macro, bit 13 of a block end stuck
at 1 in the lookup's pick, and bit 14 of the walk history inverted after a
jump) are not caught by the present bench, which is a known weakness of the
bench.

The top passed every check as well (``SIGNOFF PASS top: 29 passed``,
16,000 s), with the slice's report read by the levels check. Its main
items are given in the following table.

==============  ================================================================
Check           Result
==============  ================================================================
slack           setup +9.1 ps at SS (``rst_n`` to ``u_dispatch.pl_ready[3]``),
                hold +7.2 ps at FF (``rec_ready`` to ``u_rec_merge``)
electrical      13 of 13 items, no slew, capacitance or buffer miss
equiv, rtl      proved, with ``scan_en`` = 0
mutants         28 of 30 caught (93%), control draw 18 of 20
coverage        lines 99.9% (1,419 of 1,421), branches 99.4% (530 of 533)
ir              0.771% VDD and 0.840% VSS against 1.5%
drc             pass on 378 of 1,890 windows, 526,656 stock markers in 14 rules
power           333.1 mW on the workload at TT
goals           die area 183,750 um2, 26.59 bytes a cycle
==============  ================================================================

The sign-off setup slack of the top is lower than the flow's own report
(+22.7 ps at SS), and its worst path starts at the ``rst_n`` input. The
cause of the difference was not analysed. The top's four surviving
mutants (a prefetch request stuck at 1, a walk slot flag stuck at 1, a
chain wait stuck at 0 and a reach flag stuck at 1) are not caught by the
present bench, a known weakness of the bench.

Both runs recorded their figures in ``runs/signoff.csv``.

The run used the layout targets and the sign-off command directly, with the
same steps as the base part of ``make signoff``, because that target also
builds the B0 stepping and runs the configurations one after another. The
verdict lines of both runs were the following (times left out).

.. code-block:: text

   Slice:
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  grid         7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   Top:
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  placement    4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

4 Project checks
================

The project checks gave the following results on the clean build.

=======================  =============================================================
Check                    Result
=======================  =============================================================
scan shift               8 slice chains (765 and 766 flops) and 9 top chains pass
unknowns after reset     none, RTL and routed netlists
flat timing              setup +15.4 ps (SS, func), hold +12.2 ps (FF, func);
                         shift +661.7 ps setup at SS
clock report             slice: skew 27.1 ps, port registers 5.4 ps off the mean,
                         SLVT 4.2%, utilization 44.8%; top: skew 33.0 ps, port
                         registers 12.6 ps off the mean, SLVT 5.5%, channels 11.87
                         to 11.92 um
=======================  =============================================================

The top's SLVT share rose from 2.3% to 5.5% and the flat setup slack at SS
fell from 22.4 ps to 15.4 ps against R16. The cause of either change was
not analysed.
