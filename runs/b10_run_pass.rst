B10: runs of empty strings passed a ring beat at a time
=======================================================

At one lane a full sample with runs of empty strings at token numbers 0, 5
and 10 of the first three segments, and one string filling the fourth, took
81,276 cycles from the last SAMPLE beat to the first TABLE beat. A context
in a run spent one slot without a token for each seven or eight bytes, one
slot every four cycles, while the builder waited on it in counting order
and the other contexts stopped with four tokens each. Runs at token
numbers more than four apart were therefore passed one after another.

The lane now measures, in stage D, the run of empty strings from the next
window's start over the two beats that the context holds, up to 32 bytes.
A header slot whose run reaches past its 8-byte window passes the whole run,
and one whose window is not yet complete passes the run alone. A header
slot needs no free token slot, since it emits no token, and a beat that
stage D passes asks for the next one in the same cycle, so a context that
passes a beat each turn finds the next one in its buffer. The counting
order is unchanged. A trace of the builder (a display of the cycles in
which the counting order waited on each context, added to a copy of the
RTL) on run_stagger at one lane reads, for each count phase:

==================  ============================  ===================
Per count phase     Before (lane of ``6fad0ff``)  After (``d160bf8``)
==================  ============================  ===================
Cycles              11,552 to 11,651              9,156 to 9,255
Waits on each run   1,153 to 1,178                357 to 374
Waits on segment 3  6,025 to 6,097                6,025 to 6,097
==================  ============================  ===================

Test
----

The bench's ``build_stagger`` test (called at the start of ``edge_cases``,
since the sign-off allows twelve bench runs) builds the vector sets
run_stagger (runs of three two-byte and one one-byte empty header) and
run_straddle (a two-byte header across each aligned eight bytes). It holds
each build to the limit of 80,000 cycles and to the estimate of the
specification's Cycle budget for such samples. The bench of ``c55db60``
with the lane of ``6fad0ff``, run alone with ``+test=build_stagger`` at
each lane count, fails::

  LANES 1: test build_stagger: error at cycle 82138: build of set run_stagger took 81276 cycles, limit 80000
  LANES 2: test build_stagger: error at cycle 64032: build of set run_stagger took 63170 cycles, estimate 55614
  LANES 3: test build_stagger: error at cycle 57468: build of set run_stagger took 56606 cycles, estimate 50100

On the RTL of ``d160bf8``, and of ``21ea8f6``, which splits the measure
over stages D and A after the first placement of the layout found the
lookup decision 489 ps late, it passes at every lane count with the same
figures:

============  ======  =======  =======
Set           1 lane  2 lanes  3 lanes
============  ======  =======  =======
run_stagger   69,296  49,530   42,806
run_straddle  73,028  53,528   46,647
Estimate      73,696  55,614   50,100
============  ======  =======  =======

run_straddle is the slower of the two because its two-byte header at the
end of each ring beat stops the measure there, so every other slot passes
only that header.

The test then builds three more sets, which the sign-off's mutants led to:
run_beats (runs that end on a ring beat boundary before a one-byte string,
in every segment), run_mixed (the same before a string that crosses into
the next beat, in two segments of each lane, beside segments of one
string) and run_lengths (runs of 1 to 72 bytes between one-byte strings).
They are held to the limit only:

============  ======  =======  =======
Set           1 lane  2 lanes  3 lanes
============  ======  =======  =======
run_beats     18,533  17,844   17,961
run_mixed     63,385  48,405   50,022
run_lengths   23,544  21,819   21,358
============  ======  =======  =======

Other figures
-------------

``make bench-lanes LANES_LIST="1 2 3"`` at ``d984609`` gave the build
figures of the specification's table and of the sets above. At one and three lanes every run but
the known ones passes (``workload`` and ``long_strings`` fail their
two-lane rates at one lane, and ``edge_cases`` stops at the sets that the
generator cannot lay out at one and three lanes, after ``build_stagger``).
empty_odd and empty_even at one and three lanes come from
``+test=build_runs`` alone, since ``edge_cases`` stops before them there.
The largest changes against B9 at one lane:

==============  ======  ======
Set             B9      B10
==============  ======  ======
empty_run       68,001  64,181
empty_straddle  70,757  68,177
walk_worst      74,951  71,131
header_runs     35,585  24,161
==============  ======  ======

The workload at two lanes builds in 46,039 cycles and encodes at 1,983
lookups per kcycle (1,978 before); its last string beat enters at 68,847 ns
instead of 68,872 ns, so the encode window of the power check now ends at
68,775 ns, 72 cycles before it.

With the measure in stage D alone (``d160bf8``) the synthesised area grew
by 404 um2 (23,411 to 23,816 um2) and the floorplan planned 53.2% of the
pinned core, over its stop at 53%. With the measure split over stages D
and A (``21ea8f6``) it grows by 272 um2 (to 23,684 um2), about 136 um2 a
lane, and the floorplan plans 53.0%. At global placement
``check_floorplan.tcl`` reads 51.2% placed and 53.1% with the tree's
planned share, against 52% within 1 point, which stands in
``signoff/pending`` as ``floorplan_utilization``.

Mutants
-------

``make bench-check`` at ``d984609``: lock, design, bench, coverage and
mutants pass. Of the draw, mutant 24 (a bit of the run length inverted in
stage A) survived the bench of ``21ea8f6`` and is caught by run_lengths.
Mutant 28 survives: lane 0's run measure takes the arrival of its front
beat from the context two places on (``d_context[1]`` stuck at 1 in
``front_valid[d_context]``). It matters only for a header slot that starts
in a front beat not yet arrived, which a count added to a copy of the RTL
never found in the sets of ``build_stagger`` at two lanes: since a beat
passed in stage D asks for the next one at once, the next beat has arrived
by the context's next turn. Elsewhere it only shortens a few passes (20
cycles in run_stagger). run_beats catches the same change made in both
lanes, and run_mixed was written to reach it in lane 0 and did not. The
other survivors (0, 9 and 107) are those of B9.

Not done
--------

The probes of earlier runs (short strings staggered with one to eight empty
strings, and empty strings each followed by a one-byte string in every
segment but the last) were not run again. Runs of empty strings more than
four token numbers apart are still passed one after another; only each
run's cost fell.
