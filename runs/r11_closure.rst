=====================================
R11 Closure of the First Pass
=====================================

.. r11_closure.rst -- memory landings, scan order, scan enable, partial sign-off

1 Run
=====

The slice was rebuilt with ``make slice-final`` (6 threads) and the top with
``make top-final`` (6 threads) at commit 5d2d221, and both were signed off
in part with ``signoff run --only`` on every layout, logic and timing check
(``-j 4``; bench, mutants, coverage and gatesim were left out, because the
bench changed later in this run). The project checks ran with
``make -k checks``. The top's supply feed and grid are recorded in R12.

2 Causes and fixes
==================

2.1 M4 width at the memory landings
-----------------------------------

The top's R10 DRC found 1,480 M4.W.3 markers over slice 0's verifier
memories. The deck rejects an M4 shape whose vertical width is an even
multiple of 24 nm. The kit's wide-strap via rule applies to M5 straps of
exactly 0.216 um, and on a memory's 96 nm M4 supply pin it fills the pin's
whole height, because the memories' own pin shapes are not in the GDS. A
scan of the slice's GDS for M4 edges of 48 to 480 nm found 5,596 of them,
every one a 0.216 by 0.096 um via landing. One row of cuts (``-max_rows 1``)
and the kit's single-cut via both kept the 96 nm landing. Straps of
0.312 um (13 times the minimum, an allowed width) take rows of five single
cuts whose landings are 24 nm high, and the same scan then finds none.

2.2 Scan order at the top
-------------------------

Each slice chain now starts and ends at a flop under its pins, which sit at
the two ends of the slice's north edge, and the top's own flops follow
slice 3 on each chain back to the core scan ports above slice 0. The
nearest flops had lain 36 to 38 um from the slice's pin corners, which hold
no logic, so the end flops are moved under the pins and kept FIRM. The
floorplan check gained the scan order (no top flop ahead of the last
slice), the scan pin places and the chain ends.

2.3 Scan enable at the slices
-----------------------------

Each slice's ``scan_en`` pin has a buffer of its own next to it. R10 had
reached slice 2's pin as one load of a group of flops over a long leaf wire
(0.250 ns against 0.211 ns).

2.4 Routing reserve on M6
-------------------------

With scan entering and leaving at the slice's corners, one M6 edge over the
west bank column stayed one track over capacity through every round of
spreading, while M6 as a whole was 21% used. M6 keeps 10% in reserve
instead of 20%, and spreading widens its reach when an edge has no movable
cell near it.

3 Results
=========

The results are compared with R10 in the following table (slice from
``so_slice_phys``, top from ``so_top_phys``, both ``--only`` runs).

===============================  =========================  =========================
Item                             R10                        R11
===============================  =========================  =========================
Slice setup, SS                  +33.5 ps                   +31.2 ps
Slice hold, FF                   +12.8 ps                   +15.0 ps
Slice static drop                0.386%                     0.380%
Slice DRC (51 of 252 windows)    pass                       pass
Top DRC (378 of 1,890 windows)   1,480 M4.W.3 markers       pass
Top equiv and rtl                fail (32 scan inputs)      pass
Top placement                    fail (2,664 end caps)      pass
Top electrical                   fail (slice 2 scan_en)     pass
Top setup, SS                    +16.6 ps                   +26.0 ps
Top hold, FF                     +2.3 ps                    +9.8 ps
Flat timing, FF hold             -7.6 ps                    +6.7 ps
Flat timing, SS setup            +24.0 ps                   +24.1 ps
===============================  =========================  =========================

4 Whole run of the slice
========================

A whole run of the slice (``signoff run signoff/slice.toml -j 5``, 166
minutes on a shared machine) was made on this layout with the bench as it
stood at commit adb6fb8, before the bench's reset, table-write, floor, lane,
ring and chain parts were merged. It passed 27 checks, among them bench,
gatesim, coverage, DRC, LVS, drop, power and every timing check. Two did
not pass:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  record       19 of 20 items passed
         fail wire_length_um: 3.0752e+05, recorded as 2.9827e+05

The record check holds a run to the figures of the last recorded run
(R10), and the new layout's wire is 3.1% longer. The run was not made with
``--record``. The mutant draw of that bench is R10's. The later bench
catches 27 of the 30 in the mutants check alone.

5 Not checked
=============

The slice's DRC was drawn on 51 of its 252 windows by the sign-off command.
The flow's KLayout deck was also started on the whole slice GDS as a
diagnostic, on one core, and was stopped after two and a half hours in
rule 186 of its 561 lines, so the whole-GDS confirmation was not made. The
scan for even-width M4 edges (section 2.1) covers the whole GDS for the
one rule that failed. The top's DRC ran on its own (``so_top_drc``, 378
of 1,890 windows, about 100 minutes) and passed. The top's drop and power
were left out of these partial runs.
