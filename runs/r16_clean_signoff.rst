=======================================
R16 Sign-off from a Clean Checkout
=======================================

.. r16_clean_signoff.rst -- make signoff on a fresh clone, both levels

1 Run
=====

``make signoff LAYOUT_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` was
run on a fresh clone of commit 7bcdb9c with an empty build folder and an
empty home folder. At that commit the target built the base stepping's
slice and top from the RTL to GDS, ran the whole sign-off of each and then
the project checks. Synthesis and layout took about 20 minutes; the
sign-off runs took most of the rest, on a machine shared with other work.
The clone had no lock folder beside it, so the sign-off command's ``lock``
check had nothing to compare there (N/A). The same comparison passes in
the main repository (``signoff run signoff/slice.toml --only lock``).

The figures that the run recorded are in ``runs/signoff.csv``.

2 Slice
=======

The slice passed every check (``SIGNOFF PASS slice: 27 passed``). The
report's main items are given in the following table.

==============  ================================================================
Check           Result
==============  ================================================================
slack           setup +31.2 ps at SS, hold +15.0 ps at FF
equiv, rtl      proved, with ``scan_en`` = 0
mutants         27 of 30 caught (90%, bar 85%), control draw 20 of 20
coverage        lines 99.7% (1,419 of 1,423), branches 99.4% (530 of 533)
ir              0.380% VDD and 0.365% VSS against 0.5%
drc             0 violations on 51 of 252 windows, 51,090 stock markers
power           73.7 mW
goals           die area 24,425 um2 against 24,430
==============  ================================================================

3 Top
=====

The top's whole run started after the slice's. It was stopped after
11,224 s, before it ended, with the checks of the following table ended.
Electrical failed: the scan enable pin of slice 1 read 0.413 ns of slew at SS against
the slice view's 0.178 ns, and eight corridor flops on the same net 0.41 ns
against 0.32 ns (ten pins at SS, one pin at TT and FF, in both modes).
The buffer in front of that pin had been sized down to a two-drive buffer
by the design repair after the clock trees, which saw the scan enable as
a constant. That repair now lifts the constant as the placement stage does
(R18). Clocks, sdc, routing, power, ir, drc, goals, levels and record did
not run, and ``runs/signoff.csv`` holds the top's figures of R10 until a
whole run records new ones.

==============  ================================================================
Check           Result
==============  ================================================================
equiv, rtl      proved, with ``scan_en`` = 0
electrical      7 of 13 items: slew of ``scan_en`` at slice 1 (fail)
placement       4 of 4 items
parasitics      3 of 3 items
slack           36 of 36 items
corners         11 of 11 items
macros          15 of 15 items
structure       6 of 6 items
design          14 of 14 items
bench           16 of 16 items
crossings       6 of 6 items
coverage        3 of 3 items
grid            7 of 7 items
gatesim         24 of 24 items
lvs             7 of 7 items
mutants         2 of 2 items (the top's draw and its control draw)
==============  ================================================================

4 Project checks
================

The project checks (``make -k checks``) were run on the working build of
the same commit, whose layouts the flow rebuilds exactly (the flow's slack
reports of both levels equal those of the clean build). Their results are
given in the following table.

=======================  =============================================================
Check                    Result
=======================  =============================================================
scan shift               8 slice chains (765 and 766 flops) and 9 top chains pass
unknowns after reset     none, RTL and routed netlists
flat timing              setup +22.4 ps (SS, func), hold +15.1 ps (FF, func);
                         shift +642.0 ps setup at SS
clock report             slice: skew 27.1 ps, port registers 5.4 ps off the mean,
                         SLVT 4.2%, utilization 44.8%; top: skew 28.5 ps, port
                         registers 11.0 ps off the mean, SLVT 2.3%, channels 11.87
                         to 11.92 um
=======================  =============================================================

The flat hold at FF is 15.1 ps, where R11 read 6.7 ps on the layout before
the grid of R12. The cause of the difference was not analysed.
