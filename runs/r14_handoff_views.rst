=====================================
R14 Hand-off Views of the Top
=====================================

.. r14_handoff_views.rst -- supply pins of the abstract, models, constraints by corner

1 Run
=====

The hand-off views were built with ``make handoff LAYOUT_THREADS=4`` at
commit 461f392 on the layouts of both levels built from a clean checkout
of commit 7bcdb9c. No layout was rebuilt, and the target took 2 min 43 s.
The timing models were compared with the engine's own timing in separate
sessions on the same build (section 3), which ``make handoff`` does not
repeat.

2 Abstract
==========

The top's grid is defined without supply pins, so the abstract writer gave
VDD and VSS every shape of the grid as pin shapes, with all its vias. The
views session now makes the M9 straps into the pins of VDD and VSS before
the abstract is written, in that session only. The rest of the grid is
covered by the blockages of M1 to M9 over the whole outline. The two
abstracts are compared in the following table.

==============  ======================================  ===================
Figure          Before                                  After
==============  ======================================  ===================
VDD pin         27,170 rectangles on M1 to M9 (all but  131 M9 straps
                M4) and 100,904 vias
VSS pin         27,657 rectangles on M1 to M9 (all but  131 M9 straps
                M4) and 102,586 vias
File size       14.3 MB                                 90.5 KB
==============  ======================================  ===================

The hand-off check was seen to fail on the abstract written before the
change (``cdpi_top.lef: VDD holds vias``), on the new one checked against
M6 (``VDD has shapes on M9, not on M6 alone``) and on a copy with VSS
marked as power (``VSS is not USE GROUND``).

The slice's grid is defined with its M6 straps as pins, and its abstract
gives 22 of them for each net. On the top's final database each of them,
in each of the four slices, is met by 75 vias from the top's M7 straps. The
slice's abstract was left as it was.

3 Timing models and the register port
=====================================

The model writer leaves out every exception with a ``-to``, which covers
all the register port's crossing exceptions. Three comparisons at SS and
FF showed that no arc of the models depends on them.

The engine's worst setup and hold slack at each of its 514 ports was taken
with the constraints of the views, and again with the crossing section
removed from a copy of them. All 1,028 figures of each corner were the
same, while the engine's own worst slack at SS fell from 22.35 to
-762.16 ps (setup) and from 40.20 to -428.25 ps (hold) once the crossings
were timed as synchronous paths. Every arc of the written models, at each
corner, is related to the clock of its own port alone.

Each corner's model was then timed in a wrapper netlist with ideal clocks
at its pins, the budgets of the constraints counted from the clock arrival
at the reference register (526.65 to 602.56 ps for ``clk`` and 54.20 to
63.71 ps for ``reg_clk`` at SS), and a 5% cell and net derate. Every input
gave the engine's own slack to 0.01 ps. Every output gave less, by 1.7 to
5.8 ps on the register port and by 13.7 to 61.1 ps on ``clk``. The
difference is the credit for the clock path that the output register
shares with the reference register, which the engine's own timing takes,
as in this path of ``pl_ready[2]`` at SS, where the model reads 61.1 ps
less:

.. code-block:: text

   526.65 1435.65   clock network delay (propagated)
    59.97 1468.62   clock reconvergence pessimism
                      165.19   slack (MET)

Without the derate the outputs read from 24.8 ps less to 18.8 ps more
slack than the engine's own at SS, because the models' delay arcs carry
none. The row ``handoff_models`` was removed, and the integration notes
state the derate that the chip must apply.

4 Constraints by corner
=======================

The written constraints came from one session at SS, so their port budgets
named the reference register picked at SS. Each mode now has a file for
each corner, written in a session of that corner and read back in another,
which must give the worst slacks of the project's own constraints there.
The read-back was seen to fail on the SS file of mode ``func`` read at FF:

.. code-block:: text

   cdpi_top_func_SS.sdc at FF differs from the project's constraints: setup
   200.055 ps against 199.525 ps, input_setup 200.055 ps against 199.525 ps,
   input_hold 15.355 ps against 15.289 ps, output_setup 289.701 ps against
   291.045 ps, output_hold 27.067 ps against 26.537 ps

On the older layouts of commit 336d551 the same file read 12.58 ps of hold
slack at FF against 14.76 ps, and failed as well. The worst slacks of the
engine at FF are compared in the following table.

===============================  ==========  ==========  ===========  ===========
Constraints at FF                Setup (ps)  Hold (ps)   Input hold   Output hold
                                                         (ps)         (ps)
===============================  ==========  ==========  ===========  ===========
project's own                    199.525     15.189      15.289       26.537
written at SS (before)           200.055     15.189      15.355       27.067
written at FF (after)            199.525     15.189      15.289       26.537
===============================  ==========  ==========  ===========  ===========

5 Not checked
=============

The model comparison covered SS and FF, not TT, and assumed a flat 5% cell
and net derate in the chip's timing. The new abstract was read back by the
router's LEF reader (21 and 131 supply shapes, on the older and the present
grid), but was not placed in a chip design.
