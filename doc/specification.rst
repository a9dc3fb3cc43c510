Qazvin-SCE specification
========================

Qazvin-SCE is one symbol-table string compression engine of a columnar
analytics accelerator. It builds a static table of up to 255 symbols, each
1 to 8 bytes, from a sample of a string column, and then encodes every string
of the column with that table. Code 255 is the escape, followed by one literal
byte. The block ``sce`` is hardened flat in ASAP7 at 1.0 GHz at the SS corner
(0.63 V, 100 C), with two encoder lanes and ten SRAM macros. What you see at
the ports is given in the interface page; this page gives the rules behind
every output bit, the units and their timing, and the floorplan and clocking.

Terms
-----

Token
  What one lookup emits: a symbol code 0 to 254, or an escape with its
  literal byte. Inside the builder a token is a 9-bit identifier, the code
  ``c`` for a symbol and ``256 + b`` for an escaped byte ``b``.

Context
  One string, or one sample segment, being encoded. A lane runs four
  contexts in rotation. Context ``k`` of the block is context ``k % 4`` of
  lane ``k / 4``. At two lanes there are eight contexts.

Length of a token
  The symbol's length for a code, 1 for an escaped byte.

Encoding
--------

A context encodes its bytes ``x[0..L-1]`` greedily from position ``p = 0``.
At each lookup it takes the window ``w = x[p..p+7]`` and ``left = L - p``:

1. Long symbol. The hash slot is
   ``h = w[0] ^ rotl8(w[1], 3) ^ rotl8(w[2], 6)``, where ``rotl8`` rotates a
   byte left. If hash entry ``h`` is valid, its length ``n`` (3 to 8) is at
   most ``left``, and its first ``n`` bytes equal ``w[0..n-1]``, the token is
   its code and ``p`` advances by ``n``. The window bytes past ``left`` may
   be anything; they never take part in a match.
2. Two-byte symbol. Otherwise, if ``left >= 2`` and one of the three
   two-byte slots of first-byte entry ``w[0]`` is valid with second byte
   ``w[1]``, the token is that slot's code (the lowest slot that matches)
   and ``p`` advances by 2.
3. One-byte symbol. Otherwise, if the one-byte slot of first-byte entry
   ``w[0]`` is valid, the token is its code and ``p`` advances by 1.
4. Escape. Otherwise the token is the escape with literal ``w[0]`` and ``p``
   advances by 1.

The context stops when ``p = L``. A string of length 0 has no token.

Table build
-----------

A build runs five rounds on the sample ``s[0..S-1]`` (``S`` up to 8,192).
It starts from an empty table: every lane table entry is invalid and every
symbol length is 0. Each round counts, merges, selects and installs.

Sample strings
~~~~~~~~~~~~~~

The sample is a sequence of strings, each behind a length header:

=================  ==========================================================
Header             Length
=================  ==========================================================
``0LLLLLLL``       One byte, lengths 0 to 127
``1HHHHHHH``,      Two bytes, ``H`` the high seven bits and ``L`` the low
``LLLLLLLL``       eight, lengths 0 to 32,767
=================  ==========================================================

The two-byte form may carry any length, the one-byte form lengths up to 127.
Short strings are the common case in a string column, and they cost one byte
of header. Fifteen bits cover every
string that fits in the sample, so no third byte is needed.

A string whose header or bytes run past ``S`` (a malformed header) is cut
at ``S`` and sets the column's error flag. The build then goes on with the
cut string.

The header bytes are never encoded and never take part in a match. With
headers, the sample holds ``floor(S / (n + 1))`` strings of ``n`` bytes
(``n`` below 128), for example 2,730 strings ``ab`` (5,460 string bytes)
or 910 strings of 8 bytes (7,280 bytes).

Once a build, ahead of round one, the builder walks the headers from byte 0
and records the string state at each of the ``C`` segment cuts (see
below), cut 0 included: whether the cut falls inside a two-byte header, and how many bytes
of the current string remain after the cut (0 when a header starts at the
cut). A cut inside a header is moved back to the header's first byte.

Segments
~~~~~~~~

Each round cuts the sample into ``C = 4 x LANES`` segments. Cut ``k`` is at
byte ``floor(k S / C)``, moved back by one where it falls on the second byte
of a two-byte header. Segment ``k`` holds the bytes from cut ``k`` up to, but
not including, cut ``k + 1`` (cut 0 is byte 0 and cut ``C`` is ``S``), and
is encoded by context ``k`` with the table of the previous round. A segment
may be empty.

A segment is made of pieces: the rest of the string open at its cut, then
each string that starts in it, cut at the segment's end. Each piece is
encoded as a string of its own, so no match reads past a string's end, and
the tokens of the segment are those of its pieces in order. A piece that
starts at a header is the start of a string, and its first token is the
first of that string. A single 8 KB string therefore still spreads over
every context.

Counting
~~~~~~~~

Let ``t[k][i]`` be token ``i`` of segment ``k``. The builder takes tokens in
this order: for ``i = 0, 1, 2, ...``, for ``k = 0 .. C-1``, token ``t[k][i]``
if segment ``k`` has it. For each token ``u`` taken:

* The single count of ``u`` grows by 1.
* If ``i > 0`` and ``u`` is not the first token of a string, the pair
  ``(a, b) = (t[k][i-1], u)`` is counted. Pairs are numbered ``0, 1, 2, ...``
  in the order taken. Pair number ``m`` goes to bank ``m % 2``.

So a pair never crosses a string boundary or a segment cut.

Each bank is a table of 256 sets of 4 ways. A way holds a pair ``(a, b)`` and
a 14-bit count; a count of 0 marks it empty. The set of a pair is

``set(a, b) = a[7:0] ^ rotl8(b[7:0], 4) ^ (a[8] ? 0x5A : 0) ^ (b[8] ? 0xA5 : 0)``.

To count ``(a, b)`` in a bank: if a way of its set holds ``(a, b)``, its count
grows by 1. Otherwise the lowest empty way takes ``(a, b)`` with count 1.
Otherwise the pair is not counted.

A round counts at most 8,191 pairs, so no pair count reaches the 14-bit
limit, even after the merge adds two banks. Single counts have no limit
below 8,192, which no token exceeds.

Merging
~~~~~~~

For each set, bank 1's ways are merged into bank 0 in way order 0 to 3: a
way whose pair bank 0 holds adds its count to that way, otherwise it takes
the lowest empty way of bank 0, and otherwise it is dropped.
Empty ways of bank 1 are skipped.

Selection
~~~~~~~~~

The candidates are taken in scan order, and candidate number ``j`` in this
order is its scan index:

1. Singles, ``j = 0 .. 511``: token ``j``. Its gain is its count times its
   length. Token 255 and the codes of empty table entries have a count of 0.
2. Pairs, ``j = 512 + 4 set + way``: the way of the merged table. Its
   symbol is the bytes of ``a`` followed by those of ``b``. It is a
   candidate only if the two lengths add up to 8 or less, and its gain is
   its count times that sum.

A candidate with gain 0 is not selected. Of the rest, the builder selects
the 255 of highest gain, and among equal gains the ones of lower scan
index. Fewer than 255 candidates are all selected. The selected candidates,
in scan order, get codes ``0, 1, 2, ...``; ``n`` is their number. Gains fit
in 15 bits.

Symbols that are equal may be selected twice; the second gets a code that
the install below may leave unused.

Installing
~~~~~~~~~~

Every lane table entry is first made invalid. Then for each code ``c`` from 0
to ``n - 1``, with symbol ``y`` of length ``l`` and gain ``g``:

* ``l >= 3``: hash slot ``h = y[0] ^ rotl8(y[1], 3) ^ rotl8(y[2], 6)``. The
  entry takes the symbol if it is invalid or holds a gain below ``g``.
* ``l = 2``: first-byte entry ``y[0]``. The lowest invalid two-byte slot
  takes ``y[1]`` and ``c``. With all three slots valid, the symbol is left
  out of the lane tables.
* ``l = 1``: first-byte entry ``y[0]``. The one-byte slot takes ``c`` if it
  is invalid.

The symbol store and the symbol lengths take every code, used or not. A
code whose symbol is left out of the lane tables is never emitted, but is
still sent in the TABLE record. After round five, the table is final and is
sent ahead of the column's strings.

Cycle budget
~~~~~~~~~~~~

The build is timed from the last SAMPLE beat to the first TABLE beat. The
worst case is a full 8,192-byte sample in round one, where every token is a
literal.

=========================  ==========================================================  =========
Phase                      Work                                                        Cycles
=========================  ==========================================================  =========
invalidate (build start)   Every lane table entry, all lanes at once                   256
walk (build start)         Three a header, or three for the empty strings from one     1 to
                           header to the end of its aligned eight bytes, two more      16,400
                           for a two-byte header across a ring beat, one a cut
count                      One token a cycle: single counts, and one pair bank a pair  8,200
spills                     A carry out of a low count flop takes one cycle             up to 1,000
merge                      Two reads and one write a set; the lane tables are          1,034
                           invalidated meanwhile
select                     Four histogram passes on 4-bit digits of the 14-bit gain,   1,100
                           then a walk to the threshold
write                      The selected candidates in scan order to the heap memory,   1,030
                           each with its symbol built from the symbol store
install                    For each code: the symbol store, the length, and a read     770
                           and a write of the lane tables; the count memories are
                           cleared meanwhile for the next round
=========================  ==========================================================  =========

Gains stay below 16,384: a pair of equal tokens reaches at most ``2S - 2`` and
any other candidate at most ``S``, so 14 bits carry them. The histogram passes
find the exact threshold gain and the number of candidates to take at it, so
the write pass selects exactly the candidates that the rule above names. After
the merge, the count field of each pair way holds its gain instead.

A round costs about 13,200 cycles in the worst case, and five rounds about
66,000, against the limit of 80,000. The bench prints ``build_cycles`` for a
full sample of text, of one 8,190-byte string, and of two 4,094-byte strings
(each behind its two-byte header).

Headers take few slots of their own. A context reads the header after a
string in the slot of the string's last token, and every slot that reads
headers also passes the empty strings in its window (see Lane). A header
slot passes a longer run of empty strings whole, up to a ring beat (32
bytes) at a time, and needs no free token slot. A context spends a slot
without a token only at the start of a segment, where a string's last token
ends at the window's end or the next beat has not arrived, for a header that
lies beyond the window of the slot before it, and for each further beat of a
run of empty strings. The slot of a string's last token passes at most the
empty strings in its own window, and a header slot passes at most eight
bytes unless a run of more than eight bytes lets it pass the run. The
builder takes tokens in
counting order and a context holds four, so the contexts advance together,
and a context whose next token lies behind a run holds back the others
while it passes the run. Because such a slot passes header bytes that carry no
token, a segment of ``S / C`` bytes never takes more than ``S / C`` slots.
At two and three lanes the count phase therefore stays near that of a
sample of one string, about ``S`` cycles, wherever the headers are. At one
lane each slot without a token that the counting order waits on adds four
cycles to it.

In the walk, a header that is an empty string takes the empty strings after
it along, with one-byte (``0x00``) and two-byte (``0x80 0x00``) headers
alike, up to the end of its aligned eight bytes or the next cut, so that
no cut falls inside them. The walk is
therefore longest, at about two cycles a byte, where each empty string is
followed by a one-byte string, and a full sample of empty strings takes
about ``3 S / 8`` cycles (3,089 at two lanes) when no two-byte header
crosses an eight-byte boundary, and up to twice that, with two more for
each ring beat, where one crosses every eight-byte boundary.

A build costs about ``W + 5 (4,000 + K)`` cycles, where ``W`` is the walk
and ``K`` the count phase. ``K`` is at least the number of tokens, and at
least ``4 S / C`` where one context encodes a long string in its segment
alone at one token every four cycles. Each run of empty strings that the
counting order waits on adds about four cycles for each 32 bytes, and up to
four for each 16 bytes where a two-byte header crosses every ring beat,
because a slot measures the run only over the two beats that its context
holds and such a header stops it at the second beat's end. Runs that start
at the same token number are passed side by side, while runs whose token
numbers lie more than four apart are waited on one after another, so their
costs add up. At two and three lanes the builder's one token a cycle bounds
the count phase instead.

A sample with a run of empty strings in every segment but the last, each
behind ``5 k`` one-byte strings in segment ``k``, and one string filling the
last segment, has the estimate ``W + 5 (4,000 + K)`` with ``W = 6 E / 8 + 2
E / 32 + 3 (n + 1 + C) + C`` for the ``E`` bytes ahead of the last segment
and its ``n`` one-byte strings, and ``K = 4 L + 4 (C - 1) L / 16`` for
segments of ``L = S / C`` bytes, every fraction rounded up. That is 73,696
cycles at one lane, 55,614 at two and 50,100 at three, and the bench holds
two such samples to it (run_stagger and run_straddle). The longest builds
among the bench's samples take 73,028 cycles at one lane (run_straddle),
61,016 at two and 61,014 at three (two_strings). The longest build known at
one lane is 79,846 cycles, on the layout of the model's set unit_gaps, which
the bench does not run: each segment but the last holds units of a one-byte
string and fifteen bytes of empty strings (a two-byte header across each
aligned eight bytes inside them), behind one string as long as the units of
the segments before it, so that the units' slots without a token are waited
on one after another, and the last segment holds one string. Over seeds 1 to
40 of its random bytes (``scripts/unit_gaps_sweep.sh``, run B11) it takes
79,721 to 79,846 cycles at one lane, so the limit of 80,000 cycles holds on
it by 154 cycles, and at most 59,522 at two lanes and 50,866 at three.

A sample of empty strings in every segment but the last, with one string
filling the last, has an estimate that follows from the rules alone. For
``E`` bytes of empty strings its walk takes at most
``3 (E / 8 + 1 + C) + C`` cycles, because each cut can end a run early.
Its count phase takes at most ``4 L`` cycles for the string's segment of
``L = S / C`` bytes and four more for each eight bytes of a segment, with
every fraction rounded up. The estimate is then 68,403 cycles at one lane,
45,763 at two and 38,248 at three. The bench holds two such samples to it.
Their eight-byte groups of empty strings have two-byte headers at bytes 1,
3 and 5 between one-byte ones (empty_odd), or at bytes 0, 2, 4 and 6
(empty_even), so the walk keeps to three cycles for each group only if a
run takes a two-byte header at every place in the group.

Among others, the bench prints ``build_cycles`` for these samples:

==========================================  ========  ========  ========
Sample (vector set)                         1 lane    2 lanes   3 lanes
==========================================  ========  ========  ========
One 8,190-byte string (one_string)          60,969    60,973    60,995
Two 4,094-byte strings (two_strings)        60,992    61,016    61,014
8,192 empty strings (empty_strings)         16,413    16,426    16,506
Runs of empty strings (header_runs)         24,161    30,083    32,927
Empty strings in every segment but the      64,181    43,054    35,257
last, then one string (empty_run)
The same, two-byte headers at odd bytes     64,245    42,859    34,950
(empty_odd)
The same, two-byte headers at even bytes    64,211    42,811    34,786
(empty_even)
Staggered short strings (header_stagger)    68,077    51,686    53,702
Empty strings with a two-byte header        68,177    46,667    38,857
across each eight bytes, then one string
(empty_straddle)
Empty strings each followed by a one-byte   71,131    58,869    55,939
string, then empty strings, then one
string (walk_worst)
Runs of empty strings behind 0, 5, 10 and   69,296    49,530    42,806
so on one-byte strings, then one string
(run_stagger)
The same, a two-byte header across each     73,028    53,528    46,647
eight bytes (run_straddle)
Runs that end on ring beat boundaries       18,533    17,844    17,961
before a one-byte string (run_beats)
The same before a string across beats, in   63,385    48,405    50,022
two segments of each lane, beside one
string a segment (run_mixed)
Runs of 1 to 72 bytes between one-byte      23,544    21,819    21,358
strings (run_lengths)
==========================================  ========  ========  ========

In header_runs segment ``k`` holds a string of ``1 + 8k`` bytes, a run of
empty strings and a string that fills the segment, so each run starts at a
different token number. In header_stagger segment ``k`` holds a block of
one-byte strings at token numbers ``k h`` to ``(k + 1) h``, each behind
eight bytes of empty strings (one-byte and two-byte headers in turn) in the
odd segments. In run_stagger the runs repeat three two-byte and one
one-byte empty header, seven bytes a group, and in run_straddle a two-byte
header crosses each aligned eight bytes.

The cut records take ``C`` times 14 bits (one bit for a moved cut and 13
for the string bytes left, at most 8,191), 112 flops at two lanes, and
the walk itself about 105 (15 of them flag the empty headers of the eight
bytes). Each context of a lane adds 27 bits of string
bytes left (14 for the current item, 13 for the waiting one) and a
first-of-string bit, each token slot one bit, and the pipeline about 161
(the header reader's span and string end, and the run measure's 64 byte
flags and run length among them), so a lane grows by about 290 flops. No memory is added. The run measure adds about
136 um2 of cells to each lane.

Units
-----

================  ==================  ======================================================
Unit              Module              Job
================  ==================  ======================================================
Packet ingest     ``sce_ingest``      Decodes packets, writes the ring, gives strings to
                                      contexts, arbitrates the ring, starts the build.
Encoder lane      ``sce_lane``        Four contexts, one four-stage match pipeline, the
                                      lane's hash and first-byte tables.
Table builder     ``sce_builder``     Invalidation, the five rounds, the clear after reset.
Output packer      ``sce_packer``      TABLE, CODE and END records; the reorder store.
MBIST             ``sce_mbist``       March C- on every macro at once.
TAP               ``sce_tap``         IEEE 1149.1 controller with the MBIST registers.
================  ==================  ======================================================

Memories
~~~~~~~~

======================  =====================  ================================================
Memory                  Macro                  Use
======================  =====================  ================================================
sample 0, sample 1      ``fakeram_256x128``    The ring: beat ``r`` of the ring is row ``r`` of
                                               both, bytes 0 to 15 in sample 0, 16 to 31 in
                                               sample 1. The sample sits in beats 0 to 255.
hash table, a lane      ``fakeram_256x128``    Long symbols
first-byte table        ``fakeram_256x64``     One-byte and two-byte symbols
pair-count table        ``fakeram_256x128``    Bank 0 of the pair counts, one set a row
heap memory             ``fakeram_256x128``    Bank 1 while counting; the selected list while
                                               selecting and installing; the reorder store
                                               while encoding
single-count table      ``fakeram7_256x32``    Row ``r``: bits 15:0 count bits 15:4 of token
                                               ``r``, bits 31:16 of token ``256 + r``
symbol store            ``fakeram_256x64``     Row ``c``: the bytes of code ``c``
======================  =====================  ================================================

The symbol lengths (255 x 4 bits) and the low four bits of each single count
(512 x 4 bits) are flops in the builder. Every macro is single-ported, reads
in the cycle after its address, and is used only in the cycle after a read.

Hash entry (128 bits): bits 63:0 symbol bytes (first byte in bits 7:0), 67:64
length, 75:68 code, 90:76 gain, 91 valid, the rest zero.

First-byte entry (64 bits): bits 7:0 one-byte code, 8 its valid bit, then for
slot ``q`` of 0 to 2, bits ``9 + 17q`` upward: 8 bits second byte, 8 bits code,
1 valid bit. Bits 63:60 are zero.

Pair-count way ``w`` (bits ``32w + 31 : 32w``): bits 8:0 token ``a``, 17:9 token
``b``, 31:18 count.

Selected list entry (heap memory row ``c`` for code ``c``): bits 63:0 symbol
bytes, 67:64 length, 82:68 gain, 91:83 token ``a``, 100:92 token ``b``
(511 for a single).

Reorder store (heap memory while encoding): context ``k`` owns rows
``Rk`` to ``Rk + R - 1`` as a circular buffer of segments, where ``R`` is
``256 / (4 x LANES)`` rounded down and capped at 32. That is 32 rows at one
and two lanes and 21 at three. The rows from ``4 x LANES x R`` upward are not
used (128 to 255 at one lane, 252 to 255 at three). A row holds one
segment as it appears in the CODE record: byte 0 the header, bytes 1 to 15
the code bytes.

Lane
~~~~

The four contexts of a lane share one pipeline and enter stage A in turn,
so a context is back in stage A exactly four cycles after it left. That is
the match-advance recurrence.

=====  ========================================================================
Stage  Work
=====  ========================================================================
A      Hash the first three bytes of the registered window and drive the
       hash-table and first-byte-table addresses through the BIST
       multiplexers.
B      Read both tables. Compare the long symbol with the window under a mask
       of its length and of the bytes left, compare the two-byte slots, and
       choose the token and the advance. Register them.
C      Plan the context's next offset, bytes left and segment fill.
D      Move the offset, shift in the next beat, emit the token (build) or its
       code bytes (encode), select the next window of 8 bytes out of the
       64-byte buffer, decide whether the next turn performs a lookup, and
       register both.
=====  ========================================================================

Window bytes past the end of the item are zero.

In build mode each context also counts the bytes left of its current
string, loaded from the cut record when it takes a segment. A lookup's
bytes left are then the least of the item's and the string's, and the
window holds the item's bytes up to eight. When no string bytes are left,
the context's next turn is a header slot: stage B reads headers from the
window instead of a table result, and the slot emits no token. A lookup
whose token ends its string reads the headers after it in the same turn,
if the window holds them and their beat has arrived. Both pass every
empty string (``0x00`` or ``0x80 0x00``) in the window and take the
header after them if it lies wholly inside. Stage D also measures the run
of empty strings from the next window's start over the two beats that the
context holds, up to 32 bytes and up to the item's end (8 bytes short of
it where 32 or more are left). A header slot whose run reaches past its
window passes the whole run and takes no header, and one whose window is
not yet complete passes the run alone. The advance covers the token
and the headers read, and the string length is loaded from the header
taken, or is 0 where none was, which makes the next turn a header slot.
A header that starts a slot is always taken, at most the item's bytes
left. The next token carries a first-of-string flag, and the builder
forms no pair with it.

A context performs a lookup only when its window is complete (eight bytes,
or all the bytes left) and it has room for its output: a free token slot
for a lookup while building (a header slot emits no token and needs none), two free segment credits and room in the lane's segment
buffer while encoding (the exact rows a lookup can add, at most two). Otherwise its
turn passes empty. A context holds its
current work and one waiting item (segment or string). It reads the ring
one beat ahead and gives the ring a beat back once it has passed it. A beat
that stage D passes frees its place in the same cycle, so a context that
passes a beat each turn finds the next one in its buffer.

In encode mode each context fills a segment row with its code bytes and
sends it to the packer when the row holds 15 bytes or its string ends. Each
context starts with one credit for each of the ``R`` rows of its region (32
at two lanes, 21 at three), and the packer returns them one by one as it
reads the rows, so the reorder store never overflows. The cap of 32 rows
keeps the credits within the lane's six-bit counter. A context that lacks credit
passes its turn without stalling the lane. The packer only waits on the
context of the oldest string, whose earlier rows have all been read, so that
context always has room and the engine cannot deadlock.

Ingest
~~~~~~

Ingest writes the SAMPLE into ring beats from 0 upward, headers and all,
and starts the build when the last beat is written. The builder's header
walk then reads the ring through the same arbiter as the lanes, which are
idle at that point. In encode mode each STRING starts at the next
free ring beat, and is handed to a context once its last beat is written:
an idle context if there is one, else one with a free waiting slot, each
searched round robin from the context after the last one chosen. Ingest
tells the packer which context took each string, and the packer keeps these
in a 32-entry order queue; a string waits while the queue is full. Ring beats are given back by the lanes in any order, and ingest
reuses a beat once every older beat has been given back. The ring holds
8 KB, so a string of up to 8,192 bytes always fits once the older strings
are done.

Packer
~~~~~~

The packer sends the TABLE record when the build is done, reading the symbol
store four rows a beat. It then reads the segments of the oldest string from
the region of the context at the head of the order queue, and moves to the
next entry once a segment with the end flag has been read, until it has sent
as many strings as the END packet counted. It packs the segments into beats
with a byte shifter, sends the last partial beat with ``m_axis_tlast``, and
then the END record.

The heap memory has one port, shared by the lanes' segment writes and the
packer's reads. The port is driven from registers, so a read's data reaches
the shifter two cycles after the read is granted. The packer grants a read
at most every other cycle, because the end flag of a read decides the next
head context. A read that may issue always takes the port, and a waiting
write takes it in the other cycles, so the two alternate when both are
waiting. A segment carries at most 16 bytes, so of two reads in a row at
most one completes a beat. The packer therefore issues a read while its
two-beat output queue is empty, or holds one beat with no read about to
complete another.

Floorplan
---------

The core is a 2:1 rectangle, long from west to east, pinned at release
1.1's 315.36 x 157.68 um (die 324.0 x 162.0 um) since the 1.05 GHz grade
(section The 1.05 GHz grade); it was sized for 52%
utilization at the end of the flow: cells with taps, plus the ten macros
(10,885 um2), over the core area. The synthesized cell area grows by the
difference between each flop and its scan flop, and the clock tree and hold
buffers are taken as 10% more. At two lanes this gives a die of about
328 x 164 um. The flow prints the figures at each floorplan in
``build/sce/reports/floorplan.txt``.

Data flows west to east, so the macros sit in one row along the north edge,
flush with it, in pairs. Every fakeram pin is on the west edge on M4, so the
west macro of a pair is mirrored (MY) and the east one unrotated, and both
face the channel between them.

=====  ========================  ==========================  =====================
Pair   West macro (MY)           East macro (R0)             Logic below
=====  ========================  ==========================  =====================
1      sample 0                  sample 1                    ingest
2      lane 0 hash table         lane 0 first-byte table     lane 0
3      lane 1 hash table         lane 1 first-byte table     lane 1
4      pair-count table          heap memory                 builder
5      symbol store              single-count table          builder and packer
=====  ========================  ==========================  =====================

Pairs stand back to back, two 2 um halos apart, and the rest of the width is
shared equally by the five channels, about 26 um each at two lanes. Each
lane's match stages sit in the channel between its two tables, so the
recurrence stays local. The input stream pins are on the west edge, the
output stream on the east, and the scan and TAP pins on the south, with
``clk`` and ``rst_n`` at its middle.

Power and routing
-----------------

Signals use M1 to M7. A third of the M7 tracks is kept free as routing
blockages in vertical stripes of 28 tracks every 84, placed so that no grid
via lands in a stripe. The grid is M1 and M2 rails, M5 and M6 straps (also
over the macros, which have their supply pins on M4), M8 strap pairs
1.6 um wide in every gap between M6 pairs, and M9 rails under a bump array
at a 50 um pitch with VDD and VSS alternating. Each M9 rail is built from
straps of 1.92 um, since the rule deck allows M9 at most 2 um wide, and
the M5 to M8 via stacks are at most eight cuts tall, since their M6 pads
may be at most 0.64 um tall.

The specification allows 3% static drop per rail at 1.25 times the
sustained encode power. Drop is linear in current, so the limit is
3% / 1.25 = 2.4% at the workload's own power. Each bump is modelled as
three source points along each M9 strap under its 16 um pad. At the
floorplan, with an estimated 98 mW (65 mW of cells spread by area and
33 mW for the macros at the specification's charges), the analysis gives
1.74% on VDD and 1.58% on VSS (run F2). The sign-off figure at the
workload's measured power decides, and it has read higher than the
floorplan's: 2.78% against 2.32% on the earlier grid (run F1).

Power
-----

Encode window
~~~~~~~~~~~~~

The drop limit is set at 1.25 times the power of the sustained encode
workload, so power and drop are judged while the engine encodes, not while
it builds. In the bench's workload run the table's last beat leaves at
46,894 ns, the string beats enter until 68,847 ns and the END record leaves
at 69,267 ns. The encode window runs from 47,000 ns, 106 cycles after the
table has left, once both lanes hold work, to 68,775 ns, 72 cycles before
the last string beat enters, so that the lanes are busy throughout: 21,775
cycles. The
configuration's ``power.from_ns`` and ``power.to_ns`` hold these times.
The build phase's power is an own figure of the power script, for
information.

Clock branches
~~~~~~~~~~~~~~

``clk`` feeds five unit branches, each through a clock gate whose test
enable takes ``scan_en``, and each of the ten SRAM macros has a gate of its
own, also tested by ``scan_en``, whose enable is the macro's chip enable as
its wrapper drives it (the functional port's, or MBIST's while MBIST owns
the macros; low in scan shift). A macro gate hangs on its unit's branch,
except those of the heap memory and the symbol store, which hang on ``clk``
itself, so that the packer reaches them while the builder's branch is
closed. A fakeram macro draws its clock-pin power at every edge, chip
enable set or not (2.69 mW at an edge every cycle, run R8), so a macro gate
saves that power in each cycle without an access.

Gating plan
~~~~~~~~~~~

Each enable is taken in the cycle before the edge that it lets through, and
the gate's latch holds it while ``clk`` is high, so an enable must settle
within the cycle, like any register input. The table lists, for each
branch, what opens it: its own work, every access or pulse that another unit
sends into it in the same cycle, and what holds it open.

=============  ============================  ==================================  ===========================
Branch         Own work                      Accesses and pulses from others     Held open
=============  ============================  ==================================  ===========================
ingest         ``s_axis_tvalid``, an open    the lanes' ring reads and releases  engine reset, MBIST select
               column                        and the header walk's reads (both
                                             only while a column is open);
                                             ``build_done`` and ``clear_done``
                                             (levels it samples)
builder        ``build_pending``, a state    none: the packer's heap and symbol  engine reset, MBIST select
               other than idle               store accesses use the macros' own
                                             gates on ``clk``
lane           an open column                the builder's table writes and      engine reset, MBIST select
                                             reads (``table_select``: the clear
                                             after reset, the invalidation at a
                                             build's start, merge and install);
                                             segments, tokens and strings (only
                                             while a column is open); the
                                             packer's ``line_freed``
packer         an open column, its busy      ``build_done`` (one cycle, inside   engine reset, MBIST select
               state                         the column), string assignments,
                                             the column end, the lanes' lines
MBIST          MBIST select, run, done       none                                engine reset
macro (each)   its chip enable               the heap: the packer's reorder      never; in scan shift the
                                             store reads and writes; the         test enable opens it with
                                             symbol store: the packer's table    chip enable held low
                                             read-out
=============  ============================  ==================================  ===========================

Engine reset (``rst_n`` synchronised) and MBIST select open every unit
branch, so the synchronous reset reaches every flop, and MBIST's March C-
reaches all ten macros through their gates, which follow MBIST's chip
enable, with every unit branch open before the TAP starts the run. In scan
shift every gate is open through its test enable; in capture each gate
follows its enable, so a capture cycle clocks only the branches whose
enables the loaded state sets.

The builder leaves nothing to do in an idle cycle: a register that the
builder clears "while idle" would keep its value once the branch closes, so
the flag of a malformed sample is cleared while finishing, and the step
and round counters and the segment division are cleared on the edge that
leaves idle, which ``build_pending`` opens.

The clearing after reset reaches the lane tables: the builder's 256-cycle
clear selects the tables (``table_select``), which opens every lane's branch
and its table gates, and writes an invalid entry into every row. (In
release 1.0 the lane branch was closed then, and only the row written
while reset held the gates open was cleared; no legal sequence read the
stale rows, since every build invalidates the tables again.)

Assertions on the ungated ``clk`` in the top level and the builder check
these crossings in every bench run: ring reads and releases open ingest,
the builder's table accesses come with ``table_select`` and open the lanes,
lane work (segments, strings, tokens) opens the lanes, lines and freed
lines open both the lane and the packer, ``build_done`` opens the packer and
ingest, string assignments and the column end open the packer,
``column_done`` opens ingest, MBIST's chip enable comes with every unit
branch open, each packer access to the heap or the symbol store reaches
the macro's chip enable, and an idle builder holds no pulse or flag that
another unit reads (``sample_malformed``, ``build_done``, segments, tokens,
walk reads, ``table_select``). Several of them reduce to "the column is
open", which is true of every legal sequence; they guard against a later
change of an enable. No assertion checks that a macro's chip enable comes
with its unit's branch open, or the timing of the read data, which the
fakeram model's unknown output on an idle edge no longer exercises once
idle edges are gated.

Budget in the encode window
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget starts from release 1.0's figures in the window (run R8, TT,
Liberty part, mW) and removes what the plan stops: the builder's branch
(open 35.5% of the window, for the packer's heap accesses alone), the clock
edges of the pair-count, single-count and symbol-store macros (no access in
the window), and the ring macros' edges without an access (65.2% of the
cycles). Lanes and packer are busy every cycle of the window and keep their
figures; the macro gates add ten small cells.

===========  ==========  ===========  =================================================
Unit         R8          Budget 1.1   Change
===========  ==========  ===========  =================================================
ingest       8.59        5.0          ring macros clocked only for their 34.8% of
                                      accesses
builder      10.26       2.3          branch closed; heap clocked for its accesses; the
                                      three other macros leak only
lane 0       20.00       20.0         tables read in 99.7% of the cycles
lane 1       19.24       19.3
packer       4.94        4.9
other        0.26        0.3          MBIST, TAP, the top-level tree
total        63.29       51.8         18% below R8; with the 33.0 mW macro charge,
                                      84.8 mW
===========  ==========  ===========  =================================================

The project's goal on ``power_mw`` is 87.4 mW: release 1.0's Liberty part
in the window, 64.09 mW by the sign-off check (R8), less 15%, plus the
33.0 mW charge. The budget's 84.8 mW leaves 2.6 mW for what the estimate
misses (the new gates' own tree and the moved clock buffers).

Outside the window, the build phase keeps the packer's branch open while
the column is open (4.4 mW over the whole run in R6, mostly during the
build); closing it during the build would not change the encode window and
is not part of this release.

Clock leaves
~~~~~~~~~~~~

The tree's leaf buffers were all ``BUFx12`` in release 1.0, and they took
18.1 of the tree's 19.0 mW (run C1). A leaf drives 9 to 13 register clock
pins, 8 to 10 fF with its wire (run C1: 16,573 sinks under 1,809 leaves),
far below what a ``BUFx12`` drives within the slew that the sign-off
electrical check allows, so a smaller leaf would meet the slew at that load.
Sizing the leaves from sink count and slew was tried at the clock-tree
stage of run R9, with ``BUFx4`` as the tree builder's sink buffer: the
builder clusters sinks by the sink buffer's largest load, so the smaller
buffer gave 2,941 leaves where ``BUFx12`` gave 1,584, with dummy loads to
balance them, 0.8 mW more clock power (default activity, placement
parasitics) and -39.1 ps setup at SS against -0.1 ps. The leaves stay
``BUFx12``; a smaller leaf would need clusters sized by sink count rather
than by the buffer's load limit.

Margins
~~~~~~~

The specification's limits are slack of at least zero and 2.4% drop at the
workload's power. The project holds margins over them, as goals of its own
configuration, for what its analysis leaves out:

- setup: at least +10 ps at SS in every mode, 1% of the period, for
  crosstalk delay, which no analysis here computes, and for the difference
  between the flow's extraction and the sign-off extraction (0.9 ps in
  run R3's final stage);
- hold: at least +5 ps at SS and FF in every mode, for crosstalk speed-up
  on the short paths, again not computed;
- drop: at most 2.0% per rail in the encode window, 2.4% / 1.2, so that
  20% more current than computed still meets the limit: the activity comes
  from a run without cell delays, so glitch power is left out, and the
  fakeram macros' power is an estimate.

The 1.05 GHz grade
------------------

Memory controllers for DDR5-8400 run their 1:4 clock at 1.05 GHz, so the
engine has a second speed grade: ``clk`` at 0.952 ns, in release 1.1's
outline (die 324.0 x 162.0 um), with every pin on its edge in its order and
the M7 reservation unchanged. One layout is signed off at both periods:
``signoff/sce.toml`` at 1.0 ns with release 1.1's goals, and
``signoff/sce_1050.toml`` at 0.952 ns with the grade's limits. The
functional and MBIST constraints take ``clk``'s period from one variable,
``clk_period`` in ps, which each configuration's modes set (1000 and 952)
and which the flow's settings set for the implementation (952), together
with the crossings' bounds and synthesis's delay target. The stream budgets
stay those of the 1.0 GHz design in ns (400 ps in, 500 ps out, from the mean
clock arrival at the registers); scan, capture and the TAP keep their
periods.

Release 1.1 at 0.952 ns
~~~~~~~~~~~~~~~~~~~~~~~

Run M1 timed release 1.1's routed database (run R12) with ``clk`` at
0.952 ns and nothing else changed. At SS, func and mbist fail setup by
26.1 ps at worst, at 357 endpoints; hold passes at SS (+37.5 ps) and at FF
in every mode, since no hold path depends on the period. The failing
endpoints by class (func at SS; mbist gives the same endpoints):

==================================  =====  ==========  ========================================
Class                               Count  Worst, ps   What binds
==================================  =====  ==========  ========================================
Between branches (heap to packer)   274    -26.1       the heap is clocked 63 to 81 ps after
                                                       the packer's registers that capture
                                                       its words; 12 to 15 cells after its
                                                       240 ps read
Macro pins (BIST muxes, writes)     21     -25.1       write and BIST paths into the sample
                                                       memories (-25.1, -19.5), which are
                                                       clocked late while their read side
                                                       has 70 to 131 ps to spare
Recurrence (lane registers)         22     -21.3       logic depth in stage D (turn to
                                                       window, 14 to 18 cells) and stage C
Builder                             25     -19.1       logic depth
Stream outputs                      4      -19.1       MBIST select to ``m_axis_*``
Macro gate enables                  4      -16.9       builder state to the gates' enables,
                                                       against the gates' early clock
Stream inputs                       6      -16.2       ``s_axis_tvalid`` to ingest's gate
                                                       enable; ``m_axis_tready`` into the
                                                       packer, whose registers are clocked
                                                       before the mean
==================================  =====  ==========  ========================================

Of the 30 worst paths, 28 are bound by clock skew between a macro and the
registers on its other side, and two by logic depth in a lane. At 1.0 ns the
same database has +21.9 ps, so every failure lies within the 48 ps that the
shorter period takes, and none needs a new pipeline stage.

Power at 0.952 ns in the encode window (run M1, TT, the workload run at
``+period_ns=0.952``) is 89.19 mW with the grade's 34.65 mW macro charge, a
Liberty part of 54.54 mW (1.05 times release 1.1's 51.99 mW), and the drop
is 1.493% on VDD and 1.547% on VSS. The encode window falls on the same
cycles as at 1.0 ns: the run's beats keep their cycles, so the window is
44,747.8 to 65,477.6 ns, 21,775 cycles.

The recurrence at 0.952 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

The match-advance recurrence stays at four cycles, one stage each (section
Lane). A register-to-register stage at SS has 952 ps less 30 ps of
uncertainty, about 80 ps of clock to output and about 25 ps of setup:
about 815 ps of logic and wire where launch and capture are clocked
together. The stages' worst paths in run M1:

=====  ==========================================================  ===========
Stage  Path at SS, run M1                                          Slack, ps
=====  ==========================================================  ===========
A      hash of the window, BIST multiplexer, table address; the     +1.3
       worst path into the tables' pins is the builder's install
B      table read (240 ps with the 10% derate), masked compare,     +63.5
       token and advance registers
C      next offset and fill (``c_valid`` to ``d_outputs``)          -17.7
D      offset move, window select (``turn`` to ``a_window``)        -21.3
=====  ==========================================================  ===========

Stage B, which holds the macro read, has the most slack; C and D, pure
logic of 14 to 18 cells, bind. Their 21 ps is within what repair took from
such paths at 1.0 ns, where the same logic closed at +21.9 ps with 3.5% of
the cells SLVT against the 35% allowed. The grade therefore keeps the RTL of
release 1.1: the flow implements at 0.952 ns from synthesis on (ABC's delay
target, placement, tree and repair), and the stages gain from sizing and
threshold swaps, which add no area.

Stream ports
~~~~~~~~~~~~

The stream budgets are fixed in ns, so the logic after an input port and
before an output port loses the 48 ps. The stream registers stay where
release 1.1 put them: ingest's at the west edge, the packer's output
registers at the east edge. The port registers are held within 47.6 ps
(5% of 0.952 ns) of the mean clock arrival at every corner; the tree stage
moves a unit gate up its tree while its port registers, in the tree stage's
own estimate, come more than 35 ps after the mean (R12: 39.8 ps at SS after
extraction, against 50 at 1.0 ns). The paths from ``s_axis_tvalid`` to
ingest's gate and from ``m_axis_tready`` into the packer, and from the MBIST
select to the output ports, are repaired at 0.952 ns. The select's paths
through the output gating to ``m_axis_*`` keep about 390 ps of logic at SS
on cells that sizing cannot make faster, so the ECO stage clocks a register
that launches a path to an output port short of its 20 ps margin one tree
level earlier, from its leaf buffer's input net, while that net arrives no
more than 2.5% of the period before the register from which the port
budgets count. The hold repair that follows mends the paths it shortens.

Clock arrivals
~~~~~~~~~~~~~~

The paths that cross branches decide the insertion of each branch. In run
M1 every failing path between branches starts at a macro: the heap's read
into the packer and into MBIST's compare. The plan, at SS:

- The unit branches stay balanced on the registers' mean, as the tree stage
  builds them, with a spread over all registers of at most 10% of the
  period (95.2 ps), checked by the project's clock script for every branch
  and for ``clk`` as a whole (R12: 85.8 ps).
- Each macro's clock arrival is budgeted against the registers that launch
  into it and capture from it. The tree stage first clocks each macro at the
  registers' mean, then moves it by half the difference between the worst
  setup slack out of it and into it, at most 60 ps either way, so that both
  sides keep the same slack; it moves a macro later only while the hold
  slack into it stays at least 10 ps. In run M1 this asks for the heap about
  38 ps earlier (out -26.1, in +49.2 ps) and for the sample memories and the
  lane tables later (their read sides have 63 to 198 ps).
- Each SRAM gate stands beside its macro, and its branch reaches it over a
  chain of its own: a feed buffer at the tap, repeaters about 60 um apart,
  the last of them 20 um before the gate, and the delay buffers that set
  its arrival, beside the gate. The tap is a net of the macro's own branch:
  for a gate of a unit branch a net of its unit's tree below the unit
  gate, so that the macro stays behind its unit's gate; for the heap's and
  the symbol store's gates a net of the ungated tree above the unit gates.
  Of those nets the chain taps the one whose estimated arrival at the macro
  comes nearest to the registers' mean without passing it. The trunk
  carries only the feed buffer's input, no wire to the macro row. Every
  SRAM clock pin, the macro's and its gate's, is held to 60 ps of slew at
  TT by the project's clock script (R12: the gates of the sample memories,
  the heap and the symbol store read 102.6 to 165.1 ps). The fakeram views
  give the same read time at every clock slew, so no timing gain is claimed
  from lower slew.
- A gate's enable is timed against the gate's own clock. A macro gate's
  clock now comes a few cells before its macro's. A unit gate takes
  ``clk`` high in the tree, about 300 ps before the registers' mean from
  which the stream inputs count, so ``s_axis_tvalid`` has little time to
  reach ingest's gate (-16.2 ps in run M1). The tree builder places the
  unit gates itself (a gate set beside its port ahead of the tree was
  placed 130 um away again, run C3), so after the tree a unit gate whose
  enable misses and whose enable driver drives that enable alone has the
  driver moved beside it: ingest's OR gate stood 79 um from its gate, and
  the enable read -37.8 ps after repair at the tree stage with it there.

Fixes and area
~~~~~~~~~~~~~~

With the die pinned, the floorplan reports the utilization that the
synthesised area plans (52.1% at 0.952 ns for release 1.1's RTL, 53.0% for
the present RTL) and stops above 53% unless ``signoff/pending`` lists the
miss as ``floorplan_utilization``. Release 1.1 ended at 52.8%, which left
about 100 um2 for fixes; the grade's fixes are those that add no area or
little:

==========================================  =============================  ==========================
Fix                                         Where                          Expected gain
==========================================  =============================  ==========================
Macro arrivals budgeted from both sides     tree stage                     the heap's 274 endpoints
                                                                           and the sample memories'
                                                                           write and BIST paths
SRAM gates beside their macros              tree stage                     slew at the SRAM gates;
                                                                           later gate clocks for
                                                                           their enables
Enable driver beside its unit gate          tree stage                     ingest's enable from
                                                                           ``s_axis_tvalid``
Implementation at 0.952 ns                  synthesis, placement, tree,    the lanes' and the
                                            routing and ECO repair         builder's 20 ps
Threshold swaps (SLVT 3.5% against 35%)     repair and the final stage     no area
==========================================  =============================  ==========================

A new register stage would need its area found first and is not planned.

Margins and power
~~~~~~~~~~~~~~~~~

The margins hold at both periods: setup at least +10 ps at SS in every
mode, and hold at least +5 ps at SS and FF. Power at 1.05 GHz in its
encode window is held to a Liberty part of 57.2 mW, 1.10 times release
1.1's, which with the 34.65 mW macro charge is the goal of ``power_mw`` at
most 91.8 mW; run M1 reads 89.19 mW before the grade's repair, whose
threshold swaps add leakage. After its setup swaps, the final stage moves
every data-path cell in SLVT whose output keeps more than 50 ps of setup
slack at SS back to LVT, and moves back to SLVT those on any path that then
falls below the worst slack before the move: an SLVT cell takes about twice
the internal energy of its LVT twin in the TT Liberty, for the same pins and
footprint, so the move needs no routing. The clock network, registers,
latches and clock gates are left as they are. The drop goal stays 2.0% on
each rail.

Clocks, modes and resets
------------------------

``clk`` has one tree from its pin. Its first branches are the clock gates of
ingest, of each lane, of the builder, of the packer and of MBIST, and the
gates of the heap memory and the symbol store, whose test enables take
``scan_en``. Each unit gate is open while its unit has work, during reset
and while MBIST owns the macros (section Power, gating plan). Each other
SRAM clock pin hangs on its own gate, fed from its unit's branch (section The
1.05 GHz grade, clock arrivals).
``tck`` clocks only the TAP.

=========  ================  =======================  =====================================
Mode       ``clk``           ``tck``                  Case analysis
=========  ================  =======================  =====================================
func       1.0 or 0.952 ns   20 ns, asynchronous      ``scan_en`` = 0
shift      10 ns             10 ns, same waveform     ``trst_n`` = 1
capture    10 ns             10 ns, same waveform     ``scan_en`` = 0, ``trst_n`` = 1
mbist      1.0 or 0.952 ns   20 ns, asynchronous      ``scan_en`` = 0
=========  ================  =======================  =====================================

The functional and MBIST modes are signed off at 1.0 ns and, in the
1.05 GHz grade, at 0.952 ns.

In capture, the tester pulses either ``clk`` or ``tck`` in a capture cycle,
never both, so that no functional path between the two domains depends on
the skew between two tester channels. The capture SDC therefore times the
two clocks as asynchronous. In shift both clocks run with one waveform, and
the lockup latches between their chain segments are timed.

The ``clk`` domain resets synchronously, because the ASAP7 scan flop has no
reset pin: ``rst_n`` passes a two-flop synchroniser. While the synchronised
MBIST select is set, the engine is held in the same reset. The TAP state,
its instruction register and the MBIST control register reset
asynchronously from ``trst_n``, with no synchroniser, and you hold ``tms`` at
1 around the release.

The only crossings are the MBIST select and run bits (``tck`` to ``clk``,
two-flop synchronisers, static during a run) and the status (``clk`` to
``tck``): done passes a two-flop synchroniser, and the TAP copies the fail
bits, stable once done is set, at the first ``tck`` edge of the synchronised
done. It reports the copy two edges later only if done is still set, so a
copy taken as an engine reset clears the bits is never read.

After any reset of the engine, the builder invalidates every lane table
entry, clears the symbol store and the symbol lengths in 256 cycles, and only
then lets ingest raise ``s_axis_tready``. The clear opens every lane's
branch through ``table_select``. The heap memory and the symbol store hang
on ``clk`` through their own gates, so the packer's accesses to them need
no edge in the builder's branch. Every other memory is written before it is
read in every column.

Test
----

Every flop is a muxed-D scan flop, including those of the recurrence and of
the TAP. The asynchronously reset TAP flops have a scan multiplexer ahead of
D. Sixteen chains are stitched in placement order after global placement,
with lengths within 2% of each other and no hop longer than 30 um. A lockup
latch sits wherever a chain passes from a rising-edge flop to another clock
branch, whether between ``clk`` and ``tck`` or between two clock-gate
branches. No chain ends on a synchroniser's first stage. In shift, the SRAM
wrappers hold chip enable low.

The TAP's instruction register, its MBIST control register and its ``tdo``
flop load on the falling edge of ``tck``. ASAP7 has no falling-edge flop with
an asynchronous reset, so synthesis maps each of them to ``DFFASRHQNx1``
behind ``tck_inverter`` (``INVx2``). That is the one inverter of ``tck``, and
it drives flop clock pins alone, so the tree builder gives it a subtree of
the ``tck`` tree. Synthesis stops on an inverter in a clock path that does
not meet these rules. A falling-edge flop without a reset would map to
``DFFLQNx1`` and be swapped for ``SDFL``.

Falling-edge elements stand at the head of a chain, right after ``scan_in``
or after other falling-edge elements. One that followed a rising-edge flop
would load that flop's new bit at the end of the cycle, and the bit that the
flop captured would be lost. A falling-edge element that feeds a rising-edge
one on another branch takes no lockup latch, because it already launches
half a period before the next rising edge. A latch there would open on that
rising edge and pass the new bit at once.

In shift a falling-edge element samples ``scan_en``, and at the head of a
chain its ``scan_in``, at the falling edge. Of their 45% input delay the
block then keeps 5% of the period (500 ps), less the time by which the
element's clock comes before the ``clk`` registers' mean arrival, from which
the budget counts. The ``tck`` tree reaches its flops about 320 ps before
that mean, which left ``scan_en`` 518 ps late at the tree stage of a trial
build. Two measures close it:

* The scan muxes of the falling-edge flops take ``scan_en`` from a buffer
  of their own beside the port buffer (``scan_en_falling_buffer``), ahead
  of the port buffer's tree, and their inverted select from an inverter of
  their own (``scan_en_falling_inverter``), placed among them. The port's
  net meets buffers only.
* The tree stage puts tree buffers ahead of ``tck_inverter`` until its input
  is clocked 150 ps before the ``clk`` registers' mean. Each buffer costs as
  much of the 500 ps that ``tdo`` has after the falling edge in shift. The
  inverter and its net add about 100 ps more, so the flops stand only
  about 40 ps before that mean, and at the tree stage of run R14 ``scan_en``
  keeps 166.6 ps and ``tdo`` 67.7 ps in shift.

The chains are cut into sixteen strips of equal flop count from west to east,
and each chain runs up its strip and back down in bands, grouped by clock
branch within a band. A lockup latch (``DLLx1``) takes the launching flop's
clock and is open while it is low, so the next flop captures the value held
since the launching edge for any skew under half a period. Each chain's
``scan_in`` and ``scan_out`` ports are moved along the south edge to face its
end flops. The ``SDFH`` scan flops shift from ``QN``, so the data inverts at
every flop and not at a latch. The flow writes the chain order, flop by flop
with the edge that loads each, to ``reports/scan_chains.txt`` for the tester.

MBIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up
r0) on all ten macros in parallel, with all-zero and all-one words. Each
SRAM wrapper compares the word it read with the expected one and reports a
mismatch to the MBIST engine, which keeps a fail bit per macro. Once the run
is done, the status gives each macro a pass bit, the complement of its fail
bit.
