=============================================
R23 Top Sign-off and B0 on the Mended Base
=============================================

.. r23_top_signoff_b0.rst -- whole top run on the repaired layout, ECO 2 attempts

1 Cause
=======

Three items were left by run R22. The top's whole sign-off had not been
run on the layout whose scan enable tree the slew stage repairs. The B0
stepping was not built on the mended base, because the ECO 2 derivation
stopped at 306 cells with 183 of 556 sinks still differing. And CI failed
on the floorplan check of commit 93edf1c:

.. code-block:: text

   FAIL  slice  utilization   placed 43.3%, projected to routing 48.2% (target 46 +- 2), core 23730 um2

All levels were built again from committed files in an empty build with
``LAYOUT_THREADS=8`` (ECO 1 and the first ECO 2 at 4). The slice's DEF is
R22's (md5 cd82ef86).

2 Floorplan check
=================

The check multiplied the placed cells by the outline's growth from
synthesis to routing (1.16) and added the memories' hold buffers on top,
so it counted the growth twice. The R22 slice grows from 4,615 um2 of
placed cells to 5,206 um2 routed, hold buffers included, a factor of 1.13
(commit 56bd356). The check now projects 45.8% from the same placed DEF,
which is what the routed slice holds.

3 Base top
==========

The whole top run on the repaired layout (``signoff run signoff/top.toml
-j 5 --record``, the slice's whole run of the same layout beside it) passed
every check that it judged, electrical included. It still gave SIGNOFF
FAIL, on the pending list alone:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row top:electrical: remove the row

The row was removed and the whole run made again. Its result is given in
section 7. The slice's run gave ``SIGNOFF PASS slice: 28 passed`` with the
figures of R22 (setup +42.0 ps, hold +9.8 ps). The top's first run read
setup +34.1 ps at SS, hold +11.3 ps at FF, IR drop within 1.5% and 334.0
mW, and its mutants 28 of 30 and 18 of 20.

4 ECO 2 on the mended base
==========================

The B0 synthesis merges the stall of a full candidate queue, which the
drop mode bit now lifts, into other logic. No net of the changed netlist
carries the new stall, so substituting one base net by a net of the
changed netlist cannot mend the 418 sinks behind it. Commit 4c24080 lets
the derivation mend a base net in place. For the nets that reach most of
the differing sinks, it finds the values that keep every right sink right
and bring as many wrong ones right as possible, and puts one gate between
the net and its loads that combines it with a net of the base or of the
changed netlist. The first round puts an AND gate with an inverted mode
term on the queue's stall and mends 398 sinks with 4 cells.

The new logic then met timing only with plain logic levels as its guide.
Levels count an adder as one gate and start ``rst_n`` at level 0, while
it reaches the tree's leaves some 560 ps after a register's output. With
``--slow-levels`` adders count two levels, and ``--input-level rst_n=18``
starts the reset at its arrival. The attempts on this base are compared
in the following table. Setup is the flow's report at SS after the ECO
stage.

====================================  =========  =============  ==========
Attempt                               Cells      Sinks left     Setup, SS
====================================  =========  =============  ==========
R22, substitutions alone              306        183 of 556     not laid out
R22, leftover sinks rebuilt           1,435      0              not laid out
R23, mends in place, plain levels     203        0              -127.2 ps
R23, mends in place, delay levels     250        0              -106.9 ps
====================================  =========  =============  ==========

The last attempt is the committed one. Its worst paths run from ``rst_n``
into the candidate counter, whose new adder of dropped candidates reads
the counter's reset-gated carry chain, and from the queue's count into its
owed count through the base adder's sums. Flat timing on the B0 levels:

.. code-block:: text

       mode    setup WNS    setup TNS   hold WNS     hold TNS
   SS  func       -109.7      -3523.7       42.6          0.0
   FF  func        219.0          0.0        5.5          0.0
   u_slice1/candidates[18]$_SDFFE_PP0P_/D               -109.68 (VIOLATED)
   u_slice1/u_prefilter.u_candq.owed[3]$_SDFF_PP0_/D    -104.11 (VIOLATED)

The ECO adds 250 cells, the most that an ECO may add, so no more logic
can be spent on these paths. Three well-founded attempts on this base have
missed setup, and the B0 stepping goes on from the last one. ``make
eq-slice-b0`` proved the B0 slice EQUIVALENT to the B0 RTL, and ECO 1 on
the same base (129 cells) again passed equiv, rtl, frozen, placement and
goals. ECO 2 alone passed frozen, placement and goals (250 cells).

.. image:: ../doc/images/slice_b0_changes_r23.png
   :alt: the B0 slice of run R23 with the cells of both changes marked

The picture (``make slice-b0-map``, run R23, copied to
``doc/images/slice_b0_changes_r23.png``) shows the B0 slice with its
memories in grey, the 129 cells of ECO 1 in red and the 244 gates of ECO 2
in blue (its six new registers, which keep their RTL names, are not
marked).

5 Project checks and views
==========================

``make -k checks`` passes on the base layouts: scan shift on 8 slice and 9
top chains, no unknown after reset, flat setup +23.5 ps at SS and hold
+5.5 ps at FF, port registers within 12.2 ps of the mean, ``rst_n`` at the
slices 0.337 to 0.512 of a period. ``make handoff HANDOFF_STEPPINGS="base
b0"`` passed on all four levels (15 views each), and the base top's written
constraints give +23.51 ps of setup at SS and +15.85 ps of hold at FF.

6 B0 levels
===========

``make top-b0`` built the B0 top from the repaired base top: its own
netlist and DEF are the base top's, and its flow report reads -109.5 ps
of setup at SS (the B0 slices' views) and +17.6 ps of hold at FF. The
project's scan shift, reset and clock report checks pass on B0, with
``rst_n`` reaching the slices at 0.345 to 0.512 of a period. The frozen
check, tried again on this B0 top, stops as before (``frozen.start is the
final layout itself``), so ``top-b0:frozen`` and ``top-b0:goals`` stay as
tool items.

The whole sign-off run of the B0 slice (``signoff run
signoff/slice_b0.toml -j 5 --record``) is given in section 7. Its slack
check reads:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.11079 ns (at least 0), rst_n to candidates[18]$_SDFFE_PP0P_/D; 18 of 13991 endpoints miss, by 0.8685 ns in all

7 Sign-off
==========

The whole runs gave the following verdicts, with the lock compared in
each:

.. code-block:: text

   SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL slice-b0 (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

The main items of the three runs are given in the following table.

==============  ====================  ====================  ====================
Check           Slice                 Top                   B0 slice
==============  ====================  ====================  ====================
setup, SS       +42.0 ps              +34.1 ps              -110.8 ps
hold, FF        +9.8 ps               +11.3 ps              +9.4 ps
mutants         27 of 30, 20 of 20    28 of 30, 18 of 20    27 of 30, 20 of 20
ir              0.383%                0.843%                0.383%
power           73.9 mW               334.0 mW (engine)     74.0 mW
goals           die 24,425 um2        die 183,750 um2       379 changed cells
                                                            (at most 500)
==============  ====================  ====================  ====================

The B0 slice passes frozen (the 6 new registers as new clock sinks),
equiv, bench with the drop mode cases, coverage, electrical, drc and lvs.
The base top gives SIGNOFF PASS on the layout that R22's slew stage
repaired.

8 Not done
==========

* The B0 top's whole sign-off run was not made. Its flow report and flat
  timing miss setup as the B0 slice does, and its frozen check cannot run
  (tool rows).
* ``make signoff`` did not run from a fresh clone. The runs above were
  made in the working build.
* Release 1.0 is not tagged.
