==================================
R02 First Placement of Both Levels
==================================

.. r02_first_placement.rst -- first global placement, slice and top

1 Run
=====

Both levels were taken through floorplan, scan swap, a first timing-driven
placement, chain stitching by location and a second placement, on the
netlists of the four-lane RTL. The slice outline was derived from the first
synthesis (22,072 cells, 3,493.8 um2 of cells, 5,595 flops).

2 Result
========

The slice needed 194.0 by 117.7 um of core at 46%, not the plan's 175 by
120 um. The plan put the slice's content at about 9,400 um2. Counted from
the synthesis it is 10,506 um2: 5,557.7 um2 of macros, 3,493.8 um2 of cells
with 408 um2 more for scan flops, 16% of growth to routing, and 422.5 um2 of
hold buffers on the 966 SRAM inputs. The slice placed at +43.0 ps with no failing endpoint.

The top placed at -100.0 ps, with 13 failing endpoints:

=========================================================  =========
Path                                                       Endpoints
=========================================================  =========
record merge ``fifo_count`` to the queue's write data      5
slice 3 context outputs to the first corridor stage        3
dispatcher zero-context select to ``east_ctx``             2
reset pipeline, and the ``rst_n`` input                    3
=========================================================  =========

The merge path held about 700 ps of logic, and the core reset reached the
merge 900 um away in one cycle. Both are RTL faults, fixed in R03.
