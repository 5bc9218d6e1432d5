===================================
R06 First Clock Tree, Route and GDS
===================================

.. r06_first_route.rst -- both levels from placement to GDS

1 Run
=====

Both levels were taken from the placed databases of R05 through clock tree,
hold repair at SS and FF, global and detailed routing, a setup repair on
extracted wires, fill and GDS, with ``make slice-final`` and
``make top-final`` on 8 threads. The slice was routed first and its final
views (SS, TT, FF and the abstract) fed the top. The slow and fast sessions
are separate throughout. Slack is the router's own timer on extracted wires
unless sign-off is named.

2 Slice
=======

2.1 Clock tree
--------------

The memory clock pins were taken off the net before the tree was built.
Hung straight on the nearest register leaf afterwards, each 25 fF pin slowed
its leaf, and the three verifier macros arrived 65 ps apart and up to 140 ps
after the registers. Each memory now hangs on a buffer of its own fed from
the net above its leaf, and the two ways and the rule table share one buffer
beside the leaf of the loop's state register. The early arrivals at SS are
listed in the following table, for the first try as estimated after the
tree and for the final slice on extracted wires.

=============================  =================  ==================
Sinks                          First try (ps)     Final (ps)
=============================  =================  ==================
verifier ways and rule table   337.1 to 402.4     253.9 to 254.1
signature banks                --                 230.3 to 242.8
history macros                 --                 245.0 to 249.4
registers (tree estimate)      260.8 to 276.1     252.4 to 268.4
=============================  =================  ==================

The tree has 510 buffers for 6,114 sinks, M5 wire estimates and a skew bound
of 20 ps. The builder reported 16.1 ps of its own skew and 60.7 ps between
registers by the timer, derates and clock gates included.

2.2 Hold and ports
------------------

A first sign-off run (``--only slack,electrical``) on the routed slice gave
+36.5 ps of setup and failed on two items:

.. code-block:: text

   fail port_buffers: 77 ports meet logic with no buffer or pad between: cfg_addr[0], ...
   fail hold/func/FF: -0.000273 ns (at least 0), scan_in[4] to u_inbuf.g_entry[0].data_q[220]$_DFF_P_/SI

Every input now gets a buffer before the tree (442 cells), and the hold
margin of the fast repair rose from 10 to 20 ps, because the routed wires cost
the input paths about 11 ps against the estimates. The fast repair then
added 4,109 hold buffers, against 1,931 at 10 ps, and the slow one 452.

2.3 Routing
-----------

Global routing had M2 derated by 0.5, M3 by 0.3 and M4 to M6 by 0.2. The
first routes were 21,774 tracks over on 3,723 gcell edges, and four extra
rounds brought that to zero. The tightest place is the mouth of the east
bank column, at 102% of what detailed routing can fill. Usage is 17.4% on M2,
25.1% on M3, 24.9% on M4, 17.7% on M5 and 20.5% on M6. A congestion map
shows the crossbar channel beside the east banks and the verifier channel
beside the rule table as the busiest places. Detailed routing went from
3,651 violations to none in six rounds.

2.4 Result
----------

The slice figures are compared in the following table.

===============================  ==============  ===============
Figure                           First route     Final
===============================  ==============  ===============
setup, SS (ps)                   +25.4           +35.3
hold, SS (ps)                    +5.7            +22.2
hold, FF, own check (ps)         -7.8            +6.2
sign-off setup (ps)              +36.5           +41.4
sign-off hold (ps)               -0.27           +5.65
sign-off electrical              77 ports        pass
gcell edges over capacity        0               0
router violations                0               0
===============================  ==============  ===============

The second sign-off run passed every item of slack and electrical. It still
ends in FAIL, because the open rows ``*:slack`` and ``*:electrical`` in
``signoff/pending`` now cover nothing at the slice.

3 Top
=====

3.1 Clock trees
---------------

The top's tree reaches the slice clock pins about 300 ps ahead of its own
registers, which is the latency that the slice views carry (370.5 to
671.2 ps at SS). The context store and record queue hang on the register
tree as in the slice. ``reg_clk`` has 161 sinks at 101.8 to 103.2 ps.

3.2 Global routing
------------------

The top ran a few gcell edges over capacity in every first try. Each try is
listed in the following table.

=================================================  ==============
Change                                             Edges over
=================================================  ==============
M2 0.5, M3 0.3, M4 to M7 0.2                       168
M2 0.3, M3 0.2, M4 to M7 0.15                      71
M2 0.25, M3 0.15, M4 to M7 0.1, 100 rounds         3
M2 0.2, with 300 rounds                            3
routing without timing                             4
padding on every scan flop                         6
padding on every corridor stage                    8
M2 0.1, M3 0.1, M4 to M7 0.05 or 0                 3 to 5
westbound context stages spread                    1 to 2
westbound context and read-data stages spread      0
=================================================  ==============

Every edge lay in the first rows above a slice, near the split between the
slice's input and output pins. There the westbound stages of every slice
east of the region serve the same slice pins, and ``flow/top/corridor.tcl``
stacks them in a column about 3 um wide and 10 um deep:

.. code-block:: text

   g_corridor[1].g_return[2].u_west_ctx.stage[0][13]  SDFHx1  438.21  132.84
   g_corridor[1].g_return[3].u_west_ctx.stage[0][13]  SDFHx1  438.26  133.11
   g_corridor[1].g_return[1].u_west_ctx.stage[0][17]  SDFHx1  437.89  130.14

The tree step now spreads the westbound stages (1,190 cells) with ten sites
of padding on each side, and the route step spreads the cells around any
edge still over and routes again, up to three times. With the slice's final
views a hold margin of 20 ps at the top added 1,414 buffers and left one edge
over after three rounds, so the top keeps 10 ps. The final route needed no
extra round. Detailed routing converged to no violation.

3.3 Timing
----------

The top figures at each step of the final run are compared in the following
table.

================================  =============  ===============  ==============
Figure                            Global route   Routed, after    After FF hold
                                                 SS repair        repair (final)
================================  =============  ===============  ==============
setup, SS (ps)                    -110.4         +49.7            -25.1
setup TNS, SS (ps)                -2,647.4       0                -50.5
hold, SS (ps)                     -71.4          +12.9            +25.0
hold, FF (ps)                     --             -8.3             +6.5
router violations                 --             0                0
================================  =============  ===============  ==============

Global-route estimates read setup far worse than the extracted wires. Before
the repair on extracted wires was added, the first detailed route read
-39.7 ps, from ``rec_ready`` into ``u_rec_merge.edge_count``. That repair
runs at SS and takes back hold delay that only FF needs, so 40 input ports
(``pl_data`` into ``u_dispatch.a_data``, and ``rec_ready``) then missed hold
at FF by up to 8.3 ps. A last hold repair at FF on the routed top closed them
with 1,180 buffers, and setup at SS fell to -25.1 ps again:

.. code-block:: text

    668.7  668.7   clock network delay (propagated)
    450.0 1118.7 v input external delay
     41.9 1164.1 v hold17735/Y (BUFx4_ASAP7_75t_R)
   ...
    596.8 1505.8   clock network delay (propagated)
    -22.8   slack (VIOLATED)

The record merge registers are clocked about 72 ps before the mean arrival
that the port budgets count from, and the hold buffers then sit on a path
that has no setup slack to spare. The top is not closed. The next step is to
bring the registers on port paths to the mean arrival after the tree, and to
repair setup and hold on routed wires in one pass that sees both corners.

4 Not checked
=============

No sign-off run was made on the top, and drc, lvs, routing, clocks and the
flat timing across the hierarchy were not run on either level. Rows are
filled with filler cells alone (433,806 in the slice and about 2.2 million at
the top), since decap cells placed after routing can break wire spacing.
That count slows every tool that reads the final DEF. The placement check of
the router reports 8 fixed end caps under the slice's partial spare-row
blockages, which sign-off's placement check may also report. The top's
registers on port paths differ from the mean by the clock derates (about
55 ps between early and late at FF), which the clocks check may judge.
