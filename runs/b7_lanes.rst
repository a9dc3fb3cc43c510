B7: the bench at one and three lanes
====================================

The block is built with two lanes, and the bench and its vector sets were
written for that count. Run B7 builds the bench against copies of the RTL
whose ``LANES`` default is 1 and 3, generates the vector sets for each count
from the model, and runs the twelve bench runs of the sign-off
configuration with the bench's own watchdog. You repeat it with
``make bench-lanes``, which calls ``scripts/bench_lanes.sh`` once for each
count in ``LANES_LIST`` (``1 3`` by default) and writes everything under
``build/bench_lanes/LANES``. The target is not part of ``make test``.

The bench opens its sets by the relative path ``tests/cases/NAME`` and has
no plusarg for another folder. The script therefore runs the simulator from
its output folder, where the generated sets stand under ``tests/cases``, and
the bench itself is unchanged. A ``+cases=`` plusarg with ``tests/cases`` as
its default would be the smallest change to the bench if the runs ever have
to start elsewhere.

B7 ran on commit ``4b8e186``, whose RTL, bench and model are those of
commit ``4c88fa9`` (run B6), with the new script and target uncommitted. At
two lanes the script reproduces B6: the generated sets are identical to the
committed ones, all twelve runs pass, and every figure in the table below
matches. Sets generated for two lanes against a one-lane copy fail every
run, so a mismatch between sets and RTL cannot pass::

  test workload: error at cycle 47270: output beat 1 of set workload differs from the expected one
  test=workload: FAIL in 0 s, see .../build/bench_lanes/bad/logs/test=workload.log
  bench_lanes: FAIL at LANES 1 in 34 s

Results
-------

=============================  ==============  ==============================
Run                            One lane        Three lanes
=============================  ==============  ==============================
``workload``                   fail (rate)     pass
``long_strings``               pass            fail (``long1k`` beat 85)
``build_worst``                pass            fail (``one_string`` hangs)
``edge_cases``                 fail (no set)   fail (no set)
``columns``                    pass            fail (``ring_reuse`` hangs)
``backpressure``, seeds 1, 4   pass            pass
``reset_rst``                  pass            pass
``mbist``                      fail (width)    fail (width)
``tap_reset``, ``tap_idle``    pass            pass
``resets_together``            pass            pass
=============================  ==============  ==============================

=====================================  ==============  ========  ===========
Figure                                 Two lanes (B6)  One lane  Three lanes
=====================================  ==============  ========  ===========
Build, full sample of text             46,043          46,677    46,027
Build, one 8,190-byte string           60,973          60,969    --
Build, two 4,094-byte strings          61,016          60,992    --
Build, 4,096 one-byte strings          28,691          28,703    28,784 *
Build, 4,096 strings ``ab``            36,728          50,311    36,700 *
Build, short strings                   33,780          42,338    33,730 *
Build, 8,192 empty strings             57,129          77,564    50,352 *
Lookups per kcycle, workload           1,978           995       2,866
Lookups per kcycle, 64-byte strings    1,967           992       2,880
Lookups per kcycle, 1 KB strings       1,766           954       --
CODE bytes, ``ab`` / short strings     8,192 / 6,000   same      same *
=====================================  ==============  ========  ===========

Figures marked * come from a copy of the bench, kept out of the
repository, that leaves out the two sets that hang at three lanes. The
CODE sizes equal the model's at every count.

At one lane the worst build is 8,192 empty strings at 77,564 cycles, 2,436
under the limit of 80,000. The same set measured 69,372 cycles before the
header walk took its latch cycle, and the difference is exactly 8,192, one
cycle a string, as the specification's estimate of about 77,600 expected.

Failures of the bench and the sets
----------------------------------

Three of the failures come from the bench and the sets, which assume two
lanes, and not from the RTL:

* ``workload`` holds the rate to 1,900 lookups per kcycle, the two-lane
  figure. One lane gives 995, close to its ceiling of one lookup a cycle.
* ``mbist`` shifts 21 status bits and expects ten pass bits, but the status
  register holds ``1 + 2 (6 + 2 LANES)`` bits. The bench read pass
  ``0011111111`` fail ``0000000000`` at one lane and pass ``1111111111``
  fail ``0000000011`` at three, which is what eight and twelve set pass bits
  and no fail bit look like in the ten-macro layout. March C- most likely
  passed, but the bench could not tell.
* The model refuses three sets. ``sample_headers`` and ``empty_after_moved``
  put a header on cut 1 of an 800-byte sample at byte 100, which is that
  cut only at two lanes (200 at one, 66 at three), and at one lane
  ``lengths`` emits no five-byte symbol. ``edge_cases`` stops at the first
  missing set. At three lanes ``trailing_zero``, ``lengths`` and ``errors``
  passed first, at one lane only ``trailing_zero``, and neither set on a
  cut was run at either count.

The three-lane hang (design review, S1-6)
-----------------------------------------

In ``one_string`` the engine takes all 551 input beats and stops after 342
of its 382 output beats, when the packer moves on from the 8,190-byte string
to the next one (1,024 bytes, context 1)::

  test build_worst: error at cycle 294600: time-out: set one_string made no progress for 200000 cycles (551 of 551 input beats, 342 of 382 output beats)

Each lane context starts encoding with 32 segment credits
(``CREDIT_START`` in ``sce_lane``), while the packer gives each context
``ROWS = 256 / (4 LANES)`` rows of the reorder store. The two agree at two
lanes only. At three lanes a context has 21 rows, so a context that runs
ahead of the oldest string can write 32 segments into them. Print
statements on the packer's row counters (in a copy of the bench) show
context 1 writing rows 0 to 20 of its region, wrapping onto its own
unread rows 0 to 10, and its five-bit occupancy wrapping from 31 to 0 on
the 32nd write::

  probe cycle 67880: context 1 occupancy 31 -> 0, write row 10 (address 31), read row 0, head context 0, string index 0, out beat 118
  probe cycle 100000: head context 1 string 1 order count 3 stored 000000001100 out beat 342
  probe   lane 0 credits 32 0 25 31

When string 1 reaches the head, its context reads as empty, so no read
issues and no credit returns, and the context waits for credit forever.
The same overflow without the wrap to 0 overwrites unread rows, which gives
the wrong beat 85 of ``long1k``, and ``ring_reuse`` hangs the same way in
``columns``. The RTL before the string boundaries has the same constants,
which is why it hangs at the same beat.

The proposed fix gives both sides one row count. ``sce.sv`` would pass the
rows per context to the lane and the packer as a parameter, and the lane
would start each context with that many credits, capped at 32 so that the
six-bit counter holds it (21 at three lanes, 32 at one and two). An
assertion in the packer that no write meets a full region would catch a
repeat. The specification's reorder store section, which gives context
``k`` rows ``32k`` to ``32k + 31``, would state the rows as a function of
the lane count. Fewer credits make a context that runs ahead stall sooner,
so the three-lane rate for long strings must be measured again after the
change. The RTL was not changed.

After the fix
-------------

The fix went in as the proposal describes: ``sce.sv`` derives the rows of
a context, ``256 / (4 LANES)`` capped at 32, and passes it to each lane as
its starting credit and to the packer as its region size, and the packer
asserts that no write lands in a full region. ``make bench-lanes`` then
gave, at three lanes:

=====================================  ===========
Figure                                 Three lanes
=====================================  ===========
Build, one 8,190-byte string           60,995
Build, two 4,094-byte strings          61,014
Build, full sample of text             46,027
Build, 8,192 empty strings             50,352
Lookups per kcycle, workload           2,866
Lookups per kcycle, 64-byte strings    2,880
Lookups per kcycle, 1 KB strings       779
=====================================  ===========

``workload``, ``long_strings``, ``build_worst``, ``columns``, both
``backpressure`` seeds, ``reset_rst``, ``tap_reset``, ``tap_idle`` and
``resets_together`` pass. ``edge_cases`` and ``mbist`` still fail, for the
bench's two-lane assumptions above. The one-lane figures are unchanged. At
three lanes 1 KB strings run at 779 lookups per kcycle, below one lane's
954, because a context with 21 credits that runs ahead stalls sooner.

With the three-lane copy's credits forced back to 32, the assertion fired
in both runs tried::

  %Error: sce_packer.sv:277: Assertion failed in sce_tb.dut.u_packer.region_space: 'assert' failed.

At two lanes the bench, mutant and coverage check gave the figures of run
B6 (28 of 30 and 20 of 20 mutants, 100% of lines and 99.3% of branches).
Synthesis at two lanes gives a netlist identical byte for byte to that of
run R2. It took one flow change: synthesis now reads the RTL with
``--ignore-assertions`` instead of removing the assertion cells after
elaboration, since those cells, although removed before mapping, renumbered
the later cells and changed the mapping.

Not checked
-----------

Mutants, coverage, gate-level runs and the flow were not run at one or
three lanes. Nothing checks that an instance which sets ``LANES`` also
sets the row count of the lane and the packer, which both default to 32.
The two-lane netlist was compared with R2's after synthesis only; the
later stages were not run on it, since their inputs are the same bytes.
