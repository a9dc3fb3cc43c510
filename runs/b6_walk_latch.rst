B6: the header walk's latch cycle, and the string_pending mutant
================================================================

The tree stage of the first build of RTL ``2bf7e52`` (run R1) missed setup
at SS by 130.9 ps, on 892 endpoints, all in the builder's header walk::

  Startpoint: u_ingest.u_sample_0.u_macro
  Endpoint: u_builder.walk_end[0] (rising edge-triggered flip-flop clocked by clk)
   239.8  706.1 v u_ingest.u_sample_0.u_macro/rd_out[7] (fakeram_256x128)
       1491.1   data arrival time
       -130.9   slack (VIOLATED)

The walk read a ring beat and, in the next cycle, selected the header bytes
from the beat (a 32-way byte multiplexer), decoded the length, added it to
the position and compared the end with the sample size, all behind the
SRAM's 240 ps access. The same byte selection also decided the read of a
split header's second beat, so ``walk_position`` to the ring's chip enable
missed by 40.0 ps. The SRAM clock already comes 50 ps after the builder's
flops, and moving it could not help both paths, so the RTL was changed:
the walk now latches the two header bytes in a cycle of their own and
decodes them from flops in the next (commit ``a5a91e2``). A string costs
one cycle more, and a two-byte header across a beat two more.

B6 is the sign-off command's bench, mutant and coverage check
(``signoff run ... --only lock,design,bench,mutants,coverage``). The first
attempt, on ``a5a91e2`` with the old watchdog, failed: the ``build_worst``
test stopped at its watchdog of 400,000 cycles in its seventh build, since
its builds now take about 12,900 cycles more in all (402,788 cycles). The
watchdog now allows 700,000 cycles, seven builds of 80,000 and their
encoding. An independent review of the change then found the low byte's
zero guard unreachable (a split header never starts on the sample's last
byte), which was the one new uncovered branch, and a byte index that ran
past the beat for a header at byte 31 (an unknown value in simulation,
never used). Both were changed, and the figures below are from the run on
the final RTL, which passed.

=============================  ========  ========
Figure                         B5        B6
=============================  ========  ========
Build, full sample of text     45,927    46,043
Build, one 8,190-byte string   60,974    60,973
Build, two 4,094-byte strings  61,016    61,016
Build, 4,096 one-byte strings  28,690    28,691
Build, 4,096 strings ``ab``    34,000    36,728
Build, short strings           32,100    33,780
Build, 8,192 empty strings     48,937    57,129
Lookups per kcycle (8 to 128)  1,978     1,978
Mutants, all                   28 of 30  28 of 30
Mutants, control               20 of 20  20 of 20
Lines covered                  100%      100%
Branches covered               99.3%     99.3%
=============================  ========  ========

The worst build stays at 61,016 cycles against 80,000. The six branches
not covered are in the lane, the packer and the TAP.

Timing after the change
-----------------------

Run P10 built commit ``a5a91e2`` from synthesis through the tree stage with
the flow of commit ``909985c`` (``make cts`` in a clean clone). The flow's
report at the tree stage, placement parasitics:

============================  ================  ================
Figure (tree stage)           R1                P10
============================  ================  ================
Setup WNS at SS               -130.9 ps         +7.5 ps
Setup TNS at SS               -2,861 ps         0
Hold WNS at SS / FF           +33.1 / +15.0 ps  +35.0 / +12.8 ps
Mean ``clk`` insertion at SS  413.7 ps          419.9 ps
============================  ================  ================

The worst path at SS now ends at the sample ring's inputs, from the
builder's hand-out index. The two later commits of the walk (an unreachable
guard on the low byte removed, and the byte index wrapped to five bits) were
not built.

The surviving string_pending mutant
-----------------------------------

The two survivors are the same as in B5. The packer's clock gate held open
only costs power. For ingest's ``string_pending`` reset to 1, the bench was
run with trace probes on the RTL and on a copy with that mutation, both
passing all twelve runs with the same output beats. After any release of
the engine reset, ``choice_valid`` is set at the first ingest clock edge and
the stray ``string_valid`` fires at the next, while ``encode_active`` and
``column_open`` are still 0. The lanes take work from ingest only in encode
mode (``work_valid`` selects ``segment_valid`` otherwise, ``rtl/sce.sv``),
the packer's clock is off at that edge, and its order queue is cleared at
``build_done``. What remains is the context search's start, so the first
string after a reset goes to context 1 instead of context 0, which moves
cycle figures by a few cycles (1,978 against 1,981 lookups per kcycle) and
no output bit. The interface leaves both free, so no port can see the
mutant and no vector set was added. This corrects the reason in
``b4_mutants.rst``, which said that the lanes take the stray string in
build mode and ignore it: they never get it.
