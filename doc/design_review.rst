======================================
Design Review of the Architecture Plan
======================================

.. design_review.rst -- review findings and their coverage

1 Result
========

The plan was reviewed once before design work, from the requirements and the
plan alone. Each finding below was shown with a failing case. The plan was
then fixed, and the specification carries the fix. The last column names the
testbench run or layout run that covers the finding.

The findings are listed in the following table.

=====  ========  =====================================  =====================================  ==========================
ID     Severity  Failing case                           Fix                                    Covered by
=====  ========  =====================================  =====================================  ==========================
DR-1   high      A 20-byte pattern at flow bytes 84 to  The verifier saves the state of a      bench ``test=span``
                 103 whose segment ends at byte 99.     walk over the segment's last bytes,
                 Its key block end (95) is found only   and a candidate early in the next
                 in the next segment, and the walk      segment continues from it
                 from byte 84 has nothing to read.      (specification section 5.3).
DR-2   high      Whole segments sent back to back to    ``pl_ready`` has one registered bit    bench ``test=stream``
                 random slices behind one shared        a slice, and interleaving segments
                 ready run near one slice's rate.       of different slices is the sender's
                                                        rule (specification section 9).
DR-3   high      Power-up contents of the context       ``pl_new`` starts from a zero          bench ``test=segments``
                 store, or a reused flow ID, restore    context, and the top clears all
                 random carry bytes and states.         2,048 words after ``rst_n`` with
                                                        ``pl_ready`` low.
DR-4   high      A run of 0x90 under a pattern whose    Beats enter the history ring on        bench ``test=flood``
                 second block is 0x90 fills the         arrival, ahead of the lookup, and a
                 candidate queue. The ring stops        walk needs at most 61 bytes past its
                 behind the lookup and the running      block end, which the input buffer
                 walk waits for a byte forever.         holds.
DR-5   high      The verifier loop needs about 1,010    The loop is built in LVT and SLVT      slice placement runs
                 ps in RVT cells against 909 ps.        cells and its three macros share one   (``runs/``)
                                                        clock branch.
DR-6   medium    A context read issued by the slice     The dispatcher reads the context       bench ``test=stream``,
                 costs about 8 cycles at every          when it takes the first beat, and the  throughput model
                 segment start.                         context travels with the payload.
DR-7   medium    A core reset during a register read    The core side captures address and     bench ``test=resets``
                 pulses the acknowledge, and a          data on the synchronized request,
                 register reset lets a late             held flops have no reset, and a
                 acknowledge complete the next access.  request is taken only while the core
                                                        reports idle.
DR-8   medium    ECO 2 emits one record a drop and      One uninspected record a segment, at   B0 stepping
                 floods the record path.                its end.
DR-9   medium    The macros and hold buffers fill a     The slice is about 175 by 120 um,      slice floorplan run
                 120 by 155 um slice to 50%.            sized from the first synthesis.
DR-10  medium    The top's grid drops about 3.4% with   2.5% at the top and 0.5% in each       first full pass
                 one feed point a bump, over a 2.0%     slice, with the top fed across each
                 share.                                 bump's width.
=====  ========  =====================================  =====================================  ==========================

2 Findings from the specification
=================================

Two faults were found while the specification was written. They change the
plan and are listed here with their cases.

=====  ========  =====================================  =====================================  ==========================
ID     Severity  Failing case                           Fix                                    Covered by
=====  ========  =====================================  =====================================  ==========================
DR-11  high      A block end in the carry (position     The end-of-segment walk covers 24      bench ``test=span``
                 -7) whose pattern starts 16 bytes      positions, not 16.
                 earlier begins at -23. A saved state
                 from the last 16 bytes misses it.
DR-12  medium    A pattern longer than the tail walk    The saved state comes from the         bench ``test=span``
                 crosses a segment end after its        running walk when that began early
                 candidate's walk began. A state from   enough, and the next segment resumes
                 a fresh 16-byte walk loses the match.  while the state's depth exceeds the
                                                        position (section 5.3).
=====  ========  =====================================  =====================================  ==========================

3 Review of the specification
=============================

The specification changed the plan (a 24-position end walk, the resume rule,
the ring bound, the walk extent in the signature entry, five lanes, a wider
slice, M7 straps along the strip), so it was reviewed again from the
requirements, the plan and the specification alone. The findings, with the
fix or the reason for none, are listed in the following table.

=====  ========  =======================================  =======================================  ==========================
ID     Severity  Failing case                             Fix or reason                            Covered by
=====  ========  =======================================  =======================================  ==========================
R-1    high      Read as 1% of byte positions (0.01       Open. A window hits when its selected    bench ``test=workload``
                 candidates a byte) with 64-byte          block end hits, and a block end is       (14 patterns of 17 to 42
                 patterns, the verifier needs more than   looked up once, so the specification     bytes)
                 one step a byte and the engine falls to  reads 1% of windows as 1% of lookups.
                 about 7 bytes a cycle.                   It now states that reading and the
                                                          pattern mix. Ending a walk once no
                                                          occurrence can still run would cut the
                                                          cost of a false hit and is not built.
R-2    high      Segments A, X, B, Y of flows 0, 5, 0,    The RTL already holds a linked slot      bench ``test=random``
                 10 in one slice: A's slot is freed at    until the linked segment has taken its
                 confirmation and taken by Y before B     state. The specification now says so
                 reads its state from it.                 (section 6.2).
R-3    medium    Five lanes were chosen by cell count,    Kept. The lane count nearest the         R01
                 and the documents disagreed on the       estimate of 24,000 cells is the rule
                 count.                                   of the first synthesis. The documents
                                                          now agree on five.
R-4    medium    The loop met with +10 ps before          The plan's rules (one clock buffer for   R06
                 placement, and the plan's rules on the   the three macros, hold delay outside
                 loop's clock and hold were dropped.      the loop) are restored. The routed
                                                          slice meets with +41 ps.
R-5    low       The end walk covers 24 positions where   None. One step a segment.                --
                 23 suffice.
R-6    low       'a' x 40 + 'Z' and a segment ending in   The bound is now stated in cycles, at    --
                 23 'a' and 'b': the end walk takes 47    most 47.
                 cycles, not 24.
R-7    low       Two slices' write-backs queued behind    The interface now states one cycle more  --
                 reads: the second waits seven cycles.    for each write queued ahead.
R-8    low       Records at end 1,400 of one segment and  Order is now stated as segment order,    bench (every run)
                 end 3 of the next.                       then end position.
R-9    low       Two of 30 key blocks share f[10:0] in    None yet. Comparing both entries of a    model (compiler)
                 about 19% of sets, so one pattern is     row would need an RTL change after the
                 rejected.                                first synthesis.
=====  ========  =======================================  =======================================  ==========================

The review also found that the specification had dropped the plan's fixes
for DR-7 (held flops without reset, the idle level's reset value), DR-8
(one uninspected record a segment, the spare cells) and DR-10 (feeding the
top across each bump's width). They are restored in sections 10, 13 and
11.3.

4 Second review of the plan
===========================

A second review worked four cases through the plan and the requirements.
Each case was then run on the design as it stands. The results are listed
in the following table.

=====  ========  =======================================  =======================================  ==========================
ID     Severity  Failing case                             Result                                   Covered by
=====  ========  =======================================  =======================================  ==========================
P-1    high      Slice 3 sends flow F's write-back, and   Already handled. A slot is held until    bench ``test=segments``
                 F's next segment reads the store before  the store's confirmation returns in the  (case ``backtoback``)
                 the write lands. If F left the pending   beat pipeline, behind every read that
                 list when it sent the write, the slice   the store served before the write, so
                 uses the stale context.                  the slice takes the slot's copy
                                                          (specification sections 6.2 and 7.2).
P-2    high      A 24-byte pattern in segments of 8, 4    Already handled. A segment shorter than  bench ``test=segments``
                 and 12 bytes with its second block at    the end walk walks again from its own    (case ``short``)
                 byte 16. A tail walk from the root over  start state, and a running walk that
                 the 4-byte segment saves the root and    began early enough is kept over the
                 loses the match.                         tail walk (section 5.3, step 3).
P-3    high      Pattern Y is the last 30 bytes of the    Fixed. The compiler accepts a pattern    bench ``test=segments``
                 40-byte pattern X. A walk resumed at     inside another, and a step reports the   (case ``nested``), model
                 X's depth 35 reports X, but Y lies only  rules on the failure chain of the state  self-test
                 on X's failure chain and is never        it enters, longest first, by output
                 reported.                                links (sections 4.3, 5.1, 5.4).
P-4    medium    Read as one hit per 100 bytes, 32-byte   Already handled for the stated reading.  bench ``test=workload``
                 walks need more than the 16.7 cycles a   A window hits when its selected block    (FIGURE window_hit_percent),
                 hit that 6 bytes a cycle a slice leave,  end hits, and about 4.5 windows select   throughput model
                 and the engine reaches about 12.5 bytes  one block end, so 1% of windows is
                 a cycle.                                 about 0.0023 candidates a byte
                                                          (section 1). The workload measures
                                                          1.07% of windows and meets 24 bytes a
                                                          cycle. At one candidate every 80 bytes
                                                          the model gives 10.3 bytes a cycle,
                                                          which stays open as R-1.
=====  ========  =======================================  =======================================  ==========================

5 Review of the revision
========================

The revision after the first full pass (sizes, supply feed and scan order
at the top) was reviewed once, from the requirements and the revised plan,
against the budgets and the rest of the plan. The findings are listed in
the following table.

=====  ========  =======================================  =======================================  ==========================
ID     Severity  Failing case                             Result                                   Covered by
=====  ========  =======================================  =======================================  ==========================
RV-1   high      The first top grid, fed at one row of    Fixed. The chip's redistribution layer   top sign-off ``ir``
                 bumps 280 um apart for each net,         lands on every M9 strap that its         (run R12)
                 dropped 24.8% (VDD) and 47.3% (VSS).     stripes of the same net cross. The feed
                 With the landings taken as ideal, a 20   from the bumps to the landings keeps
                 um stripe of one net every 50 um drops   1.0% (7 mV), the top 1.5% and each
                 about 25 mV between bumps 280 um apart,  slice 0.5%, and the integration notes
                 so the cells could see 3.6% on top of    state the landing pitch and the 1.0% as
                 the engine's own 3%.                     requirements on the chip. The top's
                                                          grid is sized again from the drop maps
                                                          (specification section 11.3), and reads
                                                          0.84% at worst.
RV-2   high      With the top's segments behind slice 3,  Not a fault. The rewired ``scan_out``    top sign-off ``equiv``,
                 ``scan_out[k]`` comes from the top's     ports are declared with the inserted     scan shift simulation
                 last flop on chain k, not from slice 3,  scan and not compared. The slices' scan
                 so its net differs from the RTL at       inputs keep the RTL's nets, and the
                 eight ports.                             scan shift simulation checks the order.
RV-3   medium    A slice port budget of 0.36 ns lets the  Fixed. The first and last flop of each   floorplan check
                 slice spend 0.522 ns inside, so          slice chain sit under their pins, which  (``scan chain ends``),
                 ``scan_in`` (0.45 ns outside) to a       lie at the two ends of the slice's       flat timing
                 slice's first scan flop can need 0.972   north edge, and the top's scan ports
                 ns, and a direct net from one slice's    sit on the north edge above slice 0.
                 ``scan_out`` to the next ``scan_in``
                 1.044 ns, against 0.882 ns.
RV-4   medium    ``LANES`` = 5 was chosen by cell count,  Kept. The requirements allow three to    ``cdpi_lookup`` alone in
                 and ECO 1 then compares ten lane pairs   six lanes, and the rule is the count     synthesis, R13,
                 instead of six, so its 120 gates may     nearest the estimate. As a gate change   ``eco1-bench``,
                 become about 200 of the 250 allowed.     the ten lane pairs then missed the cell  ``b0-padding``
                                                          and timing budgets (R13), because they
                                                          followed the rank adders in the
                                                          arbiter's loop. ECO 1 now compares only
                                                          the rows of seven pairs of neighbouring
                                                          block ends, which read the stage 4
                                                          registers alone, so the compares stay
                                                          off the rank path and no longer grow
                                                          with the lane count (about 100 cells,
                                                          specification section 13.4).
RV-5   low       The plan's slice of 175 um does not      Fixed. The specification gives the       floorplan check
                 hold its content, and four slices of     measured outline, 203.7 by 119.9 um,     (``slice channels``),
                 203.7 um with 12 um channels take 850.8  which leaves 199.2 um at the two ends    sign-off goal
                 um of the 1,050 um strip.                of the strip for the dispatcher, the     ``die_area_um2``
                                                          store, the merge and the queue.
=====  ========  =======================================  =======================================  ==========================
