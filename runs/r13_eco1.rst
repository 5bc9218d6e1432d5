=====================================
R13 ECO 1 on the Routed Slice
=====================================

.. r13_eco1.rst -- gate edits for shared bank rows, attempts and results

1 Run
=====

ECO 1 was made with ``make slice-eco1`` on the routed base slice of R11
(4 threads): the patched RTL was synthesized with the base's script,
``flow/eco_netlist.py`` derived the gate edits from the routed netlist and
the synthesized one, and ``flow/slice/eco.tcl`` placed and routed them with
every start cell locked. The result was signed off in part with
``signoff run signoff/slice_eco1.toml --only equiv,rtl,frozen,goals,slack``.

2 Attempts
==========

The attempts are listed in the following table. Each changed only the way
the edits were derived, never the base or the RTL patch.

====  ===========================================  ======  ==========  =====================================
No.   Edits derived by                             Cells   Setup, SS   Result
====  ===========================================  ======  ==========  =====================================
1     the changed netlist's gates for every        1,744   --          far over 250 (B0, not placed)
      differing sink, reusing base nets of equal
      value
2     substitution of base nets by the nearest     242     -444 ps     over budget in time; the first
      nets of the changed netlist, then gates                          proof found 235 registers different
      (8,192 even patterns)
3     as 2, reusing a base net only if it is not   334     -473 ps     the same 235 registers different
      later in logic levels
4     as 3, with even, sparse and dense patterns,  see 3   see 3       see section 3
      tie cells for constants, and the netlist's
      ``$`` names read
====  ===========================================  ======  ==========  =====================================

The 235 registers of attempts 2 and 3 were not an error of the change. The
netlist reader skipped a register whose name holds a ``$`` and no bracket
(``cfg_done$_SDFF_PP0_``), and the read-back path behind it then looked
constant. With that register read, 20 sinks differ between the base and
ECO 1, all in the lookup arbiter and its lane registers.

3 Results
=========

The result is listed in section 4 of the README and in ``runs/runs.rst``.

4 Cause of the timing miss
==========================

The worst path runs from ``block_left`` through the base's rank adders
(about 450 ps) into the added lane compares and the open chain to the lane
bank registers. ECO 1 compares the lanes' rows after the lane multiplexers,
which follow the ranks, so the compares sit behind the slowest part of the
arbiter's one-cycle loop. Synthesis of the whole patched slice met the
clock by its estimate only by restructuring the ranks together with the
compares, which a change of a few hundred gates on a fixed placement cannot
do. Comparing the rows of block ends before the ranks would take 28 pairs
instead of ten, about 280 cells against the 250 allowed.

5 Fix
=====

ECO 1 was narrowed after this run. A block end shares the read of the end
one offset below when both remain and give the same f[9:0], and every
other end keeps the base rule (specification section 13.1). The compares
read only ``block_print``, so only one AND with ``block_left`` and one more
term of each grant chain stage join the loop. The gate change for the
narrowed rule has not been made. The estimates from ``cdpi_lookup``
synthesized alone (specification section 13.4) are compared in the
following table.

======================================  ==========  ==========  ==========
Figure                                  Base        Ten pairs   Narrowed
======================================  ==========  ==========  ==========
cells                                   3,516       3,651       3,618
slack, ``block_left`` to ``served``     218 ps      37 ps       204 ps
worst slack, lane bank registers        -89 ps      -95 ps      -18 ps
======================================  ==========  ==========  ==========

The worst slack lies on the base's path through the ranks and the lane
multiplexers in all three, and its spread is that of synthesis alone.
