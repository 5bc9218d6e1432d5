=====================================
R19 ECO 2 and the B0 Stepping
=====================================

.. r19_b0.rst -- ECO 2 on the routed ECO 1 slice, B0 at both levels

1 Run
=====

ECO 2 was made with ``make slice-b0 LAYOUT_THREADS=8`` on the routed ECO 1
slice, on the RTL of R17 attempt 2 (the dropped count held one cycle ahead
of the candidate counter). The derivation of the gate edits now judges the
trials of each round in forked workers (``--jobs``, the layout's thread
count). Its picks do not depend on the number of workers: the ECO 1 edits
came out byte for byte equal to those of R15. A round took about one minute
at eight workers, against three to four and a half minutes alone on the
same loaded machine.

2 Attempts
==========

The attempts of this run are listed in the following table. The numbering
follows R17.

====  ==============================================  ======  ==========  =====================================
No.   Derivation and layout                           Cells   Setup, SS   Result
====  ==============================================  ======  ==========  =====================================
3     edits of R17 attempt 2 carried to the end (60   298     -48.9 ps    four combinational loops (sign-off
      rounds), added cells sized and buffered before                      structure); 101 of the cells are
      routing                                                             buffers of the timing step
3a    as 3, with threshold swaps after routing        298     +10.4 ps    six swaps on the candidate counter's
                                                                          carry chain; the loops remain
4     loops barred in the derivation, no buffers      191     -11.2 ps    structure passes; setup misses on
      before routing, swaps after routing                     (hold       four ends of the counter; hold
                                                              -10.1 ps)   misses on two new registers
5     as 4, with the added cells sized and the hold   193     -4.2 ps     hold +17.0 ps at FF; setup misses
      paths buffered on the routed change                                 on three counter ends; sign-off
                                                                          equiv finds three counter bits wrong
5a    as 5, with buffers for setup on the routed      308     +14.7 ps    over the budget of 250 cells; not
      change                                                              kept
====  ==============================================  ======  ==========  =====================================

Cells are those that the change adds to the ECO 1 slice, as the flow
counts them. Setup is the flow's own report at SS after routing.

In attempt 3 the worst path ran from the held dropped count through three
added full adders into the base's carry chain of the 32-bit candidate
counter, six RVT OR gates that the change keeps. The timing step before
routing may change only the added cells, so it could not reach that chain,
and buffered the added cells instead. After routing, six of the chain's
gates took a faster threshold, which keeps their footprint, pins and wires,
and the flow's slack went from -48.9 ps to +10.4 ps.

The loops came from the derivation. A round replaces a base net with logic
built from the changed netlist, and that logic could read the replaced net
itself or its fan-out, which the moved loads then closed into a loop (two
gates fed themselves). Logic built in a round now never reads those nets.

In attempts 4 and 5 the worst path runs from the new register
``lost_held[0]`` to the candidate counter. The register is placed by a
register of its clock leaf, as new flops must join existing leaves, and
that place is far from the counter: its output carries 19.7 fF and
switches in 241 ps at SS. Sizing did not reach it, and buffering the
failing paths put in more than 100 buffers. The hold misses of attempt 4
were on two new registers whose synchronous reset is taken from ``rst_n``
near the port. Two hold buffers, added on the routed change and routed
again, closed them.

3 Sign-off of attempt 5
=======================

Sign-off was run on attempt 5 for some checks only (``--only`` with its own
output folder). The results are given in the following table.

=======================  =============================================================
Check                    Result
=======================  =============================================================
structure                pass, no loop
frozen                   pass against the base and against the ECO 1 slice; the six
                         new flops are the clock tree's only new sinks
goals                    ECO 2 alone 193 cells (at most 250), ECO 1 alone 118, B0
                         against the base 311 (at most 500)
placement, corners       pass
equiv                    fail: next states of ``candidates[29]`` to ``[31]`` differ
                         from the synthesized B0 netlist
slack                    fail: setup -5.2 ps at SS, ``rst_n`` to ``candidates[18]``;
                         hold +14.9 ps
electrical               fail: 13 pins of added cells over the 0.32 ns slew limit at
                         SS (worst 0.381 ns), and ``rst_n`` meets logic with no buffer
parasitics               fail: 9 nets (one start net, eight added) have no or partial
                         parasitics, so their routing is open or incomplete
bench, coverage,         stopped: the mutants' bench compile passed its time-out
mutants                  under load, and the run was stopped before the bench ended
=======================  =============================================================

The flow's own equivalence run (``make eq-slice-b0``) ended undecided at
its 1,200 s budget, with 152 points resting on registers without a partner,
which counts as a failure.

The top of the B0 stepping (``make top-b0``) and the project checks on B0
(``make -k checks-b0``) were run on attempt 5. Scan shift passes on every
chain of both levels, and no control output is unknown after reset. The
clock report passes. The top misses setup at SS by 122.1 ps in the flow's
report, on the path from the core reset taps to the ``rst_n`` pin of each
B0 slice, and the flat timing misses by 109.0 ps at SS on the same reset
into the candidate counter. The derivation built the new registers' reset
gates on the slice's ``rst_n`` port net, which it ranks ahead of the
buffered reset because a port is at logic level 0. That adds 27.8 fF and a
243 ps setup check to the slice view's ``rst_n`` pin, and it is also where
the hold misses of attempt 4 came from. The derivation must take the
buffered net of an input port.

ECO 1 was checked again on its layout of this run (sign-off structure,
frozen, equiv, rtl, electrical and slack): it passes, with 118 cells and
setup +31.3 ps at SS and hold +15.0 ps at FF, as in R15.

4 State
=======

B0 is not built to sign-off. The best database is attempt 5, which the
committed scripts rebuild (``make slice-b0 LAYOUT_THREADS=8``). Its open
points, each in ``signoff/pending``, are the following.

* The derivation left three bits of the candidate counter (29 to 31) wrong.
  Its random patterns rarely give a carry that runs that far while the
  dropped count is not zero, so the edited netlist matched the changed
  netlist on every pattern. A pattern set that holds the counter's low bits
  at one, or a derivation that rebuilds the counter's sum from the changed
  netlist, is the next step.
* Setup misses by 4.2 ps at SS in the flow's report, on the path from the
  held dropped count to the counter.
* The top of the B0 stepping, its sign-off runs, the project checks on B0
  and the B0 hand-off views wait for a slice that passes.
