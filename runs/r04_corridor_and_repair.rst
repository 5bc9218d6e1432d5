=================================
R04 Corridor Placement and Repair
=================================

.. r04_corridor_and_repair.rst -- corridor registers over their slices

1 Change
========

A first try gave each slice's corridor stage a soft placement region. The
placer then kept every other cell out of the corridor and the top fell to
-376 ps, so the regions were dropped. Instead ``flow/top/corridor.tcl`` finds
every ``g_corridor[j]`` register by name, traces it to the slice pins that it
serves and fixes it in rows just north of those pins before the first
placement. Placement releases the registers again for repair and
legalization. Both levels now run design repair, setup repair and detailed
placement after global placement, and the slice's outputs carry a 15 fF load
in the slice constraints, the top wire from a slice pin into the corridor.
The slice's timing views are written per corner in sessions of their own.

2 Result
========

=====  ==================  ==================  ===========  ==========
Level  WNS before (ps)     WNS after (ps)      Hold before  Hold after
=====  ==================  ==================  ===========  ==========
slice  +58.9               +43.6               -3.4         -5.3
top    -66.4 (29 ends)     +102.0              +20.6        +6.4
=====  ==================  ==================  ===========  ==========

The slice lost about 15 ps to the output load. Its hold misses are 5 ps
flop-to-flop paths in the input buffer under ideal clocks, left to hold
repair after the clock tree. The early sign-off of both levels then ran
through with SIGNOFF PARTIAL.
