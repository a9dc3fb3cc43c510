B11: slots without a token for headers beyond the window
========================================================

At one lane a context also spends a slot without a token on a header that
lies beyond the window of the slot before it: after ``01 xx`` and seven
empty strings the window of the token ``xx`` holds the seven and the next
header lies outside it, so the next slot only reads that header; after
fifteen, a header slot passes eight bytes and a second one takes the
header. The counting order waits on
these slots as it does on a run of empty strings, four cycles each.

The model's set unit_gaps (``model/make_cases.py``, written only when
named, since the bench runs no set of that name) lays out a full sample of
``S`` = 8,192 bytes in ``C`` segments. Each segment but the last holds
units of ``01``, one random byte and fifteen bytes of empty strings, where
a ``00`` at an address 7 mod 8 with another after it is ``80`` (a two-byte
header across the aligned boundary). Segment ``k`` starts with one string,
behind a two-byte header, as long as the units of the segments before it,
so that its units stand at the token numbers after theirs, and ends with a
string that fills it; the last segment holds one string. At one lane the
units stand at token numbers 0 to 119, 120 to 232 and 233 to 338.

``scripts/unit_gaps_sweep.sh`` builds the bench (``scripts/bench_lanes.sh``,
run ``build_headers`` alone) and runs ``build_headers`` once for each seed
of the set's random bytes with the sample in place of header_runs, whose
``build_cycles_header_runs`` figure is then the sample's build time (last
SAMPLE beat to first TABLE beat). Each run checks the table and codes
against the model. Run at commit ``9b408e3`` on a clean clone, each lane count into a folder of its own:

=========  ===================  ===========================
Lanes      Seeds 1 to 40        Seed 1029 (the set's own)
=========  ===================  ===========================
1          79,721 to 79,846     79,793
2          59,370 to 59,522     59,485
3          50,744 to 50,866     50,865
=========  ===================  ===========================

Every run passed, so the limit of 80,000 cycles holds on this layout by at
least 154 cycles at one lane. No placement of slots without a token was
searched for a worse one, so this is the longest build known, not a bound.

The specification's Cycle budget now names these slots, states that the
count phase stays near ``S`` cycles only at two and three lanes, and gives
this figure as the longest build known at one lane; the README gives it
beside the bench's own samples.
