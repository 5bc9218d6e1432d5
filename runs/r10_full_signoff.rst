=====================================
R10 Whole Sign-off of Both Levels
=====================================

.. r10_full_signoff.rst -- slice drop, hold at both corners, top bumps, whole runs

1 Run
=====

Both levels were rebuilt from a clean build folder to GDS with
``make slice-final`` and ``make top-final`` on 8 threads, then signed off
whole with ``signoff run signoff/slice.toml -j 6 --record`` (68 minutes) and
``signoff run signoff/top.toml -j 8 --record``, and the project checks ran
with ``make checks``. Slack is the sign-off timer's unless the layout's own
timer is named.

2 Causes and fixes
==================

2.1 Slice static drop
---------------------

R08 read 0.60% against the slice's 0.5% share, worst at the history ring
memories. The sign-off command adds the specification's memory power to the
Liberty power, so at the workload each ring memory draws 7.5 mW, each
verifier memory 5.6 mW and each signature bank 4.6 mW, about 60% of the
slice's 73.6 mW. That current reaches the M6 pins through the one or two M5
straps of each net that cross a memory, and the M5 to M6 cuts under them
carried 0.93 mA each. Finer M5 straps over the memories alone read worse
(1.47% on the same power), because part of each memory's pin metal was left
unjoined. Straps of 0.216 um in place of 0.12 um over the whole slice give
every crossing more cuts.

2.2 Hold repair before routing
------------------------------

The first top of this run missed setup at SS by 116 ps on ``rec_ready`` into
the record merge's counter. The hold repair behind the tree ran at FF alone
and put three buffers on the input net that the counter shares with the
record registers, whose hold it fixed. With SS loaded beside FF and 20 ps of
setup kept in hand, the same repair leaves setup at +21.9 ps on estimates.

2.3 Top electrical and pins
---------------------------

The top now buffers every input before the tree (84 ports met logic
directly), frees the whole scan enable tree for repair (253 pins missed
the slew limit while it was held), and starts the corridor rows 2.16 um
above each slice's keep-out.

2.4 Flat hold at the inputs
---------------------------

Flat timing takes the mean clock arrival over the slices' registers as well
and read the payload inputs 16 ps worse at FF than the top's own timing
(-8.3 ps, 729 ps total). A routed hold margin of 30 ps at the top met 5,141
endpoints short of it and still left -7.7 ps, so the payload inputs alone
get 20 ps more in the repair on routed wires. The same on ``rec_ready`` took
the counter's setup to +0.2 ps in the layout's timer and was dropped.

3 Result
========

3.1 Slice
---------

Every check of the slice passed but its own mutant draw, which stays open,
and the static drop, whose only item that failed was the pending row of the
old miss. Some lines of the report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row slice:ir: remove the row
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   figures: ... power_mw=73.605 setup_slack_ns=0.033482 hold_slack_ns=0.012805
   SIGNOFF FAIL slice (not signed off): 25 passed; failed: ir; open: mutants

The drop items read 0.386% (VDD) and 0.373% (VSS), 2.7 mV at the odd ring
memory. The pending row has been removed since.

The slice figures are compared in the following table.

==========================  ================  ================
Figure                      R08               R10
==========================  ================  ================
setup at SS (ps)            +29.8             +33.5
hold at FF (ps)             +1.5              +12.8
static drop VDD             0.60%             0.386%
cells (synthesis)           24,215            24,301
power at the workload (mW)  73.6              73.6
mutants caught (all)        --                25 of 30
==========================  ================  ================

3.2 Top
-------

The top's whole run was made on the top of commit ffeae3a (payload hold
margin, original scan order) and ended SIGNOFF FAIL: 21 checks passed,
equiv, rtl, crossings, placement, drc and electrical failed, and ir and
levels stayed open. Its slack passed at every corner and mode,
with setup +16.6 ps at SS and hold +2.3 ps at FF in the sign-off timer.
The classes that failed are listed in the following table, with their
counts and what was done.

===========  ===============================================  ==============================================
Check        Miss                                             Action
===========  ===============================================  ==============================================
equiv, rtl   32 slice scan inputs on the top's own scan       open (``top:equiv``, ``top:rtl``); moving the
             segments, which the RTL lacks                    segments behind slice 3 missed functional
                                                              setup by 17.7 ps from ``scan_in`` to slice 0
crossings    3 synchronizers cleared by their domain's own    fixed in the configuration (``gated_by``); the
             synchronized reset, not listed                   check then passes (6 of 6) on the same top
placement    2,664 end caps on the blocked rows of the three  fixed in the floorplan (commit 99e4750); the
             channels between slices                          router's placement check passes on a rebuilt
                                                              top (setup +29.6 ps, hold +15.4 ps in the
                                                              layout's timer, no overflow, no violation)
electrical   1 pin over its slew limit, ``u_slice2/scan_en``  open (``top:electrical``)
             0.250 ns against 0.211 ns at SS
drc          1,480 markers of M4.W.3 near (300 to 306, 72.8)  open (``top:drc``); over slice 0's verifier
             um, on 378 of 1,890 windows                      memories, likely the M4 landings of the vias
                                                              under the slice's wider M5 straps
ir           static drop 24.8% (VDD) and 47.3% (VSS)         open (``top:ir``); the bumps of one row feed
             against 2.5%, 173 mV at slice 0 and 331 mV at    each net every 280 um, and the kit gives M7 to
             the record queue                                 M9 0.401 ohm a square
===========  ===============================================  ==============================================

Some lines of the report:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M4.W.3: 1480 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   FAIL  placement    3 of 4 items passed
           fail legal: check_placement: placed in rows (2664): PHY_EDGE_ROW_0_2_Left_448, ...
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_slice2/scan_en 0.2499 ns (at most 0.211)

3.3 Project checks
------------------

``make checks`` ran on the routed levels of commit ffeae3a. Scan shift passed
on the 8 slice chains and the 9 top chains, no control output was unknown
after reset on the RTL or the netlists, and the clock report passed (port
registers at most 9.5 ps off the mean in the slice and 19.5 ps at the top,
SLVT 3.5% and 0.6%, slice utilization 44.7%, channels 11.87 to 11.92 um).
Flat timing passed setup (+24.0 ps at SS) and missed hold at FF:

.. code-block:: text

       mode    setup WNS    setup TNS   hold WNS     hold TNS
   SS  func         24.0          0.0       25.6          0.0
   FF  func        223.8          0.0       -7.6        -51.9
   u_rec_merge.rec_valid$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  415.25  407.65   -7.60 (VIOLATED)
