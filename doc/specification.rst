==========================================
Conegliano-DPI Prefilter Engine
==========================================

.. ruled banner
.. specification.rst  -- engine specification, floorplan and clocking

1 Design
========

The Conegliano-DPI engine finds byte patterns in reassembled TCP payload for
a 200G network security processor. One engine serves one direction. It is a
hardened block in ASAP7 at 1.1 GHz with a top level (``cdpi_top``) and four
identical slice partitions (``cdpi_slice``, instances ``u_slice0`` to
``u_slice3``).

The top takes 256-bit payload beats on a valid/ready port, assigns each flow
to a fixed slice, restores the flow's context from a 2,048-flow context store
and drives the payload east to the slices. Each slice cuts its payload into
content-defined blocks by winnowing, fingerprints the block ends, looks them
up in eight signature banks and queues the hits for a byte-serial
Aho-Corasick verifier. The verifier rereads the payload from a history ring
and emits 64-bit match records, which the top merges into one record queue
and drives out on the east edge. A four-phase register port on its own clock
loads all tables.

The engine sustains 24 payload bytes a cycle (26.4 GB/s) over the four slices
when 1% of the windows hit and the sender keeps to the rules of section 9.
A window hits when the block end that it selects hits. Consecutive windows
often select the same block end, and a block end is looked up once, so 1%
of the windows hitting is 1% of the block lookups hitting (about 0.0023
candidates a byte), not 1% of the byte positions. The figure is measured
on the sustained workload of the testbench, whose 14 patterns are 17 to 42
bytes long. Shorter segments and other patterns or placements can lower it
(Conegliano-DPI Engine Interface, section 3), and longer patterns lengthen
every walk (section 5.3).

The engine is delivered in two steppings. The B0 stepping is the base with
two late changes (section 13): lanes that read one row of a bank share the
read, and a drop mode in which a full candidate queue drops candidates
instead of stalling the slice. Sections 3 to 12 describe the base.

2 Terms
=======

The following terms are used throughout.

=================  ==========================================================
Term               Meaning
=================  ==========================================================
segment            beats of one flow from ``pl_sof`` to ``pl_eof``
position           byte index inside a segment, from 0; the eight carry
                   bytes of the previous segment are positions -8 to -1
slice beat         64 bits (eight bytes) of payload inside a slice
window end         a position i at which the winnowing window [i-7, i] closes
block end          a position selected by some window
candidate          a block end whose fingerprint hits a signature entry
walk               the verifier's pass over consecutive positions
=================  ==========================================================

3 Winnowing
===========

3.1 Two-byte hash
-----------------

Every position i has a 12-bit hash of the byte pair that ends there, with
a = byte(i-1) and c = byte(i)::

   h(i) = ((a << 4) ^ c ^ (c << 8) ^ (a >> 2) ^ (c << 5)) & 0xFFF

The hash of a pair of zero bytes is zero.

3.2 Selection
-------------

The window that ends at position i holds h(i-7) to h(i) (w = 8). It selects
the rightmost position of its minimum hash, sel(i). Because sel(i) never
decreases from one window to the next, block ends are found in order. A
window whose selection differs from that of the window before it emits one
block end at sel(i), and its block is the bytes after sel(i-1) up to and
including sel(i). A block is therefore 1 to 8 bytes long.

Windows are evaluated for every position of a segment, from 0 to the last
position E. A block end may lie in the carry (positions -7 to -1) when the
previous segment left it undecided.

3.3 Segment context
-------------------

A flow's context is 78 bits. It holds the carry (the flow's last eight
bytes, which reach into older segments when the last one was shorter), the offset of the last block end before the segment end,
and the verifier's saved state. The carry restores h(-7) to h(-1) and the
offset restores sel(-1) = -1 - offset, so that block ends and fingerprints
of a flow do not depend on where its segments were cut.

The context is laid out as follows.

=========  =====  ============================================================
Bits       Field  Meaning
=========  =====  ============================================================
63:0       carry  byte at position E-7+k in bits 8k+7:8k
72:64      state  verifier state after the segment end
73         walk   the state field is valid
76:74      off    E - sel(E), 0 to 7
77         --     zero
=========  =====  ============================================================

A zero context (``pl_new``, or a flow never seen since reset) is eight zero
bytes with offset 0, so the first window that can emit a block end inside
a new flow is the one ending at position 7, unless payload hashes are zero.

4 Fingerprints and signature entries
====================================

4.1 Fingerprint
---------------

The fingerprint of a block of n bytes that ends at position q is 27 bits::

   E(x)  = x ^ (x << 9) ^ (x << 19)                  (27 bits)
   f     = (0x13A5C7 * n)  ^  XOR over j = 0 .. n-1 of rotl27(E(byte(q-j)), (7*j) % 27)

Here rotl27 rotates a 27-bit value left. The fingerprint is split into the
bank f[2:0], the row f[9:3], the entry in the row f[10] and the tag f[26:11].

4.2 Signature banks
-------------------

Each slice has eight banks of 128 rows of 64 bits. Entry 0 of a row is bits
31:0 and entry 1 is bits 63:32. An entry is laid out as follows.

=======  ======  ==============================================================
Bits     Field   Meaning
=======  ======  ==============================================================
31       valid   the entry is loaded
30:15    tag     f[26:11]
14:9     ahead   how far past the block end the walk must run, 0 to 61
8:0      --      zero
=======  ======  ==============================================================

A lookup hits when the entry is valid and its tag equals the block's tag.
The requirements call the second field the verifier start state. In this
engine it is the walk extent: every walk enters the automaton at the root,
16 bytes before the block end, because a walk that started inside the
automaton would accept the bytes before the block without checking them.

4.3 Patterns
------------

A pattern is stored under its second block. The compiler computes the
pattern's own windows (those that lie wholly inside it, ending at pattern
offsets 8 to L-1) and their distinct selections e1 < e2 < ... . Wherever
the pattern occurs, these positions are block ends and no other block end
lies between e1 and the last of them, whatever bytes surround it, so the
block (e1, e2] is always formed. The first block depends on the byte before
the pattern and is never used.

The compiler accepts patterns of 17 to 64 bytes. A pattern of 17 bytes has
two disjoint windows of its own and so always two distinct selections. A
pattern may be a substring of another. The compiler rejects a pattern equal
to a loaded one, a pattern whose entry is taken by a different tag, and a
pattern set that
needs more than 512 states or cannot place a transition (section 5.2). For
a pattern of length L the entry's ahead field is at least L - 1 - e2.

5 Verifier
==========

5.1 Automaton
-------------

The verifier runs one Aho-Corasick automaton of up to 512 states. State 0
is the root. One step reads the transitions of the current state S for the
current byte c:

* a stored transition (S, c) moves to its next state and consumes c,
* otherwise, at the root, the automaton stays at the root and consumes c,
* otherwise it moves to fail(S) and does not consume c (one more cycle).

When a step consumes the byte at position t and enters a state S, the
verifier reports, with end offset t, the rule of S if S has its output flag
set, and then the rule of every other reporting state on the failure chain
of S, in order of decreasing depth. Every state on that chain stands for a
suffix of the string of S, so a pattern that lies inside another is found
at its own last byte while the walk follows the longer one. The next step
waits for these reports.

The chain is walked by output links, so that no more than one state
without a rule is visited between two reports. From a state P whose chain flag is set, the walk goes to fail(P) if
P reports, and to its output link otherwise. The output link is the deepest
reporting state on the failure chain of P, and it is stored in place of the
rule ID of a state that does not report. The chain holds the next step for
one cycle and one more for each state visited.

5.2 Transition store and rule table
-----------------------------------

The transition store has two ways of 256 rows of 64 bits, two entries a
row. A transition (S, c) lies in row H0(S, c) of way 0 or row H1(S, c) of
way 1, in either entry::

   H0(S, c) = (S[7:0] ^ c ^ (S[8] << 7)) & 0xFF
   H1(S, c) = rotl8(c, 3) ^ S[8:1] ^ S[0]

============  ========  ========================================================
Bits          Field     Meaning
============  ========  ========================================================
31            valid     the entry is loaded
30:22         state     from-state S
21:14         byte      input byte c
13:5          next      next state
4             chain     the next state's chain flag
3:0           --        zero
============  ========  ========================================================

The rule table has 256 rows of 64 bits. Row r holds state 2r in bits 31:0
and state 2r+1 in bits 63:32.

============  ========  ========================================================
Bits          Field     Meaning
============  ========  ========================================================
8:0           fail      failure link
9             out       the state reports a rule
21:10         rule      rule ID, or the output link in bits 18:10 when out
                        is zero
27:22         depth     length of the state's string, held at 63 above
28            chain     another reporting state lies on the failure chain
31:29         --        zero
============  ========  ========================================================

5.3 Walks
---------

A candidate at block end q asks for the positions from q - 16 to q + ahead
to be walked without a gap, starting at the root no later than q - 16. A
pattern occurrence that starts at s has its key block end at q = s + e2 with
e2 at most 16, so the walk sees the whole occurrence. The verifier serves a
segment's candidates in order and keeps one position p (the next byte to
walk) and one state S:

1. At the segment start, p = 0 and S is the saved state if the walk flag is
   set, else the root. While depth(S) > p (an occurrence that began in the
   previous segment may still be running), the verifier walks on.
2. For each candidate, if q - 16 > p, the walk restarts at the root at
   position q - 16. It then walks until p passes min(q + ahead, E).
3. At the segment end the saved state must come from a walk that covers
   position E - 23 (or the segment start, if E < 23) without a gap from a
   root start or from the segment-start state. If the running walk began at
   or before that position and p > E - 23, it continues to E. Otherwise a
   new walk starts at the root at E - 23 (from the segment-start state at
   position 0 if E < 23) and runs to E, so a walk that stopped at or before
   E - 23 is not continued. Reports are suppressed at positions that this
   segment has walked before. A segment without candidates near its end
   therefore costs at most 24 consumed bytes, whatever its length, plus one
   cycle for each failure link (at most 47 cycles) and the cycles of the
   output chains met (section 5.1).
4. The state after E is written back with the walk flag set.

Each position of a segment reports at most once, so each occurrence of a
loaded pattern is reported exactly once: by the walk of its own candidate if
it ends in the segment of that candidate, or by the resumed walk of the next
segment. A block end inside the carry lies at -7 or later, so its walk
reaches back to -23 at most, which is why the end-of-segment walk covers 24
positions (the plan estimated 16). A walk never reads a byte of an earlier
segment, and no walk runs more than 16 + 61 positions past a restart.

While the verifier has no candidate of its segment to serve, the prefilter
reports the lowest block end q that a later candidate of the same segment can
still have (the bound). Every later walk starts at or after bound - 16, so
the history ring may overwrite everything before that. Without this a
segment longer than the ring, with no candidate, would stop the slice.

5.4 Match record
----------------

The match record is 64 bits.

=========  ============  ======================================================
Bits       Field         Meaning
=========  ============  ======================================================
10:0       flow          flow ID
22:11      rule          rule ID
38:23      end           position of the last byte of the match
40:39      slice         slice that found it
62:41      --            zero
63         uninspected   zero in the base stepping, set only in the
                         uninspected record of the B0 stepping (section 13.3)
=========  ============  ======================================================

Records of one flow leave in segment order, within a segment in the order
of their end positions, and at one end position in order of decreasing
pattern length. Records of different slices interleave in any order.

6 Slice
=======

6.1 Data path
-------------

The slice takes 256-bit beats into a five-beat input buffer. Every beat is
written into the history ring as soon as it arrives (two 64-bit words a
cycle), ahead of the lookup. A segment starts at a fresh ring word, so
position p lies in ring word base + p/8. The ring holds 256 words (2 KB) in
two ``fakeregfile_128x64`` macros, even words in one and odd words in the
other. The writer never overwrites a word that the verifier may still read,
which is every word from position p - 24 of the verifier's segment on, or
from max(p - 24, bound - 40) on while the verifier waits for a candidate
(section 5.3). The prefilter takes a word only after it is in the ring, so
every byte before the bound is written.

The hash and winnow stage takes one slice beat a cycle. Each beat has eight
window ends and so up to eight block ends. The lookup serves up to ``LANES``
block ends a cycle (5, section 11.1) in offset order. A block end that would meet
a bank already taken in that cycle waits, with all later block ends, for the
next cycle. A beat therefore takes one cycle unless it has more block ends
than lanes or two of them meet in one bank. Hits enter an eight-entry
candidate queue in order, followed by a segment-end marker. A compare
result whose hits and marker do not all fit in the free entries holds the
lookup until they do. The B0 stepping changes both of these rules (sections
13.1 and 13.2).

6.2 Pending contexts
--------------------

A segment holds one of four pending slots from its first beat until the
top confirms the write-back of its context. A new segment whose flow holds
a pending slot takes its context from that slot (the carry and offset when
the prefilter reaches it, the state when the verifier reaches it), never
from the copy that came from the store. A segment with ``pl_new`` takes a
zero context. A new segment links to the youngest slot of its flow. A slot
is freed only when its write-back is confirmed and the segment linked to it,
if any, has taken its state, so the link never reads a slot that another
segment holds. The slice stops taking beats while all four slots are held.

6.3 Control registers
---------------------

The slice has a control register and a candidate counter. Bit 0 of the
control register selects the drop mode of the B0 stepping (section 13.2).
It resets to 0 with ``rst_n`` and has no effect in the base stepping. The
counter counts every candidate, in both steppings and in drop mode too.

7 Top
=====

7.1 Dispatcher
--------------

The slice of a flow is the XOR of the flow ID's bit pairs::

   slice = f[1:0] ^ f[3:2] ^ f[5:4] ^ f[7:6] ^ f[9:8] ^ {1'b0, f[10]}

A beat moves when ``pl_valid`` and ``pl_ready[slice]`` are both high.
``pl_ready[k]`` is registered and is high when slice k has a free input
buffer beat (credit). The dispatcher registers the beat at the west edge,
reads the flow's context for a first beat without ``pl_new`` and sends the
beat east with the context.

7.2 Context store
-----------------

The store holds 2,048 words of 78 bits in two ``fakeram7_2048x39`` macros
(bits 38:0 and 77:39) and performs one access a cycle. After ``rst_n`` it
writes zero to every word, with ``pl_ready`` low, in 2,048 cycles. Reads have
priority. A write-back that has waited four cycles takes the store by
holding ``pl_ready`` low for one cycle. The confirmation of a write travels
to its slice in the same pipeline as the beats, so a slice sees reads and
write confirmations in the order in which the store served them.

7.3 Record merge
----------------

The top merges the slices' records round-robin into a 128-entry queue in a
``fakeregfile_128x64`` and drives them from output registers at the east
edge. ``rec_valid`` and ``rec_data`` hold until ``rec_ready``.

8 Registers
===========

The register space is 16-bit addressed with 64-bit data. Address bit 15
selects the slice tables; below it lie the top registers.

8.1 Top registers
-----------------

============  =========  =========  ==================================================
Address       Name       Access     Contents
============  =========  =========  ==================================================
0x0000        ID         RO         0x0000_0001_4344_5049
0x0001        STATUS     RO, W1C    [3:0] sender rule broken by slice k (sticky),
                                    [8] context clear done
0x0002        BEATS      RO         payload beats taken since reset
0x0003        RECORDS    RO         match records sent since reset
0x0004        SCRATCH    RW         no function
other         --         --         read as zero, writes ignored
============  =========  =========  ==================================================

8.2 Slice tables
----------------

For ``reg_addr[15]`` = 1, bit 14 broadcasts a write to all four slices,
bits 13:12 select the slice for a read or a single write, and bits 11:0 are
the slice address.

============  =====================  ======================================
Slice addr    Table                  Index
============  =====================  ======================================
0x000-0x3FF   signature banks        [9:7] bank, [6:0] row
0x400-0x5FF   transition store       [8] way, [7:0] row
0x800-0x8FF   rule table             [7:0] row
0xC00         control                [0] drop mode (section 13.2)
0xC01         candidates             RO, candidates since reset
============  =====================  ======================================

Other slice addresses read as zero and ignore writes. A table write is
applied between two lookups: a lookup issued after the write's cycle sees
the new row, one issued before sees the old row.

9 Sender rules and throughput
=============================

The sender offers a beat only for a slice whose ready bit is high, never
interleaves two segments of one slice, keeps segments to at most 16,384
bytes, and sets ``pl_bytes`` only on the last beat. It keeps all four slices
busy by interleaving segments of different slices; one flow alone runs at
one slice's rate.

A broken rule is flagged in STATUS. A beat without ``pl_sof`` that does not
continue the slice's open segment (another flow, or no open segment) is
taken and dropped. A first beat that arrives while the slice's segment is
still open ends that segment at its last byte and starts the new one.

10 Clocks and resets
====================

The core clock ``clk`` runs at 1.1 GHz (0.909 ns). ``reg_clk`` runs at
200 MHz and is asynchronous to ``clk``. Both resets are active low and
synchronous to their clock at the port. Every flop resets synchronously.

A core reset (``rst_n``) clears the pipelines, drops records in flight and
clears the context store. Tables in SRAM keep their contents. ``pl_ready``
stays low and the register port takes no new request until the clear is
done. A register access that is still open at a core reset is performed
again after the clear and acknowledged once. Every register access is
idempotent, so the repeat is harmless. A register reset (``reg_rst_n``) alone ends the register
side's handshake. A late acknowledge of the old access never completes a
new request, because the register side takes a request only while the
core reports idle through its synchronizer. The held address, data and read
data flops of the crossing have no reset, and the synchronized core-idle
level resets to busy on both sides.

11 Size and floorplan
=====================

11.1 Slice
----------

The slice was sized from its first synthesis at full size. With four lanes
it had 23,770 cells and with five 24,216, so ``LANES`` is 5, the count nearest
the estimate of 24,000 cells a slice. The content at routing is derived in
the following table.

======================================================================================  ==========
Item                                                                                    Area (um2)
======================================================================================  ==========
13 macros (8 ``fakeram7_128x64``, 3 ``fakeram_256x64``, 2 ``fakeregfile_128x64``)          5,557.7
cells of the five-lane synthesis                                                           3,807.4
scan flops, 6,114 flops at 0.0729 um2 more each                                              445.7
growth from synthesis to routing, 16%                                                        680.5
hold buffers, five on each of 966 SRAM inputs                                                422.5
total                                                                                     10,913.8
======================================================================================  ==========

At 46% this needs a core of 23,726 um2. The core is 436 rows (117.72 um)
tall, so it is 201.6 um wide, with a 1.08 um margin to a die of 203.7 by
119.9 um. The plan's 175 um did not hold this content. The eight banks stand
in two columns of four that face each other across a 30 um crossbar channel
(the west column is MY). The ring, rule table and second ring macro form a
column with their pins facing east into a 25 um verifier channel, and the two
transition ways stand at the east edge facing west. Every pin of the slice
is on its north edge.

11.2 Top
--------

The strip is 1,050 by 175 um (6:1). Its height follows from the context store
macro (166.6 um tall) and its margins. The two store macros stand side by
side at the west end, facing each other, with the dispatcher and the register
block north of them. The four slices follow in a row on the south edge from
x = 110 um, 4 x 203.7 um with three channels of 11.9 um, so the row ends near
x = 961 um. The record queue stands east of slice 3 and the output registers
at the east edge. The 54 um north of the slices is the corridor for the
east-west buses, with one register stage placed over each slice.

The top synthesizes to 18,379 cells, of which 7,570 are registers and four
are the slices. The plan's estimate of 12,000 left out the corridor
registers, which carry every slice port one stage on each side of the
boundary, and the context and record pipelines that cross the strip. The
planned top is therefore about 19,000 cells and the engine about 116,000.
The content is derived by group in the following table, which
``flow/top_content.py`` writes from the synthesized netlist. A register
belongs to the group of its instance name, and every other cell to the
group of the nearest register that it feeds, or to the corridor where it
feeds a slice input directly. The store and queue macros are counted in
their pipelines. Synthesis buffers one input. The layout adds a buffer at
every other input and hold buffers, which are not in this count.

======================  ======  ==========
Group                   Cells   Registers
======================  ======  ==========
input buffers                1           0
corridor                 6,850       3,360
payload dispatcher       2,302       1,035
context store pipeline   2,292         845
record merge and queue   5,044       1,798
register block           1,694         509
reset synchronizers         57          23
output buffers             135           0
total                   18,375       7,570
======================  ======  ==========

11.3 Layers and power
---------------------

The slices route M2 to M6 and carry their own grid on M1 to M6 with pins on
M6. The top routes up to M7, and its M8 and M9 carry supply only. M7 straps
run along the whole strip, because M6 and M8 both run east to west and the
top's own rows reach M8 only through M7. The slice's M5 straps are 0.312 um
wide, so that each crossing with the memories' M4 rails holds a row of five
cuts. At 0.216 um the kit's wide-strap via fills the rail's whole height on
M4, which breaks the M4 width rule.

The static drop of 3% of the supply runs from the chip's bumps to the
cells. It is shared as 1.0% for the chip's feed from the bumps to the
engine, 1.5% for the top and 0.5% for each slice, because the drops add.
The chip's redistribution layer carries VDD and VSS in east-to-west stripes
20 um wide that alternate every 25 um, so each net has a stripe every
50 um. Each stripe lands on every M9 strap of its net that it crosses, and
these landings are the top's feed points. The stripes and the feed's share
are requirements on the chip (Conegliano-DPI Engine Integration Notes,
section 8).

The top's grid is sized from the drop and current maps of the sign-off drop
analysis at the workload's 333 mW, of which the slices draw 295 mW. That
analysis feeds a hardened block at the middle of each of its supply pins,
so the 105 mA of a slice on each net enters at 22 points on the slice's
centre line. With landings every 50 um along each M9 strap, a quarter of M9
for each net (1.6 ohm a square) drops about 2 mV between landings under a
slice, where the first grid's 1.6 um straps every 50 um (12.5 ohm a square)
drop about 17 mV in the same estimate. M8 and M9 straps may be at most 2 um
wide, so a quarter of each layer takes a strap of each net every 8 um. The
current of a slice then still crosses to its centre line along its 0.288 um
M6 pins, at 1.3 ohm a micron, so the slices get M7 joins of their own, 2.7
um apart for each net, and one pair of them straddles the centre line. A
memory is fed through its M4 pins, which the top's M5 straps 5.4 um apart
cross only once to four times each, so every memory gets M5 straps of its
own. The grid is listed in the following table.

=========  ==========  ===========  ========  =====================================
Layer      Strap (um)  Pitch each   Share     Where
                       net (um)     each net
=========  ==========  ===========  ========  =====================================
M5         0.12        1.08         11%       over each memory
M7         0.544       10.8         5%        whole strip, outside the slices
M7         0.544       2.7          20%       over each slice, a pair on its centre
                                              line
M8         2.0         8.0          25%       whole strip
M9         2.0         8.0          25%       whole strip
=========  ==========  ===========  ========  =====================================

The top's straps stop 0.5 um above each slice, not at its 1.08 um keep-out,
because the ground rail of the first row north of a slice lies 1.06 um
above it, and its vias to M5 must land inside the M5 straps.

12 Timing budgets
=================

Setup is checked at SS (0.63 V, 100 C) and hold at FF as well, with 27 ps of
setup and 8 ps of hold uncertainty and 5% OCV. The verifier loop has the
following budget, counted from the SS Liberty.

==================================================  ==========
Item                                                Time (ps)
==================================================  ==========
period                                              909
SRAM read (218 ps with 10% on the typical view)     240
wire                                                60
SRAM setup                                          55
uncertainty                                         27
OCV, 5% of the rest of the path                     about 30
left for the ten cells of the loop                  about 497
==================================================  ==========

Ten cells take about 600 ps in RVT, 460 ps in LVT and 380 ps in SLVT, so the
loop is built from LVT and SLVT cells. The three macros of the loop share one
clock buffer, so skew between them stays within a few picoseconds (0.2 ps in
the first routed slice). Hold delay for their address pins belongs on the
byte and start-state branches before they join the loop, never inside it.
The first routed slice has not yet been checked for buffers inside the
loop. Synthesized alone with all three
flavours, the verifier met the loop with +10 ps before placement, with
6% SLVT cells.

Every slice input and output but ``rst_n`` is registered at the slice
boundary. The slice constraints give each of them 40% of the period outside
the slice and load each output with 15 fF, the top wire from a slice pin
into the corridor. ``rst_n`` runs from the top's reset pipeline straight to
the slice's resettable registers. The top's reset tree delivers it to the
latest slice about 0.51 of a period after the mean clock arrival, so the
slice constraints give it 0.52 of the period (0.472 ns) outside the slice.
The project's clock report holds the top's arrival at every slice to that
budget. At
the top the ports follow the external delays of the requirements, counted
from the mean clock arrival at the port registers.

13 B0 stepping
==============

Both changes of the B0 stepping are made on the routed base slice. The
base keeps two areas of rows at 30% density (10.8 by 2.16 um each), one at
the north mouth of the crossbar next to the lookup arbiter and one east of
the banks next to the candidate queue. It holds no spare cells. Each change
adds its gates as new cells, placed next to the cells that they connect to,
and the gates that it leaves without loads stay in place as spares. A new
register becomes a scan flop on the clock leaf of a base register behind
the same clock gate and follows that register on its scan chain. The
drop mode bit is reached over the table-load bus, so no pin changes, and
the match record has the uninspected bit. Both changes lie inside the
slice, and the top's own netlist and layout are the same in both
steppings.

The base RTL in ``rtl/`` stays as frozen (section 14). Each change is a
unified patch in ``eco/``, which make applies to a copy of ``rtl/``. A patch
must apply without offset or fuzz. The patches are listed in the following
table.

=================  ========================  =================================  ====================
Patch              Change                    Files                              Applies to
=================  ========================  =================================  ====================
``eco1.patch``     shared bank rows (13.1)   ``cdpi_lookup.sv``                 ``rtl/``
``eco2.patch``     drop mode (13.2, 13.3)    ``cdpi_slice.sv``,                 ``rtl/`` with
                                             ``cdpi_prefilter.sv``,             ``eco1.patch``
                                             ``cdpi_candq.sv``,
                                             ``cdpi_verifier.sv``,
                                             ``cdpi_walk_ctrl.sv``,
                                             ``cdpi_record_queue.sv``
=================  ========================  =================================  ====================

The make targets of the B0 stepping are listed in the following table.

==================  ============================================================
Target              Result
==================  ============================================================
``eco1-rtl``        ``build/eco1/rtl``, the base with ECO 1 alone
``b0-rtl``          ``build/b0/rtl``, the B0 stepping
``b0-tb``           ``build/b0/tb``, the B0 testbench, the testbench of ``tb/``
                    with ``eco/b0_tb.patch``
``eco-lint``        both copies linted as ``rtl-lint`` lints the base
``eco1-bench``      the testbench of ``tb/`` on the ECO 1 copy
``b0-base-bench``   the testbench of ``tb/`` on the B0 copy
``b0-bench``        the B0 testbench on the B0 copy, with the runs of
                    ``designs/b0.json``
``b0-padding``      the padding figures of the B0 testbench on the base RTL and
                    on the B0 copy
==================  ============================================================

13.1 Shared bank rows
---------------------

ECO 1 changes the lane rule of section 6.1 and nothing else. The remaining
block ends of a beat are still served in offset order, and lane k takes the
k-th of them. A remaining block end at byte offset k (1 to 7), the offset in
the slice beat of the window end that emits it, shares the read of the block
end at offset k - 1 when that end also remains and both fingerprints give
the same bank and row (equal f[9:0]). Each of them takes its own entry
(f[10]) from the row. Every other end keeps the base rule. An end that meets
a bank read by an earlier remaining end of the cycle waits, and so do all
later ends.

The rule never lets two lanes of one cycle read different rows of one bank.
The grant chain only closes, so every remaining end ahead of a granted end
is granted too. A granted end either is the first remaining end of its bank
in the cycle, or it shares, and then it equals the granted end one offset
below, to which the same applies. The granted ends of a bank are therefore
one run of neighbouring offsets with equal f[9:0], and the chain closes at
the first end that meets a taken bank without sharing. The crossbar ORs the
bank bits and rows of all lanes on a bank as in the base, and the rows are
then one row.

A beat finishes, and the stages before the lookup advance, in a cycle that
starts with its remaining block ends fitting the lanes in distinct banks,
as in the base. This test stays off the shared-row compares, because it
drives every clock gate of the front end. A beat whose last block ends
share a row is therefore served completely in one cycle and finishes in the
next, in which it uses no lane.

A run of one byte value makes every position a block end of one byte with
one fingerprint, so all eight block ends of a beat read the same row at
neighbouring offsets. Such a beat takes eight cycles in the base and three
in B0 (five lanes, then three, then the finishing cycle). Ends of one row at
offsets that are not neighbours are served as in the base. The figures of
the throughput model (``python3 -m cdpi_model.throughput --padding --lanes
5``, random payload with runs of zero bytes of 64 to 1,024 bytes) are given
in the following table, as bytes a cycle over four slices from the slice
beat rate alone.

=================  ===========  ===========  ===========  ===========  ===========
Padding share      0%           10%          25%          50%          90%
Base               28.4         17.8         11.3         7.0          4.4
B0                 28.4         24.4         20.1         15.5         11.4
=================  ===========  ===========  ===========  ===========  ===========

Records, their order and every register are unchanged. At the ports ECO 1
changes only how soon ``pl_ready`` returns.

13.2 Drop mode
--------------

Bit 0 of the slice control register (slice address 0xC00) selects the drop
mode. It resets to 0 with ``rst_n``, reads back as written and is written
by a single or a broadcast write. With the bit at 0 the slice behaves
exactly as with ECO 1 alone.

With the bit at 1, a compare result whose hits do not all fit in the free
entries of the candidate queue no longer holds the lookup. Its hits enter
the queue in window order while entries are free, and the rest are dropped.
A result that holds a segment-end marker is not cut. It waits for room for
all its entries as in the base, so no marker is ever dropped and the slice
can still stall in the cycles before a segment ends. The bit is read in
every cycle, so a segment in flight while it changes can lose candidates
only after the change to 1 and none after the change to 0. Dropped
candidates are counted in the candidate counter, one cycle after they are
dropped, because their count is held in a register of its own ahead of the
counter's adder.
The candidates that enter the queue are still counted one a cycle as in
the base. A flood can give more than one candidate a cycle for as long as
it lasts, so the number that a result loses is added in one step and never
waits for a count of one a cycle.

A dropped candidate is not walked, and the occurrences that its walk would
have reported can be missing. Only occurrences that overlap the segment
that lost the candidate are at risk. This includes an occurrence that
begins in that segment and ends in a later segment of the flow, because
the state saved at the segment end comes from the walks that did run. The
carry and offset of the saved context are as in the base. Drops never add,
repeat or reorder a record, and an occurrence that does not overlap a
segment with a drop is reported as in the base.

The first drop in a segment sets a flag in the candidate queue. The
segment's end marker takes the flag into the queue, in the field that
holds a candidate's ahead value, and clears it. At that segment's end the
verifier emits one uninspected record (section 13.3). A flood of drops
therefore costs one record a segment (review finding DR-8). Drops occur
when candidates arrive faster than the verifier takes them, as on a run of
a byte value that is the second block of a loaded pattern (DR-4). The
throughput model with five lanes and drop mode (``python3 -m
cdpi_model.throughput --lanes 5 --b0``) drops 2 to 4 candidates in 256 KB
of the sustained workload at average segments of 256 to 512 bytes and none
at other lengths. With one occurrence every 80 bytes it drops about 1,600
of about 2,600 candidates and carries 22.9 bytes a cycle at 1,024-byte
segments, where the base carries 10.3.

13.3 Uninspected record
-----------------------

A segment that lost one or more candidates has exactly one uninspected
record. Its fields are given in the following table.

=========  ============  ======================================================
Bits       Field         Value
=========  ============  ======================================================
10:0       flow          flow ID of the segment
22:11      rule          zero
38:23      end           E, the position of the segment's last byte
40:39      slice         slice of the flow
62:41      --            zero
63         uninspected   one
=========  ============  ======================================================

It is the last record of its segment. It leaves after every other record of
the segment, those that end at E included, and before every record of the
flow's next segment. The verifier emits it once the segment's walks, its
tail walk and its output chains are done and its own record queue is empty.
The segment's context write-back waits until the record is in the
verifier's record queue, not until it leaves the slice, so at the slice's
ports ``ctx_valid`` can come before the record's ``rec_valid``. A record
with rule 0 and bit 63 at 0 is an ordinary match of rule 0. The uninspected
record is counted in RECORDS like any other.

13.4 Size and timing
--------------------

Each change may add or move at most 250 cells in the slice. The figures
below are estimates from synthesis before layout, with the libraries and settings of
``make synth-slice`` and five lanes. Synthesis of the whole slice
(``make synth-slice``, ``make build/slice-eco1/synth/synth.v`` and ``make
build/slice-b0/synth/synth.v``) is given in the following table.

=======================  ==========  ==========  ==========
Slice                    Base        ECO 1       B0
=======================  ==========  ==========  ==========
cells                    24,902      25,198      25,498
registers                6,486       6,486       6,492
SLVT share               3.2%        2.9%        4.3%
clock margin estimated   2 ps        0 ps        5 ps
=======================  ==========  ==========  ==========

Whole syntheses of nearly equal RTL differ by up to a few hundred cells
in unchanged modules, because the tool trades area against timing across
the slice. The ECO 1 slice comes out 296 cells larger than the base and
the B0 slice 596, where the first form of ECO 1 (below) came out only 6
cells larger. Each changed module was therefore
also synthesized alone, with the same libraries and register settings, a
909 ps clock with the slice's uncertainty and derates, and its ports timed
from and to the clock edge. The results are given in the following table.

=====================  ==========  ==========  ==========  ==================
Module                 Base        ECO 1       B0          Change
=====================  ==========  ==========  ==========  ==================
``cdpi_lookup``        3,516       3,618       3,618       +102 (ECO 1)
``cdpi_candq``         1,703       1,703       1,726       +23 (ECO 2)
``cdpi_walk_ctrl``     2,643       2,643       2,698       +55 (ECO 2)
``cdpi_record_queue``  343         343         345         +2 (ECO 2)
candidate counter      150         150         158         +8 (ECO 2)
=====================  ==========  ==========  ==========  ==================

ECO 1 adds seven compares of f[9:0] between neighbouring block ends and
one input to each stage of the grant chain, about 100 cells against the
250 allowed.

ECO 2 adds about 90 cells and six flops: the drop flag of the candidate
queue, the flag of the stream head in the verifier, the flag of the record
queue's head and the three bits of the dropped count held ahead of the
candidate counter (section 13.2). The drop mode bit itself is in the base.
The figures of both tables were synthesized before the held count was
added, so its three flops and their loads are not in them. The
candidate counter row is the counter register and adder of ``cdpi_slice``,
synthesized as a module of their own. Of these cells, 6 in the queue and 8
in the counter give the counter the number of dropped candidates (section
13.2). The first form of ECO 2 paid dropped candidates out one a cycle
through the queue's 5-bit count, which a flood overran, so the counter
came short by multiples of 32. Without the held count, the path from the
queue's count through the dropped number into the counter's carry chain
kept 4 ps of slack in the whole B0 slice before layout, and the gate change
on the routed slice missed setup on it at SS by 360.4 ps in the flow's
report (run R17, attempt 1). The held count ends that path at its own
register.

ECO 1 was first made with every pair of lanes compared (ten pairs for five
lanes) after the lane multiplexers. As a gate change on the routed slice it
added 242 to 334 cells against 250 and missed setup at SS by 444 to 473 ps
(run R13), because the compares followed the rank adders inside the
arbiter's one-cycle loop from ``block_left`` back to ``block_left``.
Comparing every pair of block ends before the ranks would take 28 compares
of 7-bit rows, about 280 cells. The rule was therefore narrowed to
neighbouring block ends, which is all that runs of one byte value need. The
compares read only ``block_print``, so only one AND with ``block_left`` and
one more input of each chain stage join the loop. With ``cdpi_lookup``
synthesized alone, the path from ``block_left`` to ``served`` keeps 204 ps
of slack, against 218 ps in the base and 37 ps with the ten lane compares.
The latest path of the module is the base's, from ``block_left`` through the
ranks and the lane multiplexers to the lane bank registers, in all three.
The throughput model gives the same padding figures for both forms of the
rule to the third decimal of cycles a beat, and the same rates for case
padding to 0.01 byte a cycle. The gate change for the narrowed rule on
the routed slice added 118 cells (run R15).

13.5 Verification
-----------------

The testbench of ``tb/`` was run unchanged on the base and on both copies
at commit c6b75f7 (``make bench``, ``make eco1-bench``, ``make
b0-base-bench``). The results are given in the following table, with rates
in payload bytes a cycle.

==========================================  ==========  ==========  ==========
Result                                      Base        ECO 1       B0
==========================================  ==========  ==========  ==========
runs passed                                 12 of 12    12 of 12    11 of 12
stream run, rate of slice 0 on zero bytes   0.98        2.67        2.67
stream run, cycles                          79,473      75,766      75,766
workload run, rate                          28.12       28.12       28.12
==========================================  ==========  ==========  ==========

The other ten runs take the same number of cycles on all three. The
registers run fails on B0 in its last part, which sets the control bit in
every slice and sends traffic that the base testbench expects to change
nothing. There five segments lose candidates and end with an uninspected
record, and six records of the base are missing, each of a flow with an
uninspected record. No other record differs. The run ends with
``registers: 17 mismatches, 0 handshake violations``, and its first
failing line is the following.

::

   ERROR registers cycle 45149: record 000001802588196b (flow 363 rule 259 end 75 slice 3) missing, 000001807208196b (flow 363 rule 259 end 228 slice 3) came first

This is drop mode as specified, and the B0 testbench runs that part under
the rules of drop mode. The B0 testbench and its results are described in
the testbench description (Engine Top-Level Testbench, section 6).

14 RTL freeze
=============

The RTL is frozen at commit f6b9084, the commit that made the verifier walk
the output chain of each state that it enters. The bench covers 99.6% of the
RTL's lines and 99.2% of its branches in the sign-off command's coverage
check (1,415 of 1,421 lines and 529 of 533 branches), against a bar of 90%
for each, and that check runs in CI. The lines and branches left uncovered
are the dispatcher's beat count at its saturation (a segment longer than
the longest that the interface allows), the walk controller's wait in its
finish phase and its default state, and the walk loop's address choice while it visits a chain
state with another to follow, a branch that no run reaches.

From the freeze on, a change to ``rtl/`` needs a reason from a timing or
sign-off report, a design review case or a failing test, and its commit
message names that reason. Two changes were made since, each for a test of
the testbench that failed on the frozen RTL, and both belong to the base
and so to B0. They are listed in the following table.

=========  ==========================================  ==============================
Commit     Change                                      Failing test
=========  ==========================================  ==============================
8db8a6a    a transition or rule table access goes out  hold run, held record port
           while an output chain waits for room, and
           the chain reads its rule row again
d23110e    five input credits and a five-beat input    stream run, one flow on slice 3
           buffer in every slice
=========  ==========================================  ==============================

The B0 stepping's two changes (section 13) are the requirements' changes
after netlist freeze. They are made as ECOs on the frozen design, as
patches to a copy, so ``rtl/`` and its scripts still build the base.
