B9: RTL repairs of the build time, the packer, ingest and the TAP
=================================================================

Six defects of the RTL at ``4c38f1d`` were mended, each with a bench test
that fails on the RTL before its mend. The bench is built with Verilator as
the sign-off configuration builds it (two lanes) and each new test is run
alone with its ``+test=`` name. The sign-off check runs each from an existing
run, since the bench already has its twelve runs.

===================  ==============================  =====================================
Test                 Called from the run             Defect
===================  ==============================  =====================================
``build_headers``    ``build_worst``                 Header runs held the counting order
``build_walk``       ``build_worst``                 Header walk at one lane
``one_segment``      ``long_strings``                Packer's heap port order
``empty_last_beat``  ``edge_cases``                  Error flag on an empty 257th beat
``tap_edges``        ``tap_idle``                    ``tdo`` and update edges of the TAP
``status_reset``     ``mbist``                       MBIST status captured at ``rst_n``
``build_runs``       ``edge_cases``                  Walk over two-byte empty headers
===================  ==============================  =====================================

The bench of ``0f3f675`` against the RTL of ``4c38f1d``::

  test build_headers: error at cycle 183825: build of set header_runs took 182953 cycles, limit 80000
  test one_segment: error at cycle 38343: 4492 strings of one segment in 10564 cycles, below one every two cycles
  test empty_last_beat: error at cycle 47192: output beat 73 of set empty_last_beat differs from the expected one
  test tap_edges: error at cycle 453: tdo changed to 1 while tck was high (state 4)
  test status_reset: error at cycle 413: tdo changed to 1 while tck was high (state 11)

``status_reset`` stops at the ``tdo`` monitor there. Against the RTL of
``5d52874``, where ``tdo`` and the update registers follow the falling edge
but the status is not yet mended, it fails on its own check and
``tap_edges`` passes::

  test status_reset: error at cycle 6233: MBIST status 0x000001 with rst_n around Capture-DR, expected 0x0007ff or zero

With the MBIST control register of ``5d52874`` put back on the rising edge,
``tap_edges`` fails on the update edge::

  test tap_edges: error at cycle 1466: s_axis_tready is not low while the engine is held in reset

At one lane, with the lanes' header reading in place but before the walk's
change (``scripts/bench_lanes.sh 1`` at ``a57e120`` and the new sets)::

  test build_worst: error at cycle 527066: build of set empty_run took 84116 cycles, limit 80000
  test build_walk: error at cycle 83154: build of set empty_straddle took 82280 cycles, limit 80000

The mends
---------

* Lane: a header slot passes every empty string in its 8-byte window, and a
  token that ends its string reads the headers after it in its own slot, so
  a context in a run of headers no longer holds the others back for long.
* Builder: the header walk passes a run of empty strings (``0x00`` or
  ``0x80 0x00``) in one step.
* Packer: a segment read takes the heap port whenever it may issue. A read
  never follows a read, so the lanes' writes keep every other cycle.
* Ingest: the error flag is set for a beat past the 256th only when it
  carries bytes.
* TAP: ``tdo`` is a flop on the falling edge of ``tck``, and the
  instruction and MBIST control registers load on the falling edge in
  Update-IR and Update-DR.
* TAP and MBIST: the TAP copies the fail bits at the first edge of its
  synchronised done and reports done with the copy two edges later if done
  is still set. The engine's pass flops are gone, and pass reads as the
  complement of the copy.

Results
-------

Sign-off checks ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` at ``c83af10`` (the three RTL branches merged) pass: coverage
100% of lines and 99.5% of branches; 27 of 30 mutants caught overall and
19 of 20 in control. Its survivors were the three of release 1.1 and one
in the new walk: the term that passes a two-byte empty header at byte 1 of
the walk's eight bytes, stuck at 0, which only slows the walk. The test
``build_runs`` (from the run ``edge_cases``) now holds two full samples of
eight-byte groups of empty strings, with the two-byte headers at odd and at
even bytes (``empty_odd``, ``empty_even``), to the specification's build
estimate. With the term stuck at 0 by hand::

  test build_runs: error at cycle 50382: build of set empty_odd took 49510 cycles, estimate 45763

In a run of ``.ci/run`` on a clean clone of ``a539a94`` (``make test``, the same
RTL) the checks pass with 28 of 30 mutants caught overall and 19 of 20 in
control; the survivors are the three of release 1.1 that the README
explains.

===========================================  =========  =========
Figure, two lanes                            Before     After
===========================================  =========  =========
Build, header runs of the first sample       182,953    43,263
Build, 7,168 empty strings and one string    81,069     44,354
Build, 8,192 empty strings                   57,129     17,726
Build, workload                              46,043     46,039
Build, two 4,094-byte strings                61,016     61,016
Strings per kcycle, one segment each         425        500
Lookups per kcycle, workload                 1,978      1,981
Lookups per kcycle, 64-byte strings          1,967      1,962
Lookups per kcycle, 1 KB strings             1,766      1,769
===========================================  =========  =========

The before figures of the first two rows and the rate row are the failing
tests' own figures on the old RTL; the others are the sign-off bench of
``4c38f1d`` and of ``c83af10``.

Not checked here: gate simulation, timing and area, which need the layout
(run R14). At one lane the rate of one-segment strings is 470 per kcycle,
below one string every two cycles, because the lane's single pipeline
bounds strings that need a lookup. The interface page states the rate for
two and three lanes.

``make bench-lanes`` at ``10f1cb4`` (one and three lanes, sets generated for
each count): at three lanes every run passes but ``edge_cases``, which stops
at the set ``sample_headers`` that the generator cannot make for three
lanes; the ``mbist`` run, which assumed ten macros, now passes at both
counts. At one lane ``workload`` fails its two-lane rate (995 lookups per
kcycle), ``long_strings`` the one-segment rate (470 per kcycle) and
``edge_cases`` stops at the set ``lengths``.
