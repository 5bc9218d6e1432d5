.. ============================================================================
.. interface.rst -- engine and slice ports, registers and ordering
.. ============================================================================

==========================================
Conegliano-DPI Engine Interface
==========================================

1 Engine ports
==============

The engine (``cdpi_top``) takes payload on the west edge and drives match
records from the east edge, both on ``clk``. Its register port, at the west
end of the north edge, runs on ``reg_clk``. The function behind the ports is
defined in the specification (Conegliano-DPI Prefilter Engine), cited below
by section.

The ports are listed in the following table. The external delay applies to
inputs and outputs alike, against the clock in the same row. Every input is
captured in a register next to its pin and every output is driven from one,
except ``rec_ready``, which reaches the record output registers through one
gate.

==============  ====  =====  =======  ========  ==================================================
Port            Dir   Width  Clock    Ext (ns)  Meaning
==============  ====  =====  =======  ========  ==================================================
``clk``         in    1                         core clock, 1.1 GHz (0.909 ns)
``rst_n``       in    1      clk      0.45      core reset, active low
``reg_clk``     in    1                         register port clock, 200 MHz, asynchronous to ``clk``
``reg_rst_n``   in    1      reg_clk  2.25      register side reset, active low
``scan_en``     in    1               static    1 in mode ``shift``, 0 in mode ``func``
``scan_in``     in    9      both     0.45      [7:0] ``clk`` chains, [8] ``reg_clk`` chain (2.25 ns)
``scan_out``    out   9      both     0.45      as ``scan_in``
``pl_valid``    in    1      clk      0.36      a beat is offered
``pl_ready``    out   4      clk      0.36      bit k: slice k can take a beat (registered)
``pl_data``     in    256    clk      0.36      32 payload bytes, byte 0 in bits 7:0
``pl_flow``     in    11     clk      0.36      flow ID
``pl_sof``      in    1      clk      0.36      first beat of a segment
``pl_eof``      in    1      clk      0.36      last beat of a segment
``pl_new``      in    1      clk      0.36      with ``pl_sof``: new connection, zero context
``pl_bytes``    in    5      clk      0.36      with ``pl_eof``: valid bytes in the beat minus one
``rec_valid``   out   1      clk      0.45      a record is offered
``rec_ready``   in    1      clk      0.45      the receiver takes the record
``rec_data``    out   64     clk      0.45      match record (section 4)
``reg_req``     in    1      reg_clk  2.25      four-phase request
``reg_ack``     out   1      reg_clk  2.25      four-phase acknowledge
``reg_write``   in    1      reg_clk  2.25      1 for a write, 0 for a read
``reg_addr``    in    16     reg_clk  2.25      register address (section 5)
``reg_wdata``   in    64     reg_clk  2.25      write data
``reg_rdata``   out   64     reg_clk  2.25      read data, valid with ``reg_ack``
==============  ====  =====  =======  ========  ==================================================

2 Payload port
==============

2.1 Handshake
-------------

A segment is a run of beats of one flow from ``pl_sof`` to ``pl_eof``, and a
beat with both flags is a segment of its own. The slice of a flow is fixed by
its flow ID (specification section 7.1)::

   slice = f[1:0] ^ f[3:2] ^ f[5:4] ^ f[7:6] ^ f[9:8] ^ {1'b0, f[10]}

A beat moves at a rising edge of ``clk`` at which ``pl_valid`` and
``pl_ready[slice]`` are both high. The ready bits are registered and
independent, so a beat for a busy slice holds back only that slice's beats.
A beat offered against a low ready bit is not taken, and the sender may offer
a different beat in the next cycle. Every beat but the last of a segment
carries 32 bytes. ``pl_bytes`` is read only with ``pl_eof`` and ``pl_new``
only with ``pl_sof``.

Bit k of ``pl_ready`` is high while slice k has a free input buffer beat. All
four bits are low during the context clear after a core reset and for single
cycles in which the context store needs a write slot (section 7).

2.2 Sender rules
----------------

Segments of different slices may interleave freely. Beyond that the sender
offers a beat only while the ready bit of its slice is high, never
interleaves two segments of one slice, sends no beat without ``pl_sof``
outside the open segment of its slice, and keeps a segment to 16,384 bytes
(512 beats). A beat that breaks one of the last three rules sets STATUS bit k
for its slice k. The outcome of each broken rule is given in the following
table.

========================  ==============================================================
Rule                      Outcome when broken
========================  ==============================================================
Ready bit high            The beat is not taken. Nothing is flagged or counted.
One segment a slice       A ``pl_sof`` beat that arrives while its slice has an open
                          segment ends that segment at its last byte received and starts
                          the new one. The closed segment's context is written back as
                          usual.
No stray beats            The beat is taken and dropped. It uses no input buffer beat and
                          is counted in BEATS. This covers a beat of another flow and a
                          beat while no segment of the slice is open.
Segment length            The 513th beat and every later one are flagged and still passed
                          on. Records of that segment are not defined beyond position
                          16,383.
========================  ==============================================================

3 Throughput
============

The engine sustains 24 payload bytes a cycle over its four slices while the
sender offers a beat in every cycle for some slice whose ready bit is high,
with segments of different slices interleaved so that all four slices have
work. The figure assumes that about 1% of the block lookups hit, that
``rec_ready`` is high and that the average segment is no shorter than the
floor that the tables below give for the patterns and their placement.

A slice takes one slice beat (8 bytes) a cycle, unless the beat has more
block ends than lookup lanes (five) or two block ends meet in one bank. On
random payload this gives about 1.12 cycles a slice beat, or about 7 bytes a
cycle for a slice. A flow is bound to one slice, so one flow alone runs at
that rate. In the B0 stepping block ends that meet in one bank at the same
row share the read (section 9.1).

Short segments cost throughput. Each costs a context read (unless it has
``pl_new``), a write-back and a walk of up to 24 bytes at its end (plus one
cycle for each failure link, at most 47 cycles), and a slice stops taking
beats while four of its segments wait for their write-backs to be
confirmed. The throughput model of the reference model (four lanes, random
payload, 1% of lookups hitting, no cycles of walk start-up) gives the
following rates.

=======================  =====  =====  =====  =====  =====  =====  =====  =====  =====
Average segment (bytes)  64     128    192    256    320    384    512    1024   1460
Bytes a cycle            8.4    14.1   18.2   21.4   23.6   25.2   27.0   28.1   28.2
=======================  =====  =====  =====  =====  =====  =====  =====  =====  =====

The RTL starts each walk a few cycles later than the model, so it runs
below the model at short segments, where the verifier sets the rate. The
testbench measures the RTL in the floor part of its stream run, with the
traffic listed in the following table.

=================  ============================================================
Item               Floor traffic
=================  ============================================================
flows              16 a slice, six segments each, ``pl_new`` on the first only
segment lengths    uniform over half to one and a half times the average, in
                   pairs that add up to twice the average
patterns           the 14 patterns of the testbench's workload case, 17 to 42
                   bytes long, 27 on average
placement          a pattern starts every 490 bytes of a flow's random payload,
                   the 14 in turn, the first at a random offset
windows hitting    1.00% to 1.05%
sender             a beat in every cycle, round robin over the slices whose
                   ready bit is high
``rec_ready``      high
rate               payload bytes over all four slices divided by the cycles
                   from 200 cycles after the sender starts until the first
                   slice has no beat left to send
=================  ============================================================

The rates are given in the following table. Each is the mean of the line
``FIGURE floor_bytes_per_cycle`` of the stream run (``+test=stream``) over
``+seed=1`` to ``+seed=8``, with ``+floor_bytes`` set to the average
segment.

=======================  =====  =====  =====  =====  =====  =====
Average segment (bytes)  335    360    370    384    420    460
Bytes a cycle            23.0   23.9   24.2   24.7   25.9   26.9
=======================  =====  =====  =====  =====  =====  =====

With this traffic 24 bytes a cycle hold from an average segment of 370
bytes. The stream run sends it at 370 bytes and fails below 23.64 bytes a
cycle (24 within 1.5%). Below about 500 bytes the verifier sets the rate.

The floor is stated for this traffic alone. Longer patterns and
occurrences at random positions cost the verifier more steps for each
segment, and the rate at short segments is then lower.

4 Match record port
===================

A record moves at a rising edge of ``clk`` at which ``rec_valid`` and
``rec_ready`` are both high. Once raised, ``rec_valid`` and ``rec_data``
hold until the record is taken. ``rec_ready`` may change in any cycle and
may stay low for any time. No record is lost while it is low, because the
record queue, the slices and finally ``pl_ready`` stall behind it. The port
carries at most one record a cycle, and ``rec_data`` is undefined while
``rec_valid`` is low. With ``rec_ready`` high the port carries at most four
records in five cycles.

The record format is given in the following table (specification section
5.4).

=======  ===========  ========================================================
Bits     Field        Meaning
=======  ===========  ========================================================
10:0     flow         flow ID
22:11    rule         rule ID
38:23    end          position of the last byte of the match in its segment
40:39    slice        slice that found the match
62:41    spare        zero
63       uninspected  1 only in the uninspected record of the B0 stepping
                      (section 9.2), else zero
=======  ===========  ========================================================

Every occurrence of a loaded pattern is reported once, as defined in
specification section 5.3. Records of one flow leave in segment order,
within a segment in the order of their end positions, and at one end
position in order of decreasing pattern length. Records of different slices
are merged round-robin and interleave in any order. No other order is
promised. Drop mode in the B0 stepping can leave records out and adds the
uninspected record (section 9.2).

5 Register port
===============

5.1 Handshake
-------------

The port is a four-phase handshake on ``reg_clk``:

1. The requester drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
   raises ``reg_req``. The fields must stay stable until ``reg_ack`` rises.
2. The engine performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from that edge and holds until the next
   acknowledge. After a write its value has no meaning.
3. The requester lowers ``reg_req``, and ``reg_ack`` falls at the second
   ``reg_clk`` edge after that.
4. A new request may be raised once ``reg_ack`` is low.

The requester must not lower ``reg_req`` before ``reg_ack`` rises. A top
register is acknowledged at the fifth ``reg_clk`` edge after ``reg_req``
rises and a slice address after six to eight, with ``clk`` at 1.1 GHz. A
signature bank access can wait longer (section 7). A read of ID is drawn
below, one column a ``reg_clk`` edge::

   edge         0   1   2   3   4   5   6   7   8   9
   reg_req    __/---------------------------\_____________
   reg_addr   __X===========================X_____________
   reg_ack    ______________________/---------------\_____
   reg_rdata  ======================X=====================
                                    ID value from here

Every access is idempotent, so an access that a core reset interrupts can be
performed again (section 6).

5.2 Top registers
-----------------

Address bit 15 is 0 for the top registers, which are listed in the following
table. A write to a read-only register or field is ignored, and every other
address with bit 15 at 0 reads as zero and ignores writes.

==========  =======  ========  =====================  ===============================================
Address     Name     Access    Reset                  Contents
==========  =======  ========  =====================  ===============================================
0x0000      ID       RO        0x0000_0001_4344_5049  engine identifier
0x0001      STATUS   RO, W1C   0x0000_0000_0000_0000  [3:0] sender rule broken by slice k (sticky,
                                                      write 1 to clear), [8] context clear done (RO)
0x0002      BEATS    RO        0                      64-bit count of beats taken at the payload
                                                      port since core reset, dropped beats included
0x0003      RECORDS  RO        0                      64-bit count of records taken at the record
                                                      port since core reset
0x0004      SCRATCH  RW        0                      no function
==========  =======  ========  =====================  ===============================================

STATUS bit 8 is set when the context clear ends. The port takes no request
before then, so a read always returns it set.

5.3 Slice tables
----------------

Address bit 15 is 1 for the slice tables. Bit 14 makes a write a broadcast to
all four slices, bits 13:12 select the slice for a read or a single write, and
bits 11:0 are the slice address. A read with bit 14 set reads the slice that
bits 13:12 select. The slice addresses are listed in the following table
(specification section 8.2).

============  ================  ======  =====  ====================================================
Slice addr    Table             Access  Reset  Index and contents
============  ================  ======  =====  ====================================================
0x000-0x3FF   signature banks   RW      none   [9:7] bank, [6:0] row, two entries a row
                                               (specification section 4.2)
0x400-0x5FF   transition store  RW      none   [8] way, [7:0] row, two entries a row
                                               (specification section 5.2)
0x800-0x8FF   rule table        RW      none   [7:0] row, states 2r and 2r+1
0xC00         control           RW      0      [0] drop mode (section 9.2), no effect in the
                                               base stepping, other bits read as zero
0xC01         candidates        RO      0      [31:0] candidates since core reset, dropped
                                               ones included, wrapping, [63:32] zero
other                                          read as zero, writes ignored
============  ================  ======  =====  ====================================================

Table rows read back all 64 bits as written. The tables are SRAM and are not
reset. They keep their contents through both resets, and their contents after
power-up or a scan shift are undefined.

6 Clocks, resets and test
=========================

6.1 Clocks and resets
---------------------

``clk`` runs at 1.1 GHz and ``reg_clk`` at 200 MHz, with no phase relation.
Only the port side of the register block runs on ``reg_clk``. Both resets are
active low and synchronous to their own clock, and one clock cycle low is
enough, because each is registered at the port and stretched inside. A reset
takes hold one cycle after the port samples it, and no port accepts a
transfer while the logic behind it is in reset.

What each reset does alone, in mid-traffic, is given in the following table.

===========  ===============================================  ================================================
Item         Core reset (``rst_n``) alone                     Register reset (``reg_rst_n``) alone
===========  ===============================================  ================================================
pl_*         ``pl_ready`` falls at the first ``clk`` edge     no effect
             that samples ``rst_n`` low. A beat taken at
             that edge is dropped with every beat in
             flight, and open segments are lost.
             ``pl_ready`` stays low until the context clear
             ends, 2,057 to 2,060 cycles after the first
             ``clk`` edge that samples ``rst_n`` high.
rec_*        ``rec_valid`` can stay high for up to six        no effect
             cycles after the first edge that samples
             ``rst_n`` low, because the reset reaches the
             east edge through one relay register in each
             corridor region. A record taken in those
             cycles is complete. Every record not yet taken
             is dropped.
reg_*        An access still open is performed again after    ``reg_ack`` falls at the first ``reg_clk``
             the clear and acknowledged once. An access that  edge that samples ``reg_rst_n`` low and
             the core finished just before the reset can      ``reg_rdata`` reads zero from the next edge. An
             still be acknowledged, with its data, at one of  open access is performed at most once and is
             the first three ``reg_clk`` edges after the      not acknowledged, so the requester repeats it.
             first ``clk`` edge that samples ``rst_n`` low,
             and is not repeated. A new request waits until
             the clear ends.
registers    STATUS, BEATS, RECORDS, SCRATCH, control and     no effect
             candidates are cleared.
contexts     All 2,048 contexts are cleared to zero and       no effect
             pending write-backs are lost.
tables       kept                                             kept
===========  ===============================================  ================================================

A request raised in the first ``reg_clk`` cycle after ``rst_n`` rises is
acknowledged once, after the context clear. For a top register ``reg_ack``
rises 1.897 to 1.903 us after ``rst_n`` rises, and for a slice address one
to three ``reg_clk`` cycles later (section 5.1). A request raised in the
first cycle after ``reg_rst_n`` rises is served once. Its ``reg_ack`` rises
at the 16th ``reg_clk`` edge after the first edge that samples ``reg_rst_n``
high for a top register, and at the 17th to 19th for a slice address. A
beat offered in the first cycle after ``rst_n`` rises is taken when
``pl_ready`` rises.

6.2 Scan
--------

Full scan replaces every flop. Mode ``shift`` holds ``scan_en`` at 1 and
runs ``clk`` and ``reg_clk`` at 10 ns, with an external delay of 4.0 ns on
every port. The clock gates pass the clock while
``scan_en`` is high, and the reset inputs have no effect during shift because
every flop resets through its data input.

The top has nine chains. Chain k (0 to 7) runs on ``clk`` through the top's
own segments and through chain k of slices 0 to 3 in series. Chain 8 holds the
``reg_clk`` flops alone, so no chain crosses a clock domain. In the RTL the
slices' chains run in series from ``scan_in[7:0]`` to ``scan_out[7:0]``, and
``scan_out[8]`` reads zero. The layout keeps those nets and stitches the
top's own flops behind slice 3, in a band for each chain that runs back west
to its ``scan_out`` pin.

The SRAM write enables are not blocked during shift. After a shift the tables
must be loaded again and ``rst_n`` applied to clear the context store.

7 Meeting requests
==================

Where two requests meet on one address or resource, the outcome is given in
the following table. Where the order is free, the table says so.

===============================  =====================================================================
Requests                         Outcome
===============================  =====================================================================
Table write against lookup       The access takes the signature banks in a cycle in which no lookup
                                 starts. A lookup started after the write's cycle sees the new row and
                                 one started before sees the old row. A transition or rule table
                                 access is made between two walk steps, and later steps see the new
                                 row. Section 7.1 states which beats at the payload port fall on
                                 each side.
Table write during traffic       Lookups pause for one or two cycles and walks for a few. Records
                                 follow the rows that each lookup and step saw (section 7.1). A
                                 signature access waits while the slice's lookup is held by a full
                                 candidate queue, which can last as long as ``rec_ready`` is low.
                                 A transition or rule table access does not wait for ``rec_ready``.
Counter read during traffic      BEATS, RECORDS and candidates are sampled once during the access.
                                 The value read lies between the counts at the rise of ``reg_req``
                                 and at the rise of ``reg_ack``. A candidates read counts every
                                 candidate of the beats that the slice took before its last eleven
                                 beats ahead of the rise of ``reg_req``. A STATUS flag set in the
                                 cycle of a clearing write stays set.
Context read against write-back  The slice's own pending copy wins. Reads and write confirmations
                                 reach the slice in the store's order, and a segment takes the
                                 pending copy of its flow while that write is unconfirmed. A beat that
                                 was read before the write and still waits in the slice takes the
                                 confirmed copy. Each segment starts from the context left by the
                                 previous segment of its flow, or from zero with ``pl_new``.
Store read and write together    The read goes first. A write that has waited four cycles holds all
                                 four ``pl_ready`` bits low for one cycle, which frees the store two
                                 cycles later. A lone write waits at most six cycles, and each write
                                 queued ahead of it adds one, so the last of eight waits about 13.
Write-backs of several slices    Served round-robin. Each slice's writes keep their order.
Records of several slices        Merged round-robin into the record queue, one a cycle. The order
                                 across slices is free.
Candidates against a full        The lookup holds until the candidates fit. In drop mode of the B0
candidate queue                  stepping the candidates that find no entry are dropped instead,
                                 except in a cycle that also carries a segment end, which holds as in
                                 the base (section 9.2).
Request just after a reset       Served once when the logic behind the port leaves its reset, with
                                 the delays of section 6.1.
Core reset with access open      Performed again after the clear and acknowledged once.
Register reset with access open  Performed at most once and not acknowledged. The register side takes
                                 a new request only while the core reports idle through its
                                 synchronizer, so a late acknowledge of the old access never
                                 completes a new one.
Broadcast write                  Written to all four slices and acknowledged when all four have
                                 finished. Slice k is written one cycle after slice k-1, so lookups in
                                 different slices during the write can see different rows.
===============================  =====================================================================

7.1 Table writes during traffic
-------------------------------

A table write reaches each slice that it writes as one access between two
lookups of the slice (signature banks) or between two walk steps
(transition store and rule table). Every lookup or step of the slice before
that point sees the old row and every one after it sees the new row, so a
slice changes over once, in its own lookup or walk order. A broadcast write
places the point in each slice separately.

At the ports the point is bounded by the beats of the slice, counted as
they move at the payload port. Beats that the top drops (section 2.2) are
not counted. The bounds are given in the following table, and the order is
free for the beats between them.

=============================  ===================================  ===================================
Table                          Old row                              New row
=============================  ===================================  ===================================
Signature banks                lookups of every beat that the       lookups of every beat taken after
                               slice took before its last eleven    ``reg_ack`` rises
                               beats ahead of the rise of
                               ``reg_req``
Transition store, rule table   steps for every byte of a beat that  steps for every byte of a beat
                               the slice took before its last 261   taken after ``reg_ack`` rises
                               beats ahead of the rise of
                               ``reg_req``
=============================  ===================================  ===================================

The eleven beats are the five input buffer beats and six slice beats in the
prefilter stages, which is all that a slice can hold ahead of its lookup.
The 261 beats are the 256 words of the history ring and the five input
buffer beats. A step never reads a word that the ring may overwrite, and
every beat fills at least one word. Both bounds hold while the slice is
stalled, because a stalled slice takes no more beats.

A block end is looked up with the beat that holds the last byte of the
first window that selects it. For the key block of a pattern occurrence
that byte lies inside the occurrence, so an occurrence whose bytes were all
taken after ``reg_ack`` rose is looked up in the new row. Its record also
needs the step at its last byte, which is bounded by the second row of the
table.

8 Slice partition ports
=======================

8.1 Ports
---------

Each slice (``cdpi_slice``) runs on ``clk`` alone. Its parameter ``LANES``
sets the lookup lanes, 3 to 6, set to 5 by the first synthesis. Every slice
port but ``rst_n`` is registered on both sides of the boundary, and 40% of
the period (0.36 ns) is given to the corridor outside the slice. ``rst_n``
runs from the top's reset pipeline straight to the slice's resettable
registers and is given 0.52 of the period (0.472 ns) outside the slice. The
ports are listed in the following table.

===============  ====  =====  ==========================================================
Port             Dir   Width  Meaning
===============  ====  =====  ==========================================================
``clk``          in    1      core clock
``rst_n``        in    1      reset from the top's reset pipeline, active low
``scan_en``      in    1      shift enable
``scan_in``      in    8      scan chain inputs
``scan_out``     out   8      scan chain outputs, zero in the RTL
``in_valid``     in    1      one beat, at most one a cycle
``in_data``      in    256    32 payload bytes, byte 0 in bits 7:0
``in_sof``       in    1      first beat of a segment
``in_eof``       in    1      last beat of a segment
``in_new``       in    1      with ``in_sof``: zero context
``in_bytes``     in    5      with ``in_eof``: valid bytes minus one
``in_flow``      in    11     flow ID
``in_ctx``       in    78     store copy of the context with ``in_sof``, zero with
                              ``in_new`` (specification section 3.3)
``in_done``      in    1      pulse: the store performed one context write of this slice
``in_credit``    out   1      pulse: one input buffer beat is free again
``ctx_valid``    out   1      pulse: one context write-back
``ctx_flow``     out   11     flow of the write-back
``ctx_data``     out   78     context of the write-back
``ctx_credit``   in    1      pulse: the store has taken one write-back from its queue
``rec_valid``    out   1      pulse: one match record
``rec_data``     out   64     match record with bits 40:39 zero, filled in by the top,
                              and bit 63 set only in an uninspected record (B0)
``rec_credit``   in    1      pulse: the merge has moved one record into its queue
``cfg_valid``    in    1      pulse: one table access
``cfg_write``    in    1      with ``cfg_valid``: 1 for a write
``cfg_addr``     in    12     with ``cfg_valid``: slice address (section 5.3)
``cfg_wdata``    in    64     with ``cfg_valid``: write data
``cfg_done``     out   1      pulse: the access is finished
``cfg_rdata``    out   64     with ``cfg_done``: read data
===============  ====  =====  ==========================================================

The slice takes a beat and a table access from the first cycle after
``rst_n`` rises.

8.2 Flow control
----------------

The three data streams across the slice boundary use credits. The sender holds the
initial credits after reset, spends one on each transfer and gets one back
with each credit pulse. The credits are listed in the following table.

==========  =======  ================  ================  ==============================
Stream      Credits  Sender            Credit pulse      Buffer behind the credits
==========  =======  ================  ================  ==============================
``in_*``    5        top (dispatcher)  ``in_credit``     slice input buffer, 5 beats
``ctx_*``   2        slice             ``ctx_credit``    store write-back queue, 2
``rec_*``   8        slice             ``rec_credit``    merge receive queue, 8 records
==========  =======  ================  ================  ==============================

The top filters the beats before they reach a slice. A beat without
``in_sof`` always continues the open segment, and an ``in_sof`` beat while a
segment is open ends that segment at its last byte received. Table accesses
are made one at a time, and the top sends no ``cfg_valid`` before the
``cfg_done`` of the access before it. The bounds of section 7.1 hold at the
slice's ports too, with the beats counted at ``in_valid``, ``cfg_valid`` in
place of the rise of ``reg_req`` and ``cfg_done`` in place of the rise of
``reg_ack``.

``in_done`` travels in the same register pipeline as ``in_*``, so the slice
sees context reads and write confirmations in the store's order. A first beat
without ``in_new`` that arrives after an ``in_done`` was read after that
write, and one that arrives before it was read before the write. The two
never arrive in the same cycle. Confirmations come in the order of the
slice's ``ctx_*`` writes. A write-back's ``ctx_credit`` reaches the slice
before its ``in_done``.

9 B0 stepping
=============

The B0 stepping has the same ports, registers and record format as the
base. It differs in the two ways below, which specification section 13
defines. Everything not named here is as in sections 1 to 8.

9.1 Shared bank rows
--------------------

A block end of a slice beat shares the read of the block end at the byte
offset just below it when both are still to be served and read the same row
of a signature bank (specification section 13.1). The offset of a block end
is the offset in the slice beat of the window end that emits it. A beat that
the base serves in several cycles because of that bank can therefore take
fewer. Records, their order and the registers are the same as in the base.
Only how soon ``pl_ready`` returns changes. A beat whose eight block ends
all read one row, as on a run of one byte value, takes three cycles instead
of eight, so a slice takes such padding at about 2.7 bytes a cycle instead
of one. Block ends of one row at offsets that are not neighbours are served
as in the base. On random payload the rate is that of section 3.

9.2 Drop mode
-------------

Bit 0 of the control register (slice address 0xC00) selects the drop
mode. It resets to 0 with ``rst_n``. With the bit at 0 the records and
their order are exactly those of the base. With the bit at 1 a slice whose
candidate queue is full drops candidates instead of holding its lookup, so
``pl_ready`` is held back less, and a segment that lost a candidate is
reported by an uninspected record. Which candidates are dropped depends on
timing inside the slice and is not specified. Drops occur only while a
slice's candidates arrive faster than its verifier takes them.

The uninspected record of a segment has the flow ID of the segment, rule
0, the position E of the segment's last byte as its end, the slice of the
flow, bits 62:41 at zero and bit 63 at one.

The records of one flow in drop mode keep the following rules.

1. A segment that lost a candidate has exactly one uninspected record, and
   every other segment has none.
2. The uninspected record is the last record of its segment. It follows
   every other record of the segment, those that end at E included, and
   precedes every record of the flow's next segment.
3. Every other record is one that the base sends for the same payload, in
   the base's order. No record is added or repeated.
4. A record of the base can be missing only if its occurrence overlaps a
   segment of the same flow that has an uninspected record. An occurrence
   that begins in such a segment and ends in a later one can be missing
   from the later segment's records.
5. RECORDS counts the uninspected records, and the candidates counter
   counts dropped candidates.

The bit can be changed at any time. A segment in flight loses candidates
only while the bit is 1, and a segment that lost one before a change to 0
still ends with its uninspected record.
