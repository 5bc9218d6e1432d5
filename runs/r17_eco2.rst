=====================================
R17 ECO 2 on the Routed ECO 1 Slice
=====================================

.. r17_eco2.rst -- drop mode as a gate change, attempts and state

1 Run
=====

ECO 2 was made with ``make slice-b0`` (4 threads) on the routed ECO 1 slice
of R15. The B0 RTL was synthesized with the base's script and
``flow/eco_netlist.py`` derived the gate edits from the routed ECO 1
netlist. ``flow/slice/eco.tcl`` then placed, timed and routed them.

2 Attempts
==========

The attempts are listed in the following table.

====  ==============================================  ======  ==========  =====================================
No.   RTL and derivation                              Cells   Setup, SS   Result
====  ==============================================  ======  ==========  =====================================
1     dropped candidates added to the candidate       151     -360.4 ps   routed with 0 violations; the new
      counter in the cycle of the drop                                    registers joined the chains after a
                                                                          clock gate's register (fixed: they
                                                                          now go ahead of it)
2     as 1, with the dropped count held one cycle     --      --          derivation stopped after 23 rounds
      before the counter (three more flops)                               (42 cells, 54 of 142 differing
                                                                          sinks left) for time
====  ==============================================  ======  ==========  =====================================

In attempt 1 the worst path ran from the candidate queue's ``count``
through its adders and the new subtraction of the dropped hits into the
32-bit candidate counter's increment (about 1.1 ns at SS). The sizing and
threshold step of ``flow/slice/eco.tcl`` left 30 endpoints failing, all in
the counter. Holding the dropped count for one cycle takes the adders out
of the counter's path, and the counter then counts a dropped candidate one
cycle after the drop. The B0 testbench passes all twelve runs on that RTL
in the four-state simulator, with the files of ``make b0-bench``.

The derivation of attempt 2 mended one to four differing sinks a round at
about three minutes a round on the shared machine, where attempt 1 had
taken 54 rounds in 33 minutes. It was stopped so that the sign-off run of
R16 could finish. No B0 layout, top of the B0 stepping or B0 sign-off run
exists yet, so the rows of the B0 stepping stay in ``signoff/pending``.
