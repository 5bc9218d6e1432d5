=================
R07 Top Closure
=================

.. r07_top_closure.rst -- corridor spread, port registers, two-corner repair

1 Run
=====

The top was taken again from floorplan to GDS with ``make top-final`` on 8
threads, against the routed slice views of R06, which were not rebuilt.
Sign-off (``--only slack,electrical,clocks``) was run on the R06 top before
the change and on the final top after it. The run on R06 was stopped once
its functional corners and the shift mode at FF were timed, so it gave no
verdict. Slack is the router's own timer on extracted wires unless sign-off
is named.

2 Causes
========

2.1 Record port
---------------

Sign-off read the R06 top at -43.1 ps of setup at SS, 18 ps worse than the
router, on the same ``rec_ready`` paths:

.. code-block:: text

   0.7028 ^ u_rec_merge.pulled$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   0.4500    1.1528 v input external delay
   ...
   1.5206 ^ u_rec_merge.edge_count[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
  -0.0431   slack (VIOLATED)

The 72 ps between the launch and capture clocks of these paths is not skew
in the tree. The input delay counts from the late arrival at the reference
register, the capture uses the early arrival at the merge register, and the
5% derates on about 650 ps of insertion delay give 65 ps of that by
themselves. After the tree of R06 the registers on port paths lay between
-6 and +15 ps of the mean arrival (midway between early and late), apart
from one scan chain head at +40 ps, so there was little to balance. What
took the setup was the last hold repair at FF alone, which put 1,180
buffers in, some of them on the stretch from ``rec_ready`` that the long
paths to ``edge_count`` share with the short ones.

2.2 Corridor columns
--------------------

The westbound stages of every slice east of a region aim at the same slice
pins, so ``flow/top/corridor.tcl`` stacked up to 60 rows of registers in
columns about 3 um wide. R06 padded them apart in the tree step and spread
cells around overflowed edges in the route step.

2.3 Scan enable
---------------

The sign-off run on R06 found 546 pins of the scan enable tree over their
slew limit at SS, the worst at 4.57 ns against a limit of 0.32 ns:

.. code-block:: text

   scan_en_buffer_1_13/A    0.320000    4.570968   -4.250968 (VIOLATED)

The tree is held against the placer's buffering, and its root runs from the
port to 14 buffers along the whole strip. Repair never sees those slews,
because case analysis holds ``scan_en`` at zero in the functional constraints.

3 Changes
=========

The changes are listed in the following table.

==========================  ===================================================================
File                        Change
==========================  ===================================================================
``flow/top/corridor.tcl``   each region's registers spread along the slice width in the order
                            of their targets, at a row fill of 12% (42 to 51 rows)
``flow/top/cts.tcl``        no padding of the westbound stages, and a buffer per leaf in front
                            of port registers that arrive more than 10 ps early
``flow/top/place.tcl``      root net of the scan enable tree freed, and its case analysis
                            lifted for the design repair
``flow/route_hold.tcl``     SS and FF loaded together, each with its own slice view, setup and
                            hold repaired in one pass with 20 ps and 5 ps in hand, and the
                            closing figures taken from a full extraction
``flow/top/settings.tcl``   corridor fill, port skew window, rounds and buffer
==========================  ===================================================================

A fill of 40% packed each region into 13 to 16 rows. Global routing then
closed only by long detours (wire length up 15%), and the routed repair
started 16,277 pins at or over their limits and stayed at -116 ps, so that
run was stopped. At 12% the first routes of the placed top ran 225,000
tracks over, against 295,000 for R06, with no edge left over at the end.
The port balancing found no register more than 10 ps early, so it added no
buffer in the final run.

4 Result
========

The top before and after are compared in the following table. Hold buffers
count every repair from the tree to the end.

=====================================  ==============  ==============
Figure                                 R06             R07
=====================================  ==============  ==============
setup, SS (ps)                         -25.1           +21.6
setup TNS, SS (ps)                     -50.5           0
hold, SS (ps)                          +25.0           +10.5
hold, FF (ps)                          +6.5            +5.3
setup, FF (ps)                         +186.2          +192.9
hold buffers                           2,459           1,154
hold buffers in the last repair        1,180           47
port registers from the mean (ps)      --              -3.3 to +4.1
edges over after global routing        2 (padded: 0)   0
router violations                      0               0
global-route wire length (um)          1,058,661       1,109,819
pins over slew limits (router)         82              61
sign-off setup, SS (ps)                -43.1           +24.2
sign-off hold, FF (ps)                 +5.2            +1.7
=====================================  ==============  ==============

The two-corner repair alone was first tried on the routed R06 database. It
read +12.6 ps of setup and +6.7 ps of hold over both corners, with 1,177 hold
buffers placed where setup had room.

5 Sign-off
==========

The run on the final top (``--only slack,electrical,clocks``, 59 minutes)
passed every timing and clock item in both modes at SS, TT and FF. Its worst
figures are listed in the following table.

==============================  =========  ==================================================
Item                            Slack      Path
==============================  =========  ==================================================
setup/func/SS                   +24.2 ps   ``rec_ready`` to ``u_rec_merge.edge_count[2]``
hold/func/SS                    +16.9 ps   ``scan_in[0]`` to ``u_ctx_store.next_data[44]``
hold/func/FF                    +1.7 ps    ``rec_ready`` to ``u_rec_merge.rec_data[41]``
output_hold/func/FF             +50.3 ps   ``u_regblock.u_port.held_addr[0]`` to ``scan_out[8]``
==============================  =========  ==================================================

The clock items are listed in the following table. Port skew is limited to
5% of the clock's period.

==============================  =========  =========  ==========================================
Item                            Figure     Limit      Worst
==============================  =========  =========  ==========================================
port_skew/func/SS/clk           15.9 ps    45.5 ps    ``u_dispatch.a_data[177]``, mean 637.7 ps
port_skew/func/FF/clk           16.5 ps    45.5 ps    ``u_dispatch.a_data[172]``, mean 406.1 ps
port_skew/func/SS/reg_clk       0.8 ps     250 ps     ``u_regblock.u_port.held_wdata[15]``
slew/func/TT                    31.1 ps    60 ps      ``g_corridor[1].u_east_data.stage[0][192]``
==============================  =========  =========  ==========================================

None of the 365 port registers of ``clk`` or the 148 of ``reg_clk`` is over.

The slack and clocks groups still end in FAIL, only because the open rows
``*:slack`` and ``*:clocks`` in ``signoff/pending`` now cover nothing at the
top. The shift mode kept over 0.6 ns of setup. Electrical stays open, under
its own pending row, on two failed items:

.. code-block:: text

   fail slew/func/SS: 253 pins over; worst scan_en_buffer_0_161/A 0.8911 ns (at most 0.32)
   fail port_buffers: 84 ports meet logic with no buffer or pad between: rec_ready, reg_addr[0], ...

Capacitance passed at every corner. The slew misses are all on the scan
enable tree (section 6). The port buffers are the top's counterpart of the
slice's R06 miss, which was mended there by a buffer on every input before
the tree, and the top has no such step yet.

6 Open points
=============

The 61 pins still over their slew limit are the inputs of the leaf buffers of
the scan enable tree (``scan_en_buffer_0_*``), whose upper nets stay held.
Trials that freed the whole tree for repair had no slew miss after placement
or routing, but global routing left one edge over in two of them, each in the
first rows above a slice. With the register band started 2.16 um above the
slice keep-out it routed with none, and with a hold margin of 15 ps in the
two-corner repair (138 buffers) it read +23.8 ps of setup at SS and +1.0 ps
of hold at FF, with no router violation and no slew miss. That run was not
signed off, so the flow keeps the version above.

Port paths read differently between sessions, because each session picks
its own reference register. In the trial with 5 ps of hold margin, the final
FF report read -8.6 ps of hold from ``scan_in[1]`` where the two-corner session
read +5.6 ps. The capture clock was the same in both (405.0 ps), but the
register nearest the mean at both corners launched at 357.3 ps and the one
nearest the FF mean alone at 343.1 ps. Only the sessions with one corner
(the final reports and sign-off) count, and the hold margin of the two-corner
repair does not yet cover that spread of about 15 ps.

The slice was not rebuilt, and no check ran on it. The layout hook for a
repair of hold alone is no longer called.
