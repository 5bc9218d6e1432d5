=========================
R05 Five-Lane Placement
=========================

.. r05_five_lanes.rst -- placement after LANES = 5

1 Change
========

``LANES`` was set to 5 (R01). With the four-lane outline the floorplan check
failed: the slice placed at 43.2% and projected to 48.1% at routing, over
the 46 +- 2% window. The outline was derived again from the five-lane
synthesis (24,228 cells, 3,807.4 um2 of cells, 6,114 flops).

2 Result
========

The slice core is 201.6 by 117.7 um (die 203.7 by 119.9 um). The slice
placed at 42.5%, projected to 47.3% at routing, with +35.7 ps of setup
slack. The top, with four of these slices and channels of 11.87 to 11.92 um,
placed at +69.8 ps. The floorplan and scan check passed at both levels.

=====  ========  ========  ==========================
Level  WNS (ps)  TNS (ps)  Hold before the tree (ps)
=====  ========  ========  ==========================
slice  +35.7     0         -5.3
top    +69.8     0         +21.1
=====  ========  ========  ==========================
