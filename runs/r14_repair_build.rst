R14: layout of the repaired RTL
===============================

Run R14 lays out the RTL frozen at ``c83af10`` (run B9) with the flow of
``fa7ee07``, at the grade's period of 0.952 ns, in a build folder of its own.
Synthesis, floorplan and global placement come from a first start of the
same build at ``5fd4d1b`` (run R13's number is taken by release 1.1's
sign-off, so that start has no row of its own), whose placement and tree
stage were stopped when the falling-edge flops' ``scan_en`` path was
mended. Placement onward ran again at ``fa7ee07``.

Falling-edge flops
------------------

Synthesis maps the TAP's seven falling-edge flops (instruction register,
MBIST control and ``tdo``) to ``DFFASRHQNx1`` behind ``tck_inverter``. A
trial build of the flow's changes, with the same seven flops, read the
paths of ``tck``'s falling edge as follows (ps at SS)::

  path                                     mode           place   tree
  tdo flop to tdo                          func, mbist    +836.7  +846.0
  tdo flop to tdo                          shift, capture +336.7  +346.0
  control to the select synchroniser       func, mbist    +695.0  +697.6
  scan_in[7] to the head of chain 7        shift          +394.9   +58.3
  scan_en to the falling-edge scan muxes   shift          -182.2  -518.2

``scan_en`` passed its port buffer and about 640 ps of fanout buffers, and
the ``tck`` tree reaches its flops about 320 ps before ``clk``'s mean, from
which the input delay counts. With the falling-edge muxes fed from the port
itself, R14's first placement read +323.5 ps on that path with ideal clocks
(``scripts/mode_timing.tcl``, mode shift). The tree stage then delays the
falling-edge branch to 150 ps before ``clk``'s mean.

With the tree built (``cts.odb``, placement parasitics, propagated clocks,
``scripts/mode_timing.tcl`` with the tree's clocks), the seven flops are
clocked at 406.7 ps at SS: nine tree buffers bring ``tck_inverter``'s input
to 304.2 ps against the stage's target of 299.9 ps, and the inverter with
its net adds 102 ps. The target is measured at the inverter's input, so the
flops stand about 100 ps later than the 150 ps lead intends, and ``tdo``
keeps less of the window than ``scan_en``::

  mode shift    tck falling edge: setup into 166.6 ps, out of 67.7 ps; hold into 47.4 ps, out of 71.2 ps
  mode capture  tck falling edge: setup into 4670.7 ps, out of 67.7 ps; hold into 47.4 ps, out of 82.9 ps

The 67.7 ps is ``u_tap.tdo`` to ``tdo`` in shift and capture.

Stages
------

=============  ========  ===========  ========================================================================================================
Stage          Time      Peak memory  Result
=============  ========  ===========  ========================================================================================================
synthesis      1:06      0.4 GB       96,564 cells, 7 falling-edge flops
floorplan      3:14      2.5 GB       planned utilization 52.4% (G3: 52.1%)
global place   13:52     1.4 GB       floorplan and chain checks pass: 50.6% placed, 52.4% with the tree; 16 chains of 1,066 to 1,067, 143 lockup latches
placement      3:18      2.5 GB       SS +9.9 ps (ideal clocks)
tree           29:14     2.4 GB       SS +6.6 ps, hold +30.8 ps at SS and +13.1 ps at FF; 53% utilization (``report_design_area``)
routing        1:49:09   41.3 GB      overflow 0; 0 violations, 0 antenna; extracted SS -3.6 ps (TNS -5.1 ps), FF hold -14.2 ps (TNS -257.7 ps)
ECO            1:00:01   40.0 GB      first attempt, 56 pins from the access check; 0 violations; extracted SS +3.2 ps, FF hold +6.6 ps
final          4:14      4.7 GB       SS +2.3 ps, FF hold +0.9 ps (flow's own extraction and timing)
=============  ========  ===========  ========================================================================================================

The floorplan stage's drop estimate first stopped on the repaired netlist
(``PSM-0069``): spreading 96,585 instances over the rows left the last ones
past the last row. The spread now leaves the widest cell's width free at
the end of each row. Seen to fail on a bad input: the same code on R14's
floorplan database with all but 100 rows removed stops with "the cells do
not fit the rows for the drop estimate (spread 0.66)"; on the full rows it
gives a spread of 2.73.

Routing, from the stage's log::

  route: global route, repaired SS setup WNS -7.8 ps, TNS -11.5 ps; hold WNS 28.9 ps, TNS 0.0 ps
  route: global route, repaired FF setup WNS 143.4 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps
  route: detailed route violations 0
  route: routed, extracted SS setup WNS -3.6 ps, TNS -5.1 ps; hold WNS 27.8 ps, TNS 0.0 ps
  route: routed, extracted FF setup WNS 144.3 ps, TNS 0.0 ps; hold WNS -14.2 ps, TNS -257.7 ps

G3 read -3.6 ps at SS and -6.3 ps of hold at FF at the same point; the ECO
stage repairs both on the routed database. The layout after routing is
``r14_route.png``.

.. image:: r14_route.png

ECO and final stage::

  eco: detailed route violations 0
  eco: eco, extracted SS setup WNS 3.2 ps, TNS 0.0 ps; hold WNS 22.2 ps, TNS 0.0 ps
  eco: eco, extracted FF setup WNS 153.0 ps, TNS 0.0 ps; hold WNS 6.6 ps, TNS 0.0 ps
  final: threshold swaps: 2 pass(es), 0 cells R to L, 5 cells L to SL; SS setup WNS -3.2 ps before, 2.3 ps after (target 15.0 ps)
  final: SS setup WNS 2.3 ps, TNS 0.0 ps; hold WNS 15.8 ps, TNS 0.0 ps
  final: FF setup WNS 144.3 ps, TNS 0.0 ps; hold WNS 0.9 ps, TNS 0.0 ps

By the flow's figures R14 misses the grade's setup margin (+2.3 ps at SS
against +10 ps) and the hold margin at FF (+0.9 ps against +5 ps), where G3
read +18.0 and +12.2 ps at the same point. The sign-off runs were not made
on R14 in this session, so its verdicts are open.

The project's scripts on R14's final database
---------------------------------------------

Run by hand on ``final.odb``, ``final.spef`` and ``final.v`` while the views
were written:

==========================  ======  ============================================================
Script                      Result  Figures
==========================  ======  ============================================================
``check_chains.tcl``        pass    16 chains of 1,066 to 1,067 flops, hops up to 24.8 um, 143 lockup latches, 7 falling-edge heads
``mbist_netlist.sh``        pass    March C- done in 2,860 cycles (3,340 from select); macro 3 alone faulty in the stuck-bit run
``check_clock.tcl`` at TT   pass    SRAM and SRAM-gate clock pins within 60 ps
``check_clock.tcl`` at SS   FAIL    ``clk`` all sinks 100.5 ps (366.3 to 466.8) against 95.2, flops alike, lockup latches 100.3 ps; every branch within
``check_targets.tcl``       FAIL    utilization 53.4% against at most 53% (SLVT 5.0%)
==========================  ======  ============================================================

``check_clock.tcl`` reports ``tck``'s groups as passing whatever their
spread, and prints the ``clk`` limit beside them: ``tck``'s flops spread
268.2 ps (125.2 to 393.4 ps), the latest being the falling-edge branch.
``check_targets.tcl`` reads that branch 10 ns late (``tck`` 125.2 to
10,393.4 ps), because it takes the falling edge's time as latency; its
``tck`` figures are not held to a limit either. Later, by hand on the same
files: ``shift_sim.sh`` passed (every chain shifts, the falling-edge heads
included, 217 s) and ``four_state.sh`` passed (61 s). The power breakdown
was not run on R14.

Sign-off of R14
---------------

Both configurations ran side by side on R14's database at commit
``d2cc348`` (flow files as at ``fa7ee07``), seven jobs each, without
``--record``:

==================  ======================  ======================
Figure              ``sce`` (1.0 ns)        ``sce_1050`` (0.952 ns)
==================  ======================  ======================
Setup               +50.3 ps                **+2.3 ps** (goal +10)
Hold                **+1.0 ps** (goal +5)   **+1.0 ps** (goal +5)
``power_mw``        85.83                   90.07
Drop, VDD and VSS   1.93%, --               **2.02%** (goal 2.0), 1.47%
Port registers      --                      34.9 ps at SS (47.6)
Clock slew, TT      --                      57.9 ps (60)
==================  ======================  ======================

Both verdicts are SIGNOFF FAIL. Besides the goals above, both fail
``electrical`` (``port_buffers``: the ``scan_en`` port's net meets the
seven falling-edge scan muxes and their inverter with no buffer between,
as the placement stage wired them), ``rebuilt`` and ``clocks`` only through
stale ``signoff/pending`` rows (R14's views are the committed ones, and the
port registers now stand within the grade's limit), and ``record``
(``runs/signoff.csv`` holds G3's figures and not the new bench figures).

The setup and hold misses are port paths. The worst setup path runs from
``u_sync_bist_select.q`` through the output gating to ``m_axis_tuser[0]``,
the worst hold path from ``s_axis_tkeep[28]`` into
``u_ingest.entry_bytes[1][0]``. Both count from the register clock pin
that arrives nearest the mean, which the constraints choose when they are
read. The ECO stage read them before the SPEF, took
``u_builder.walk_high[5]`` and repaired against it; read after the SPEF,
as the final stage and the sign-off read them, they take
``g_lane[1].u_lane.front_data[2][63]``. On the ECO's database and SPEF the
first reading gives +3.2 ps at SS and +6.6 ps of hold at FF, the second
-3.2 ps and +0.9 ps. Run R15 repeats the ECO with both causes mended.

The drop peak is local: two ``BUFx12`` clock buffers of lane 0's tree
(``clkbuf_5_14_0`` and ``clkbuf_5_15_0``) stand on the rail at y = 122.85 um,
x = 92.7 um, at the west end of a row segment beside a macro, and read
2.02% there; more than 5 um from that point the map reads at most 1.54%.
