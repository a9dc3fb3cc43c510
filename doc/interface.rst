Interface
=========

The ``sce`` block takes string columns on a 256-bit AXI4-Stream, builds a
table of up to 255 symbols from a sample of each column, and returns the
table followed by the column's strings as packed codes on a second 256-bit
AXI4-Stream. This page gives what you see at the ports and in the TAP
registers. The build and encode rules that decide every output bit are in
the specification (sections "Table build" and "Encoding"), and the reference
model ``model/sce_model.py`` follows them.

Ports
-----

============================  =====  =========  ==========================================
Port                          Dir    Clock      Use
============================  =====  =========  ==========================================
``clk``                       in     --         1.0 GHz functional clock, 100 MHz in scan
``rst_n``                     in     ``clk``    Engine reset, active low, synchronised
``s_axis_tdata[255:0]``       in     ``clk``    Input stream data, byte 0 in bits 7:0
``s_axis_tkeep[31:0]``        in     ``clk``    Valid bytes, contiguous from byte 0
``s_axis_tuser[1:0]``         in     ``clk``    Packet type, constant over a packet
``s_axis_tlast``              in     ``clk``    Last beat of a packet
``s_axis_tvalid``             in     ``clk``    Beat valid
``s_axis_tready``             out    ``clk``    Beat accepted when valid and ready
``m_axis_tdata[255:0]``       out    ``clk``    Output stream data
``m_axis_tkeep[31:0]``        out    ``clk``    Valid bytes, contiguous from byte 0
``m_axis_tuser[1:0]``         out    ``clk``    Record type
``m_axis_tlast``              out    ``clk``    Last beat of a record
``m_axis_tvalid``             out    ``clk``    Beat valid
``m_axis_tready``             in     ``clk``    Beat taken when valid and ready
``scan_en``                   in     ``clk``    Scan shift enable, 0 in functional use
``scan_in[15:0]``             in     ``clk``    Scan chain inputs
``scan_out[15:0]``            out    ``clk``    Scan chain outputs
``tck``                       in     --         TAP clock, 50 MHz, asynchronous to ``clk``
``tms``                       in     ``tck``    TAP mode select
``tdi``                       in     ``tck``    TAP data in
``tdo``                       out    ``tck``    TAP data out
``trst_n``                    in     async      TAP reset, active low
============================  =====  =========  ==========================================

The AXI4-Stream ports follow the AMBA AXI4-Stream protocol. Once
``m_axis_tvalid`` is asserted, the beat and its sideband signals are held
until ``m_axis_tready`` takes it. ``s_axis_tready`` may fall and rise in any
cycle, and a beat offered while it is low is simply not taken.

Input packets
-------------

A column arrives as one COLUMN packet, one SAMPLE packet, any number of
STRING packets and one END packet, in that order.

=====  ===========  ========================================================
tuser  Packet       Contents
=====  ===========  ========================================================
0      COLUMN       One beat. Bits 15:0 are the column identifier.
1      SAMPLE       The sample strings, 0 to 8,192 bytes, packed from byte 0.
2      STRING       One string, 0 to 8,192 bytes, packed from byte 0.
3      END          One beat. It ends the column.
=====  ===========  ========================================================

Bytes are packed in order, byte ``i`` of a packet in beat ``i / 32`` at byte
lane ``i % 32``. Every beat but the last has ``s_axis_tkeep`` all ones, and
the last beat has the count of its bytes as contiguous ones from bit 0. A
zero-length SAMPLE or STRING is one beat with ``s_axis_tkeep`` zero. The
last beat of a SAMPLE or STRING may have ``s_axis_tkeep`` zero; it then
carries no byte. Bytes whose ``s_axis_tkeep`` bit is clear are ignored, and
the ``s_axis_tkeep`` of COLUMN and END beats is not read.

The SAMPLE packet holds strings, each behind a length header. You choose
which strings of the column to send, typically its first ones. Fill the
sample, and cut the last string to the space left, with a header that gives
the cut length. A string longer than the sample is cut to 8,190 bytes behind
a two-byte header, so a column of long strings still gets a table.
Symbols and pairs are counted only inside a string, so a sample of many
short strings gives a table for short strings.

================  ===============================================================
Header            Length of the string that follows
================  ===============================================================
``0LLLLLLL``      One byte, the length in bits 6:0 (0 to 127)
``1HHHHHHH``      Two bytes, the first with bit 7 set and the high seven bits
``LLLLLLLL``      of the length, the second with the low eight (0 to 32,767)
================  ===============================================================

A string of ``n`` bytes takes ``n + 1`` sample bytes below 128 and ``n + 2``
from 128 up. The headers count against the 8,192-byte limit of the sample.

The engine handles errors in the packet order as follows. Each case sets the
column's error flag, which the next END record reports.

* A packet of an unexpected type is accepted and discarded whole. That
  includes a second SAMPLE, an END before the SAMPLE, a COLUMN inside an
  open column, and any packet between an END and the next COLUMN. A
  discarded STRING is not counted. A packet between an END and the next
  COLUMN sets the error flag of the next column.
* Bytes of a SAMPLE or STRING beyond 8,192 are discarded; the string keeps
  its first 8,192 bytes and is counted.
* A sample string whose header or bytes run past the end of the sample is
  cut at the end of the sample and built from as it is.
* COLUMN or END packets of more than one beat have their later beats
  discarded. An END packet ends the column at its last beat, and that
  column's END record reports the error.

Ingest holds a two-beat input buffer, so ``s_axis_tready`` falls up to two
beats after one of the following stalls begins, and is low while it lasts:

* while ``rst_n`` is asserted, and until the memory clear that follows it
  has finished (about 300 cycles),
* while the TAP's MBIST select bit is set, and during the memory clear after
  it is cleared,
* from the last beat of a SAMPLE until the table of that column is
  installed,
* at a COLUMN packet, until the END record of the previous column has left
  ``m_axis``,
* while the 8 KB string ring is full, or the context that takes the next
  string still holds a waiting string.

Output records
--------------

For each column the engine sends a TABLE record, then a CODE record (left
out when the column has no strings), then an END record.

=====  ======  ========================================================
tuser  Record  Contents
=====  ======  ========================================================
0      TABLE   69 beats: header, symbol lengths and symbol bytes.
1      CODE    The segments of every string, in input order, packed.
2      END     One beat: column identifier, string count and error flag.
=====  ======  ========================================================

TABLE record. Every beat has ``m_axis_tkeep`` all ones, and beat 68 has
``m_axis_tlast``.

==========  =====================================================================
Beat        Contents
==========  =====================================================================
0           Bits 15:0 column identifier, bits 23:16 symbol count ``n`` (0 to 255),
            other bits zero
1 to 4      Symbol lengths, 4 bits each. Beat ``1 + q`` holds codes ``64q`` to
            ``64q + 63``, code ``64q + i`` in bits ``4i + 3 : 4i``.
5 to 68     Symbol bytes, 64 bits each. Beat ``5 + q`` holds codes ``4q`` to
            ``4q + 3``, code ``4q + i`` in bits ``64i + 63 : 64i``, first byte
            in the low bits.
==========  =====================================================================

Codes ``n`` to 255 have length 0 and zero bytes, and so do the bytes of a
symbol beyond its length. Code 255 is the escape and never a symbol.

CODE record. The record carries a byte stream, byte ``k`` in beat ``k / 32``
at byte lane ``k % 32``. Every beat but the last has ``m_axis_tkeep`` all ones;
the last has its bytes as contiguous ones and ``m_axis_tlast``, and zero in
the bytes past them. The stream is
the segments of string 0, then those of string 1, and so on in input order.

A string's codes form a code-byte sequence. A symbol code is one byte
(0 to 254). A byte that no symbol covers is sent as the escape 255 followed
by the literal byte. The sequence is cut into segments of 15 bytes, the last
one holding the remaining 1 to 15 bytes. A segment is a header byte followed
by its bytes:

=========  ==================================================
Header     Meaning
=========  ==================================================
bits 3:0   Count of code bytes that follow, 0 to 15
bits 6:4   Zero
bit 7      Last segment of the string
=========  ==================================================

A zero-length string is one header byte ``0x80``. Note that an escape and
its literal may fall into two segments. To decode a string, you concatenate
the bytes of its segments up to the one with bit 7 set, then replace each
code by its symbol and each escape pair by its literal.

END record. One beat with ``m_axis_tkeep`` all ones and ``m_axis_tlast``.
Bits 15:0 are the column identifier, bits 47:16 the number of strings, and
bit 48 the error flag. Other bits are zero.

Throughput
----------

The sustained encode rate is one lookup per cycle for each lane, two at two
lanes, while every context of the lane has work. A lookup consumes 1 to 8
input bytes and emits one code or one escape pair. The ring also bounds the
rate: a string of ``L`` bytes takes ``2 x ceil(L / 32)`` ring cycles, so
strings whose lookups average close to 8 bytes run below one lookup a cycle
for each lane. The sustained rate on text is at least 950 lookups per kcycle
for each lane (1,900 at two lanes).

Each string goes to a free context, an idle one first, and the codes still
leave in input order. Each context can hold 32 finished segments (up to 480
code bytes) ahead of the packer at one and two lanes, and 21 at three, so
strings whose codes fit in that, about 240 bytes of incompressible data or
1 KB of text, run at 85% or more of one lookup a cycle for each lane. Beyond
that, the contexts behind the oldest string fill their segments and wait, and the
rate approaches one lookup every four cycles for each string longer than 480
code bytes. Short strings are limited by the reorder store, a single-port
memory in which the packer reads a segment every other cycle and the lanes
write in the cycles between. A column of strings of one segment each
therefore runs at one string every two cycles once it is under way, at two
and three lanes. At one lane, strings that need a lookup are held back
further by the lane's single pipeline.

A table build on a full 8,192-byte sample takes at most 80,000 cycles from
the last SAMPLE beat to the first TABLE beat, whatever the strings in the
sample.

Ordering and shared resources
-----------------------------

=================================================  ==============================================
Case                                               Outcome
=================================================  ==============================================
Strings of one column finish out of order          Codes leave in input order.
Ingest write and a lane read on the ring           One access a cycle. Lanes first (lane 0
in one cycle                                       before lane 1), then ingest; the order is free
                                                   and does not change any output bit.
Two lanes write a segment in one cycle             One is stored first; the order is free.
The builder's header walk and a lane or ingest     Cannot meet: the walk runs after the last
on the ring                                        SAMPLE beat is written and before any segment
                                                   is handed out.
Tokens of eight contexts in one build round        Counted in the fixed order of the
                                                   specification, section "Counting".
A COLUMN packet while the previous column's        Held until the previous END record has left.
records are still leaving
A second SAMPLE in a column                        Discarded, with the error flag set.
=================================================  ==============================================

Resets
------

=============  ==================================================================================
Reset          Effect
=============  ==================================================================================
``rst_n``      Synchronous to ``clk`` through a two-flop synchroniser. Clears the ingest, lanes,
               builder, packer and MBIST engine. The column in progress is lost. ``m_axis_tvalid``
               falls two cycles after ``rst_n`` falls, and ``s_axis_tready`` stays low until the
               memory clear ends, 258 to 300 cycles after ``rst_n`` rises. An MBIST run in
               progress stops and its status bits read zero. A status capture up to three
               ``tck`` periods after ``rst_n`` falls can still read a finished run whole. If the
               TAP still requests a run, the run starts again from its first element once
               ``rst_n`` is released.
               Minimum length: 4 ``clk`` cycles.
``trst_n``     Asynchronous. Puts the TAP in Test-Logic-Reset, loads IDCODE into the instruction
               register and clears the MBIST control register. The engine sees the MBIST select
               fall two ``clk`` cycles later, and then runs its memory clear as after ``rst_n``.
               Hold ``tms`` at 1 for at least one ``tck`` rising edge on each side of the release,
               so that the TAP stays in Test-Logic-Reset. ``trst_n`` must be low at power-up.
               Minimum length: 10 ns (no clock is needed).
Both           Each acts as above. The memory clear follows the release of ``rst_n`` and does
               not wait for ``trst_n``, which holds the MBIST select low while it is asserted.
=============  ==================================================================================

Neither stream accepts or sends a transfer while the logic behind it is in
reset: ``s_axis_tready`` and ``m_axis_tvalid`` are low from the second
``clk`` edge after ``rst_n`` falls, or after the MBIST select is set, until the
clear has ended. ``m_axis_tlast`` and ``m_axis_tuser`` are 0 whenever
``m_axis_tvalid`` is low, while ``m_axis_tdata`` and ``m_axis_tkeep`` are
undefined until the first beat is sent.

TAP
---

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register.
``tdo`` changes only at the falling edge of ``tck``, as the standard
requires, and is 0 outside the Shift-IR and Shift-DR states. There is no
boundary scan register, so EXTEST and SAMPLE are not provided.

===========  ======  ========  ====================================================
Instruction  Code    Length    Register
===========  ======  ========  ====================================================
IDCODE       0001    32        ``0x15CE0001`` (version 1, part 0x5CE0, bit 0 set)
MBIST_CTRL   1000    2         MBIST control
MBIST_STAT   1001    1 + 2M    MBIST status of the M macros (21 bits at two lanes)
BYPASS       1111    1         Bypass; any code not listed also selects it
===========  ======  ========  ====================================================

The engine has ``M = 6 + 2 x LANES`` macros, ten at two lanes. After reset
the instruction register holds IDCODE. Capture-IR loads ``0001``, and the
instruction register takes the shifted code at the falling edge of ``tck``
in Update-IR. Data registers shift least significant bit first.

MBIST control, updated at the falling edge of ``tck`` in Update-DR and read
back at Capture-DR:

=====  =========  =================================================================
Bit    Name       Use
=====  =========  =================================================================
0      select     1 hands every macro to MBIST and holds the engine in reset
1      run        1 starts March C- on every macro (with select set); 0 clears done
=====  =========  =================================================================

Set select first, then select and run together, and keep both until you have
read the status. Clearing select releases the engine from the second ``clk``
edge after the update, and the engine then clears its memories as after
``rst_n`` before it accepts a packet.

MBIST status, loaded at Capture-DR:

=========  ======  ========================================================
Bits       Name    Use
=========  ======  ========================================================
0          done    The run has finished
M:1        pass    One bit a macro: the run finished without a mismatch
2M:M+1     fail    One bit a macro: a mismatch was seen
=========  ======  ========================================================

The done bit reaches ``tck`` through a two-flop synchroniser. The TAP copies
the fail bits at the first rising edge of ``tck`` that sees the synchronised
done, and reports done with that copy from two rising edges later, if done is
still set. Before that, and from the rising edge at which the synchronised
done falls, every bit reads zero. A capture therefore reads either a finished
run or zero.

The macros are numbered as follows, where ``l`` is a lane from 0 to
``LANES - 1``. At two lanes, 2 to 5 are the lanes' tables and 6 to 9 the rest.

=================  ==========================
Index              Macro
=================  ==========================
0                  sample buffer 0
1                  sample buffer 1
2 + 2l             lane ``l`` hash table
3 + 2l             lane ``l`` first-byte table
2 + 2 x LANES      pair-count table
3 + 2 x LANES      heap memory
4 + 2 x LANES      single-count table
5 + 2 x LANES      symbol store
=================  ==========================

The run takes M x 256 accesses on ``clk`` plus a few cycles, about 2,600
cycles at two lanes, or 2.6 us at 1.0 GHz. The MBIST run leaves the memories
at zero, and the engine clears them again after the select bit falls.
