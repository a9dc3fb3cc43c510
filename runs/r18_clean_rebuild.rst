R18: the present flow again from an empty build folder
======================================================

Question: does the present flow, with the final stage as R16 ran it (no
threshold swaps of clock buffers), rebuild R16's layout from an empty
build folder in one session, and what does sign-off read on it?

Method
------

A clean clone of ``2a8b2fc`` ran ``make eco`` into an empty build folder
(its stages up to the ECO have the same inputs as at ``09a0bb4``); the
clone was then brought to ``09a0bb4`` and ran ``make signoff``, which built
the final stage, the GDS and the views and started both sign-off runs
side by side at seven threads each. No database of an earlier session was
used.

Stages
------

==================  ========  ==========  ==============================================
Stage               Time      Memory      Figures (flow's, SS at 0.952 ns)
==================  ========  ==========  ==============================================
Synthesis           1.6 min   0.4 GB      as R16
Floorplan           4.2 min   2.5 GB      53.0% planned; static drop 1.71% (planning)
Global placement    20.2 min  1.4 GB      one scan hop of 30.3 um (chain 3 into
                                          ``u_builder.walk_byte[1]``), as R16
Placement           5.5 min   2.4 GB      as R16
Tree                30.9 min  2.5 GB      setup -12.3 ps, TNS -244.8; hold +35.2 at SS,
                                          +12.0 at FF, as R16
Global route        --        --          overflow 0; setup -16.6 ps after repair, as R16
Routing             2 h 16    41.6 GB     0 violations, 0 antenna nets; extracted
                                          setup -9.8 ps at SS (R16 -9.0), hold -2.7 ps
                                          at FF (R16 -2.8)
ECO                 1 h 06    41.2 GB     routed in its first attempt (54 pins without
                                          access point, 263 nets unrouted); setup
                                          +6.1 ps at SS, hold +11.7 ps at FF
Final               4.9 min   5.4 GB      3 cells R to L, 4,733 SL to L (75 back);
                                          setup +6.0 ps at SS, hold +11.7 ps at FF
==================  ========  ==========  ==============================================

Every figure up to global routing equals R16's; the detailed router does
not repeat exactly, and from routing on the figures differ by under 1 ps.
From the start of synthesis to the written views took 4 h 34 min (R16's
stage times add up to about 5 h 15 min).

Sign-off
--------

Both runs finished (about 70 minutes side by side):

- 1.0 GHz (``signoff/sce.toml``): SIGNOFF FAIL on ``rebuilt`` alone; every
  other check passed (setup +53.6 ps at SS, hold +11.7 ps at FF,
  87.234 mW, drop 1.532%, register clock slew 37.4 ps at TT).
- The grade (``signoff/sce_1050.toml``): SIGNOFF FAIL on ``rebuilt``, and
  OPEN on setup, +5.64 ps at SS against +10 (R16 +6.35), and on the port
  registers, 48.953 ps from their mean at SS against 47.6 (61 of 1,155;
  R16 48.975); 91.547 mW, drop 1.608%.

``rebuilt`` failed because the committed views were R16's: eight input
capacitances of ``s_axis_tdata`` pins in each Liberty model differ by 2 to
4% (for example ``s_axis_tdata[203]``, 2.0454 against 2.1336 fF at FF),
over the check's 1%, from the router's different wires. The LEF was the
same. R18's views are now in ``views/``, and ``signoff run --only
rebuilt`` passes on them in both configurations; no full run has been made
with them committed.

``make signoff`` went on to the project's scripts. The scan shift
simulation, the MBIST netlist bench and the four-state simulation passed
on R18's final netlist; ``check_chains.tcl``, ``check_targets.tcl`` and
``check_clock.tcl`` read the same misses as on R16, listed in
``signoff/pending``: the longest scan hop 30.3 um, utilization 54.0%, and
``clk`` spread over 122.5 ps (104.7 ps over the flops). The power
breakdowns, drop maps and build-phase power had not run when the session
ended, and were not read.

The threshold swaps of clock buffers (``flow/clock_swap.tcl`` at
``50314d1``) ran beside it on a copy of R18's ECO database: 13 swaps kept,
the same buffers as in R17, and the flow's SS setup WNS 6.1 to 14.6 ps,
FF hold 11.0 ps. ``signoff run signoff/sce_1050.toml --only clocks,slack``
on that database (commit ``50314d1``): ``slack`` passed (setup +14.4 ps at
SS, hold +11.0 ps at FF), and ``clocks`` read FAIL with 32 of 34 items
passed, the two failures being the pending rows of
``port_skew/func/SS/clk`` and ``port_skew/mbist/SS/clk``: nothing fails
under them, and the command asks for the rows to be removed. This is the
likely reading of R17's ``clocks`` failure too: the swaps bring the port
registers within 47.6 ps in sign-off, and the grade's setup goal of
+10 ps is met on that database. No whole sign-off has been run with the
swaps.
