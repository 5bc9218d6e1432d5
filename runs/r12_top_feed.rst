==========================================
R12 Top Grid for the Redistribution Feed
==========================================

.. r12_top_feed.rst -- top static drop at the landings, grid from the maps

1 Run
=====

The top was fed at the landings of the chip's redistribution stripes
(specification section 11.3) and its M5 to M9 grid was sized again. The
grid was chosen on a quicker static analysis: the routed top of commit
336d551, with its supply nets rebuilt for each candidate, analysed by
OpenROAD's ``analyze_power_grid`` with the sign-off model's layer and via
resistances, the instance power of the top's workload run, 73.75 mW for
each slice, and the feed points that ``flow/feed_points.py`` wrote for
that candidate. The chosen grid was then built with ``make top-final`` on
5 threads at commit fbf80d1, on the unchanged routed slice, and measured
with ``signoff run signoff/top.toml --only ir``,
``signoff run signoff/top.toml --only grid,routing,macros`` and
``signoff run signoff/top.toml --only drc``. The slice's
power came from its own run with ``--only power,lvs`` on the same slice
GDS (73.75 mW).

``flow/feed_points.py`` was seen to fail on two edited copies of the first
grid's M9 straps. With one ground strap cut to y = 50 to 60 um it stopped
with "the M9 strap of VSS at x = 1006.08 um (y = 50 to 60) meets no VSS
stripe", and with every supply strap starting at y = 30 um with "the VDD
stripe from y = 2.5 to 22.5 um crosses no M9 strap of VDD". The first
``make top-final`` on the new grid stopped with "signoff/top_feed.toml does
not match the grid" until the feed points were written again.

2 Cause
=======

Fed at one row of bumps 280 um apart for each net (R10), the top dropped
24.8% (VDD) and 47.3% (VSS). Fed at the landings, the first grid still
dropped 51.7 mV (7.4%) on VDD and 91.1 mV (13%) on VSS. The drop and
current maps showed three causes.

The analysis feeds a hardened block at the middle of each of its supply
pins. Each slice draws 105 mA on each net, and that current enters at 22
points on the slice's centre line. On the first grid it reached them over
M7 straps 10.8 um apart and then along the slice's 0.288 um M6 pins, so
the slices read 33 to 56 mV. The heaviest currents of the map lie on those
pin segments, for example on slice 3 (VSS):

.. code-block:: text

   M6,856.2800,45.8730,M6,858.8310,45.8730,8.937e-03
   M6,856.2800,89.0730,M6,858.8310,89.0730,8.985e-03

The ground rail of the first row north of each slice (y = 122.04 um) had no
via to M5 in the analysis, because the top's M5 straps began at the slice's
keep-out, 23 nm below the rail. The cells of that row were fed along the
rail from the channels and read up to 91.1 mV at x = 672.6 um, over slice
2, while no other row read more than 12.7 mV.

The record queue (7.5 mW) is fed through M4 pins that cross only one pair
of the top's M5 straps, and read 17.6 mV.

3 Fix
=====

The candidates are compared in the following table, on the quicker
analysis, with 73.6 mW for each slice in the first three rows. Each row
adds its change to the row above.

==================================================  ===========  ===========  ===========  ===========
Grid                                                Slices VDD   Slices VSS   Queue VDD    Other cells,
                                                    (mV)         (mV)         (mV)         worst (mV)
==================================================  ===========  ===========  ===========  ===========
first grid, M8 and M9 1.6 um every 21.6 and 50 um   33.2 - 51.7  36.2 - 55.5  17.6         91.1
M8 and M9 2 um every 8 um, top straps 0.5 um        14.4 - 17.8  18.7 - 21.1  11.1         4.1
above each slice
slices' own M7 joins every 2.7 um                   5.3 - 5.4    9.2          11.1         4.1
a pair of joins on each slice's centre line,        5.1 - 5.4    5.7 - 5.9    4.9          3.8
memories' M5 straps every 1.08 um
==================================================  ===========  ===========  ===========  ===========

The last row is the committed grid. Joins every 1.35 um over the slices
read 4.9 mV at worst, and were not taken, because they would cover 81% of
M7 over the slices for 1 mV.

4 Result
========

Both nets passed the sign-off command's static drop check, at 5.39 mV and
5.88 mV at the middle of slices 3 and 0. In the first run the only item
that failed was the pending row of the old miss, so the row was removed and
the check run again on the same top. Some lines of the command's output,
with the drop items of its report:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 4239 s
           fail pending/*: nothing fails under the pending row top:ir: remove the row
   PASS  ir           2 of 2 items passed, 5298 s
           note: static, with ideal supplies: VDD at the 4716 points of power.sources; VSS at the 3930 points of power.sources
   drop/VDD  pass  0.77071 % (at most 1.5), 5.39 mV at u_slice3 (858.831, 59.757)
   drop/VSS  pass  0.84029 % (at most 1.5), 5.88 mV at u_slice0 (211.887, 59.373)
   PASS  grid         7 of 7 items passed, 1005 s
   PASS  macros       15 of 15 items passed, 1939 s
   PASS  routing      6 of 6 items passed, 2461 s
   FAIL  drc          3 of 4 items passed, 9689 s
           fail pending/*: nothing fails under the pending row top:drc: remove the row
           note: the deck ran on 378 of the die's 1890 windows; --seed draws others
           note: 519113 markers lie in 14 rules that stock blocks break too, and are not judged

The deck found no marker outside the stock classes on its 378 windows, none
of the 1,480 markers of M4.W.3 of R10 among them, and failed only on the
pending row ``top:drc``, which R11 has removed since. The grid's via arrays
under the 2 um M8 straps give 265,676 of the stock markers (V7.M8.AUX.2).

The worst cells of the top's own rows read 3.0 mV (VDD) and 3.4 mV (VSS),
next to the record queue, and the memories at most 4.9 mV.
``doc/images/top_drop.png`` shows the drop of both nets, drawn by
``flow/drop_map.py`` from the check's maps.

The top is compared with R10 in the following table.

================================  ====================  ====================
Figure                            R10                   R12
================================  ====================  ====================
feed                              one row of bumps      landings every 50 um
                                                        for each net
static drop VDD                   24.8% (173 mV)        0.771% (5.39 mV)
static drop VSS                   47.3% (331 mV)        0.840% (5.88 mV)
limit                             2.5%                  1.5%
setup at SS, layout's timer (ps)  +20.6                 +22.4
hold at FF, layout's timer (ps)   +15.0                 +15.1
overflow                          0                     0
router violations                 0                     0
================================  ====================  ====================

The routed top of commit 336d551, the same top with the first grid, read
+24.1 ps and +9.1 ps in the layout's timer, so the grid cost 1.7 ps of
setup. The slices' own M7 joins took M7's routing resource from 4,385,943
to 3,460,419 tracks, and its use rose from 1.29% to 1.65% of that.

5 Not checked
=============

The DRC deck ran on the 378 of the die's 1,890 windows that the command
drew, not on the whole die. The whole sign-off run was not repeated, so
timing, equivalence and LVS were not judged on this top. The feed from the
bumps to the landings is a requirement on the chip and is not modelled
here. Current density is not judged, because the PDK states no limits.
