==========================
R03 Top Long Paths in RTL
==========================

.. r03_top_paths.rst -- registered merge write and split reset tree

1 Change
========

The record queue's write pins were moved behind registers, the dispatcher's
zero-context select was duplicated, and the core reset was split into one
relay register a corridor region, so no reset net spans more than about
250 um in a cycle.

2 Result
========

=========  =======  ========  =========
Figure     R02      R03       Endpoints
=========  =======  ========  =========
WNS        -100.0   -74.3     --
TNS        -374.4   -729      13 to 25
=========  =======  ========  =========

Every remaining failure was a wire with no logic in front of its register:
19 endpoints from slice 3's context outputs into the first west-bound
corridor stage, which the placer had put far from the slice, and 6 in the
read-data return chain. The fix belongs to the layout (R04).
