=============================================
R22 Base with the Access and Credit Mends
=============================================

.. r22_mended_base.rst -- both levels after two RTL mends and the reset budget

1 Cause
=======

Three faults of the base were found, all shared by both steppings.

* A transition-store or rule-table access was made only while no output
  chain was active. A chain that waits for a record credit stays active as
  long as ``rec_ready`` is low, so the register port, and every access
  behind it, waited with it. The hold run's new part (commit 52c3e4d)
  failed on the frozen RTL with ``reg_ack still low 20000 clk cycles (3636
  reg_clk cycles) after reg_req with rec_ready low`` for each kind of
  access.
* Four input credits did not cover slice 3's credit loop, which crosses
  four corridor stages each way and the registered ``pl_ready``, about 18
  cycles against the 16 that four beats last. The stream run's new
  one-flow part (commit 30ff7d3) failed with ``slice 3 alone took 480
  beats in 2161 cycles, more than the 1923 that the lane rule gives``.
* The slice's constraints gave ``rst_n`` the 40% budget of a registered
  port, but ``rst_n`` runs unregistered from the top's reset pipeline to
  every resettable register of the slice.

2 Fix
=====

Commit 8db8a6a lets an access go out while the chain waits for room and
holds the chain for one cycle while its rule row is read again. Commit
d23110e gives every slice five input credits and a five-beat input
buffer. The twelve runs pass on the mended RTL, and the stream run's floor
rises from 24.36 to 24.57 bytes a cycle at 370 bytes and the workload
run's rate from 26.59 to 28.12.

The slice was first timed with ``rst_n`` at 0.48 of a period (commit
8670e40). The arrival that the new top gave at each slice, taken as the
slice's budget plus the slice's slack from ``rst_n`` less the top's slack
at the slice's pin (+62.8 ps in the slice, +49.7 ps at slice 0 of the
top, both at SS in sessions of their own), was 0.494 at slice 0. Commit
ae7b29a gives the slice 0.52 (0.472 ns) in its constraints, both slice
sign-off configurations and the ECO stage's routed timing, and adds the
figure to the project's clock report, which fails where the top passes
the slice's budget (seen to fail with the budget at 0.45 and the slack
that it gives: slices 1 and 2 at 0.511 and 0.473). Flat timing of the
next top read the record merge's counter from ``rec_ready`` at -1.6 ps of
hold at FF, so the top's routed hold repair gives ``rec_ready`` 10 ps more
(commit 08a0776), as it gives the payload inputs 20.

3 Run
=====

Both levels were laid out again in the working build with
``LAYOUT_THREADS=8`` at commit c6b75f7 (the slice's DEF is the same at 4
threads). The flow's reports and the project's checks gave the following
figures.

======================================  ================  ================
Figure                                  Slice             Top
======================================  ================  ================
setup, SS, flow report                  +32.0 ps          +22.4 ps
hold, FF, flow report                   +10.5 ps          +17.6 ps
cell area, utilization                  10,864 um2, 46%   110,502 um2, 61%
flat setup, SS / hold, FF               +24.7 ps / +5.4 ps (both levels)
``rst_n`` slack at 0.52 (slice alone)   +40.8 ps          --
``rst_n`` arrival, slices 0 to 3        --                0.374, 0.511,
                                                          0.473, 0.336
port registers off the mean             7.7 ps            12.2 ps
SLVT share                              3.1%              5.5%
======================================  ================  ================

``make checks`` passed: scan shift on 8 slice and 9 top chains, no unknown
after reset on the RTL and the netlists, flat timing and the clock report.
The port slacks of the integration notes (section 7.1) were taken with
``flow/port_slack.tcl`` on this layout.

ECO 1 on the new routed slice added 129 cells (0 registers), moved 22
pins and left 22 gates as spares, and ``make eq-slice-eco1`` proved it
EQUIVALENT to the ECO 1 RTL. The ECO 2 derivation on that slice started
from 556 differing sinks and had added 306 cells, with 183 sinks still
differing, after 78 rounds, over the 250 that an ECO may add. It was
stopped there, and the B0 levels were not laid out.

4 Sign-off
==========

The whole runs of the slice and the top ran side by side in the working
build (``signoff run signoff/NAME.toml -j 6 --record``), the top started a
minute after the slice, so that its levels check read the slice's report
of the same run. The lock was compared in both. The slice gives ``SIGNOFF
PASS slice: 28 passed``. The top gives ``SIGNOFF FAIL top (not signed off):
28 passed; failed: electrical``, on one pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst load_slew8977/A 0.3232 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst load_slew8977/A 0.3232 ns (at most 0.32)

The pin is an input of a buffer of the scan enable tree, driven by a
two-drive buffer with five loads. The tree is repaired on placement
estimates and then held (``flow/top/cts.tcl``), so nothing repaired it on
the routed wires. The main items of both runs are given in the following
table.

==============  ===============================  ===============================
Check           Slice                            Top
==============  ===============================  ===============================
slack           setup +42.0 ps SS, hold +9.8 ps  setup +34.1 ps SS, hold +11.4
                FF                               ps FF
electrical      pass                             1 pin 3.2 ps over the slew
                                                 limit
equiv, rtl      proved, ``scan_en`` = 0          proved, ``scan_en`` = 0
bench           15 items pass                    16 items pass
mutants         27 of 30, control 20 of 20       28 of 30, control 18 of 20
coverage        lines 99.7%, branches 99.4%      lines 99.9%, branches 99.4%
ir              0.383%                           0.843%
power           73.9 mW                          334.0 mW (engine)
drc, lvs        pass                             pass
levels          not applicable                   pass (the slice's run above)
goals           die 24,425 um2                   die 183,750 um2
==============  ===============================  ===============================

A scripted stage on the routed top (``flow/top/slew.tcl``, commit
e32b856) repairs the scan enable tree alone on extracted wires with
10% of the slew limit in hand, legalizes the changed cells among the
locked rest and routes their nets again. On the R22 top it resized 393
tree buffers and added 537, moved no other cell and left no routing
violation, and the flow's report kept +22.1 ps of setup at SS and +42.6 ps
of hold at SS, +17.6 ps at FF (the tree is constant in both timed modes).
The project's checks pass on the repaired layout (flat setup +23.5 ps at
SS, hold +5.5 ps at FF, ``rst_n`` arrival at most 0.512). A partial
sign-off run on it, each part with its own output folder, gave the
following.

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed

Slack there is +34.1 ps of setup at SS and +11.3 ps of hold at FF. The
ir check of that run stopped because the scratch build held no slice
report (``macro.report: there is no file build/signoff/slice/report.json``),
so it was not judged there. Run again alone with the slice's report in
place, it passes (``PASS  ir  2 of 2 items passed``), and drc passes on
the repaired layout (``PASS  drc  3 of 3 items passed``). The whole run on
the repaired layout was not made.

5 Not done
==========

* The B0 stepping is not built on this base (``signoff/pending``, row
  ``b0_rebuild``). R21's B0 carries neither RTL mend.
* ``make signoff`` did not run from a fresh clone. The whole runs of the
  slice and the top ran side by side in the working build, the top's
  levels check reading the slice's report of the same run.
