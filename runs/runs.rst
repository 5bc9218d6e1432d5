=================
Runs of the Flow
=================

.. runs.rst -- table of layout and synthesis runs

1 Table
=======

Every run that decided something is listed below, with its record. Slack is
at the slow corner with 5% OCV and 27 ps of setup uncertainty, with ideal
clocks up to placement and extracted wires after routing. Hold is the
fast-corner figure, taken before the clock tree up to R05, so small misses
there are expected. Overflow counts gcell edges over capacity at the end of
global routing, and DRC counts the router's violations. Runs that did not
route show n/r.

The runs are listed in the following table.

=====  ========================  =====  ===========  ========  =========  ========  =====  ===============  ====================================
Run    Stage reached             Level  WNS (ps)     TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)       Record
=====  ========================  =====  ===========  ========  =========  ========  =====  ===============  ====================================
R01    synthesis, LANES 4/5/6    slice  +1/+4/0 est  --        --         n/r       n/r    9,090/9,172/     ``r01_first_synthesis.rst``
                                                                                             9,267
R02    global placement          slice  +43.0        0         --         n/r       n/r    core 22,840      ``r02_first_placement.rst``
R02    global placement          top    -100.0       -374.4    --         n/r       n/r    die 183,750      ``r02_first_placement.rst``
R03    global placement          top    -74.3        -729      --         n/r       n/r    die 183,750      ``r03_top_paths.rst``
R04    placement and repair      slice  +43.6        0         -5.3       n/r       n/r    core 22,840      ``r04_corridor_and_repair.rst``
R04    placement and repair      top    +102.0       0         +6.4       n/r       n/r    die 183,750      ``r04_corridor_and_repair.rst``
R05    placement and repair      slice  +35.7        0         -5.3       n/r       n/r    core 23,730      ``r05_five_lanes.rst``
R05    placement and repair      top    +69.8        0         +21.1      n/r       n/r    die 183,750      ``r05_five_lanes.rst``
R06    tree, route, GDS          slice  +35.3        0         +6.2       0         0      core 23,730      ``r06_first_route.rst``
R06    sign-off slack            slice  +41.4        0         +5.65      0         0      core 23,730      ``r06_first_route.rst``
R06    tree, route, GDS          top    -25.1        -50.5     +6.5       0         0      die 183,750      ``r06_first_route.rst``
R07    tree, route, GDS          top    +21.6        0         +5.3       0         0      die 183,750      ``r07_top_closure.rst``
R08    whole sign-off            slice  +29.8        0         +1.5       0         0      core 23,730      ``r08_slice_signoff.rst``
R09    tree, route, GDS          slice  +27.2        0         +16.9      0         0      core 23,730      ``r09_slice_chains.rst``
R10    whole sign-off            slice  +33.5        0         +12.8      0         0      core 23,730      ``r10_full_signoff.rst``
R10    tree, route, GDS          top    +20.6        0         +15.0      0         0      die 183,750      ``r10_full_signoff.rst``
R10    whole sign-off            top    +16.6        0         +2.3       0         0      die 183,750      ``r10_full_signoff.rst``
R11    sign-off, layout checks   slice  +31.2        0         +15.0      0         0      core 23,730      ``r11_closure.rst``
R11    sign-off, layout checks   top    +26.0        0         +9.8       0         0      die 183,750      ``r11_closure.rst``
R12    tree, route, GDS, drop    top    +22.4        0         +15.1      0         0      die 183,750      ``r12_top_feed.rst``
R13    ECO 1, tree to GDS        slice  -502.3       -9,836    +16.0      0         0      core 23,730      ``r13_eco1.rst``
R14    hand-off views            top    +22.4        0         +15.2      --        --     die 183,750      ``r14_handoff_views.rst``
R15    ECO 1, tree to GDS        slice  +31.3        0         +15.0      0         0      core 23,730      ``r15_eco1_neighbours.rst``
R16    whole sign-off            slice  +31.2        0         +15.0      0         0      core 23,730      ``r16_clean_signoff.rst``
R16    tree, route, GDS          top    +22.4        0         +15.1      0         0      die 183,750      ``r16_clean_signoff.rst``
R17    ECO 2, tree to GDS        slice  -360.4       -4,532    +42.1      0         0      core 23,730      ``r17_eco2.rst``
R18    whole sign-off            slice  +31.2        0         +15.0      0         0      core 23,730      ``r18_clean_base.rst``
R18    tree, route, GDS          top    +22.7        0         +8.3       0         0      die 183,750      ``r18_clean_base.rst``
R19    ECO 2, tree to GDS        slice  -4.2         -7.0      +17.0      0         0      core 23,730      ``r19_b0.rst``
R20    ECO 2, tree to GDS        slice  +2.6         0         +17.0      0         0      core 23,730      ``r20_b0_closure.rst``
R20    B0 top, fill to GDS       top    +11.7        0         +8.3       0         0      die 183,750      ``r20_b0_closure.rst``
R21    ECO 2, tree to GDS        slice  +2.9         0         +16.9      0         0      core 23,730      ``r21_clean_steppings.rst``
R21    B0 top, fill to GDS       top    +10.9        0         +8.3       0         0      die 183,750      ``r21_clean_steppings.rst``
R21    whole sign-off            slice  +31.2        0         +15.0      0         0      core 23,730      ``r21_clean_steppings.rst``
R21    whole sign-off, B0        slice  +15.2        0         +14.8      0         0      core 23,730      ``r21_clean_steppings.rst``
R22    tree, route, GDS          slice  +32.0        0         +10.5      0         0      core 23,730      ``r22_mended_base.rst``
R22    tree, route, GDS          top    +22.4        0         +17.6      0         0      die 183,750      ``r22_mended_base.rst``
R22    whole sign-off            slice  +42.0        0         +9.8       0         0      core 23,730      ``r22_mended_base.rst``
R22    whole sign-off (FAIL)     top    +34.1        0         +11.4      0         0      die 183,750      ``r22_mended_base.rst``
R22    slew stage, partial       top    +34.1        0         +11.3      0         0      die 183,750      ``r22_mended_base.rst``
R22    ECO 2 derivation          slice  n/r          --        --         n/r       n/r    core 23,730      ``r22_mended_base.rst``
R23    ECO 2, plain levels       slice  -127.2       -1,530    +11.0      --        0      core 23,730      ``r23_top_signoff_b0.rst``
R23    ECO 2, delay levels       slice  -106.9       -1,042    +10.3      --        0      core 23,730      ``r23_top_signoff_b0.rst``
R23    whole sign-off            slice  +42.0        0         +9.8       0         0      core 23,730      ``r23_top_signoff_b0.rst``
R23    whole sign-off (FAIL)     top    +34.1        0         +11.3      0         0      die 183,750      ``r23_top_signoff_b0.rst``
R23    whole sign-off            top    +34.1        0         +11.3      0         0      die 183,750      ``r23_top_signoff_b0.rst``
R23    B0 sign-off (FAIL)        slice  -110.8       -868.5    +9.4       0         0      core 23,730      ``r23_top_signoff_b0.rst``
=====  ========================  =====  ===========  ========  =========  ========  =====  ===============  ====================================
