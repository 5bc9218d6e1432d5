=====================================
R20 Closure of the B0 Stepping
=====================================

.. r20_b0_closure.rst -- ECO 2 derived and laid out again, B0 at both levels

1 Causes
========

R19 left four faults in the B0 stepping, each traced to a script.

* Sign-off equiv found the next states of candidate counter bits 29 to 31
  unequal to the B0 RTL. The derivation compares nets over random patterns,
  and a carry from the counter's low bits into bit 29 needs 29 bits at one,
  which random patterns never give.
* The new registers' reset gates read the slice's ``rst_n`` port net,
  because the derivation ranked a port (logic level 0) ahead of its
  buffered copies. The port then carried 27.8 fF, and the B0 top missed
  setup by 122.1 ps on each slice's ``rst_n`` pin.
* The nets of the three ``lost_held`` registers had no parasitics in
  sign-off. The ECO script created those registers under names with bare
  brackets, where the database keeps a netlist's brackets escaped, so the
  extracted parasitics did not match their pins.
* The register ``lost_held[0]`` was placed by a register of its clock leaf,
  far from the counter, and its output missed setup.

2 Fixes
=======

The following changes were made (commits eb046ce, cc5bdcd and a015c73).

* The derivation takes ``--carry-runs`` for ECO 2: a fifth part of the
  patterns gives every bus a run of ones or zeros from bit 0 up to a drawn
  length, so the counter's carry reaches its top bits.
* Of equal base nets, a driven net goes ahead of an input port, and new
  logic reads the one that feeds most cells next to the logic that it
  joins.
* The ECO script places a new register by its data pins, then gives it the
  clock leaf and the scan position of the nearest register on the same
  clock root. New instance names keep their brackets escaped.
* An added cell that reads an input port's buffer tree (the reset) takes
  the net of that tree, of the same sense, whose driver is nearest to it.
* On the routed change, paths from ``rst_n`` are timed against 0.48 of a
  period after the clock's mean arrival, where the slice's port budget
  gives 0.4. The routed base top delivers ``rst_n`` to slice 1 at about
  0.46: its slack on that pin is +32.6 ps with the base slice's view, whose
  own slack on the path is 89.7 ps at 0.4. The base slice absorbs this,
  but a change that lengthens a reset path must not use that margin.
* Added nets get a design repair (slew, capacitance, fanout) on the routed
  change, and the threshold swaps are made once more after the second
  routing.

3 Run
=====

ECO 1 was laid out again with the new script (``make slice-eco1
LAYOUT_THREADS=8``). Its edits came out byte for byte as in R15 and R19.
Its netlist differs from R19's in the threshold of ten added cells,
because added cells are no longer drawn toward the scan inputs of nearby
registers. No reset path and no chain of ECO 1 changed. Sign-off on the new
ECO 1 slice (structure, frozen, placement, goals, slack, electrical,
parasitics and equiv) passes: 118 cells, setup +31.3 ps at SS, hold +15.0
ps at FF.

The ECO 2 edits were derived with ``--jobs 10`` on the ECO 1 netlist of
R19. The derivation reads the cells' functions and connections only, so
the ten threshold swaps do not change its edits. ``edits.tcl`` was
touched so that make did not derive them a second time. It took 66 rounds
and gave 219 cells (6 registers), 132 moved pins and 158 gates left as
spares, against 191 cells in R19, because the carry now reaches bits 29 to
31. The layout was then made with ``make slice-b0 LAYOUT_THREADS=8`` and
``make top-b0 LAYOUT_THREADS=8``.

The attempts of this run are listed in the following table. The numbering
follows R19.

====  =============================================  ======  ===========  ===========  ==========================
No.   Change                                         Cells   Slice, SS    B0 top, SS   Result
====  =============================================  ======  ===========  ===========  ==========================
6     new derivation, placement by data, escaped     219     +10.3 ps     -44.7 ps     34 new loads on the first
      names                                                                            two inverters after
                                                                                       ``rst_n``; slice 1's pin
                                                                                       misses at the top
6a    added cells read the nearest reset tree net;   219     -0.1 ps      +11.7 ps     sign-off on the slice
      ``rst_n`` timed at 0.48 on the routed change                                     passes (below)
6b    threshold swaps once more after the second     219     +2.6 ps      +11.7 ps     whole sign-off runs
      routing                                                                          (section 5)
====  =============================================  ======  ===========  ===========  ==========================

Cells are those that ECO 2 adds to the ECO 1 slice. Setup is the flow's
own report at SS after routing, which times the slice with the views'
constraints (no port drivers). In attempts 6a and 6b the routed change
buffered or sized four added cells and rerouted 13 nets. The B0 top's worst
path in the flow runs from the core reset taps to ``u_slice1/rst_n``.

4 Checks of attempts 6a and 6b
==============================

Sign-off was run on attempt 6a for some checks only (``--only`` with its
own output folder). Structure, frozen, equiv, placement, electrical,
parasitics, slack, corners, rtl, clocks and goals pass: setup +14.2 ps at
SS, hold +14.9 ps at FF, B0 against the base 337 cells (at most 500). ECO 2
alone against the ECO 1 slice (``signoff/slice_eco2.toml``: frozen,
placement, goals) passes with 219 cells (at most 250).

The project checks on attempt 6b (``make -k checks-b0``) pass: scan shift
on the 8 chains of the slice and the 9 of the top, no unknown at reset on
the RTL or the netlists, flat timing +2.6 ps setup at SS and +12.3 ps hold
at FF, and the clock report.

5 Whole sign-off of attempt 6b
==============================

The whole runs of ``signoff/slice_b0.toml`` and ``signoff/top_b0.toml``
were started side by side (``-j 6 --record``) on attempt 6b. Before they
ended, the machine was restarted, which ended both runs and emptied the
build folder. Up to then the slice's run had passed lock, size, structure,
design, frozen, placement, equiv, lvs, grid, parasitics, electrical, slack
and corners, and the top's run had passed lock, size, structure, design,
equiv and rtl. These are partial results of runs that did not end, not a
verdict. Both steppings were rebuilt from the committed files in run R21.
