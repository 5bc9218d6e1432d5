=============================================
R21 Both Steppings from a Clean Checkout
=============================================

.. r21_clean_steppings.rst -- make signoff from a fresh clone, base and B0

1 Cause
=======

The build folder of R20 was lost with a restart of the machine, before the
whole sign-off runs of the B0 levels had ended. Every level was built
again from the committed files. On the way, the ECO 2 derivation was found
not to repeat itself: a run with 14 workers and the run of ``make signoff``
with 8 picked different base nets for the same edit from round 11 on, and
the first of these gave 217 cells and a B0 slice that missed setup by 5.5
ps in the flow's report at SS, on a path from the candidate queue's
``need`` register through two added gates into an entry of the queue.

The derivation ranks the candidate nets of a round by how far their values
are from the target. The list of candidates was built from a set of net
names, whose order in Python depends on the hash seed of the process, so
two candidates at the same distance were taken in a different order in
each run. The batches of trials were already judged in the same order for
any number of workers.

2 Fix
=====

Commit 090efda sorts the candidates by name before they are ranked, and
``make`` runs the derivation with a pinned hash seed as well. The ECO 1
edits at hash seeds 1 and 2 were equal byte for byte to those made before
the fix. The ECO 2 edits of the ``make signoff`` run (seed 0, 8 workers)
and of a second run (seed 5, 6 workers) were equal byte for byte.

``make signoff`` now runs the two slices side by side and then each top
alone (commit 1142511), because a whole run of the top takes most of the
machine's memory.

3 Run
=====

A fresh clone of commit 090efda, with an empty build folder and an empty
home folder and the lock beside it, ran ``make signoff LAYOUT_THREADS=8
SIGNOFF_FLAGS=--record``. The base layouts were the same as those of R18
(the top's DEF byte for byte), and the ECO 1 netlist was the same as that
of R20. The times were the following.

=====================================  =========
Step                                   Time
=====================================  =========
base slice and top, to GDS             6 min
ECO 1, derivation and layout           3 min
ECO 2 derivation (66 rounds)           62 min
B0 slice and B0 top, to GDS            2 min
whole sign-off, both slices            about 2 h
whole sign-off, B0 top                 see section 5
=====================================  =========

The B0 layouts of this run are given in the following table, with the
flow's own reports.

======================================  ==================
Figure                                  Value
======================================  ==================
ECO 2 cells added (registers)           219 (6)
Pins moved, gates left as spares        125, 156
B0 slice setup, SS                      +2.9 ps
B0 slice hold, FF                       +16.9 ps
B0 slice, ``rst_n`` timed at 0.48       -9.1 ps
B0 top setup, SS                        +10.9 ps
B0 top hold, FF                         +8.3 ps
======================================  ==================

.. image:: ../doc/images/slice_b0_changes.png
   :alt: the B0 slice of run R21 with the cells of both changes marked

The picture (``make slice-b0-map``, run R21) shows the B0 slice with its
memories in grey, the 118 cells of ECO 1 in red and the 213 gates of ECO
2 in blue (its six new registers, which keep their RTL names, are not
marked).

The line for ``rst_n`` is the ECO stage's own report, which times the
slice's reset paths against 0.48 of a period (R20, section 2); the slice's
views and sign-off time them against the port budget of 0.4.

4 Checks on the same layouts
============================

The working build was given the same ECO 2 edits and made the same B0
layouts (the DEF and netlist of the B0 slice equal byte for byte). On it,
``make eq-slice-eco1 eq-slice-b0 checks-b0`` passed: both ECO netlists are
EQUIVALENT to their RTL in the flow's equivalence tool, scan shift passes
on the 8 chains of the slice and the 9 of the top, no unknown stays after
reset, and flat timing gives +2.9 ps of setup at SS and +12.3 ps of hold
at FF. ``make handoff HANDOFF_STEPPINGS="base b0" LAYOUT_THREADS=2``
passed on all four (15 views each). The written constraints of the B0 top
give +10.90 ps of setup at SS in ``func``.

In the clean build, the last steps of ``make signoff`` were run by hand
after the sign-off runs had been started (``make -k checks checks-b0
eq-slice-eco1 eq-slice-b0``), and all passed: scan shift and reset on both
steppings, flat timing +15.4 ps setup at SS and +12.2 ps hold at FF on the
base and +2.9 ps and +12.3 ps on B0, and both proofs EQUIVALENT.

5 Sign-off
==========

The whole runs of both slices ran side by side (``-j 6 --record``) in the
clean build. Both give SIGNOFF PASS, with the lock compared: ``SIGNOFF PASS
slice: 28 passed`` and ``SIGNOFF PASS slice-b0: 29 passed``. The base
slice's figures are those of R18 to the last digit. The main items are
given in the following table.

==============  ===============================  ===============================
Check           Slice                            B0 slice
==============  ===============================  ===============================
slack           setup +31.2 ps SS, hold +15.0    setup +15.2 ps SS, hold +14.8
                ps FF                            ps FF
frozen          not applicable                   outline, pins, clock tree and
                                                 placement unchanged (the six
                                                 new flops excepted)
equiv, rtl      proved, ``scan_en`` = 0          proved, ``scan_en`` = 0
bench           12 runs pass                     12 runs pass, with the B0
                                                 bench's drop mode, padding
                                                 and control bit cases
mutants         27 of 30, control 20 of 20       27 of 30, control 20 of 20
coverage        lines 99.7%, branches 99.4%      lines 99.7% (1,442 of 1,446),
                                                 branches 99.4% (541 of 544)
ir              0.380% VDD, 0.365% VSS           0.380% VDD, 0.365% VSS
power           73.7 mW                          73.8 mW
goals           die 24,425 um2                   die 24,425 um2, 337 changed
                                                 cells against the base (at
                                                 most 500)
==============  ===============================  ===============================

The B0 slice's worst setup path runs from the candidate queue's count into
an entry of the queue at SS, and its worst hold path is the base slice's.
The bench's figures on B0 include 15.22 bytes a cycle on the padding-run
workload with the B0 rule against 6.85 with the base rule, and 2.67 bytes
a cycle on the flooding pattern with drop mode on.

The verdict lines of the B0 slice's run were the following (times left out).

.. code-block:: text

   PASS  lock         1 of 1 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  placement    4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   PASS  bench        15 of 15 items passed
   PASS  power        3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS slice-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record


The two partial runs of ``make signoff`` on the changes alone then ran by
hand in the same build, each with its own output folder: ECO 1 against the
base slice (equiv, rtl, frozen, placement, goals) passes with 118 cells,
and ECO 2 against the ECO 1 slice (frozen, placement, goals) with 219
cells, against 250 each.

``make signoff`` was stopped after the slices, because its two top runs one
after the other would not have ended within the working time. The whole
run of the B0 top was started by hand in the same build as soon as the
slices' runs were going (``signoff run signoff/top_b0.toml -j 6
--record``). The base top's whole run was left out: its layout is that of
R18, which gave SIGNOFF PASS, byte for byte.

When this record was written, the B0 top's run had been going for two
hours and had passed lock, size, structure, design, equiv, rtl, grid, bench
(16 items), coverage, gatesim, crossings, mutants (28 of 30 caught, control
draw 18 of 20, as the base top in R18) and lvs, with frozen open under its
tool row in ``signoff/pending``. Its timing, placement, routing, power,
drop, DRC, goals, levels and record checks had not ended, so the B0 top has
no verdict from this run. Most of the run's first two hours went to
compiling the top's gate-level and mutant benches, one compiler process at
a time.

6 Weaknesses
============

* The B0 slice keeps little setup margin in the flow's own report (+2.9 ps
  at SS; sign-off reads +15.2 ps), and the margin depends on which of
  several equal base nets the derivation picks: the draw of section 1 gave
  -5.5 ps. The derivation now repeats exactly, so the committed scripts
  give the passing draw, but a change to them or to the ECO RTL can lose
  it.
* The ECO stage's own report, which times ``rst_n`` against 0.48 of a
  period, reads -9.1 ps on the path from ``rst_n`` into candidate counter
  bit 31. The B0 top's flow report gives that pin +10.9 ps with the B0
  slice's view, against +32.6 ps for the base slice.
* The ECO 2 derivation takes about an hour, most of it in one process,
  and is the longest step of ``make signoff`` before the sign-off runs.
