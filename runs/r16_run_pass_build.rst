R16: layout of the run pass's RTL
=================================

R16 lays out the RTL of ``95bfda6`` (the lanes' run pass, run B10) with
the flow of ``d750255``, ``a73a77d`` and ``6037a59``: the constraints read
again after parasitics, ``scan_en``'s falling-edge loads behind a buffer of
their own, and the ECO's move of short output launch clocks. It is the
first build of those mends from synthesis on. It runs as ``make gds
views`` in an empty build folder, at ``clk`` 952 ps.

A first attempt (R16a, ``92eb262``) measured the run in stage D alone. The
STA of its global placement, with placement parasitics at SS and 0.952
ns, put the lookup decision at 1,377 ps::

  Startpoint: g_lane[0].u_lane.turn[0]
  Endpoint: g_lane[0].u_lane.a_lookup
     5   10.4   85.4   87.8  267.8 ^ _097252_/Y (NAND2x2_ASAP7_75t_SL)
     1    1.6   26.0   62.6  453.9 ^ _099567_/Y (OA222x2_ASAP7_75t_R)
     2    6.7   80.3   78.2  639.8 ^ _101944_/Y (AND4x1_ASAP7_75t_SL)
  ...
                            1376.6   data arrival time
                            -488.8   slack (VIOLATED)

The path runs from the context rotation through the 512-bit beat mux, the
byte compares, the shift to the window's start and the run's length into
the lookup decision, about 35 cells. The placement stage's repair started
at -525.7 ps on 5,528 endpoints. The build was stopped and the measure
split over stages D and A (``21ea8f6``), which leaves every build figure of
the bench unchanged and takes 132 um2 less.

Stages
------

==================  ========  ==========  ==============================================
Stage               Time      Memory      Figures (flow's, SS at 0.952 ns)
==================  ========  ==========  ==============================================
Synthesis           2.2 min   0.4 GB      23,684 um2 (R14: 23,411)
Floorplan           7.0 min   2.4 GB      53.0% planned; static drop 1.71% (planning)
Global placement    27.1 min  1.4 GB      check_floorplan 51.2% placed, 53.1% with the
                                          tree's share; one scan hop of 30.3 um
Placement           6.1 min   2.4 GB      repair from -228.3 ps (2,518 endpoints) to
                                          -10.7 ps (70, ``m_axis_tlast``); R14 +9.9
Tree                37.4 min  2.5 GB      setup -12.3 ps, TNS -244.8; hold +35.2 at SS,
                                          +12.0 at FF; R14 +6.6 and +13.1
Global route        --        --          overflow 0; setup -64.6 ps before repair
                                          (R14 -77.5), -16.6 ps after
Routing             2 h 37    41.7 GB     0 violations, 0 antenna nets; extracted
                                          setup -9.0 ps at SS, hold -2.8 ps at FF
==================  ========  ==========  ==============================================

Two of the project's checks miss at global placement and stand in
``signoff/pending``: ``check_floorplan.tcl``'s utilization (53.1% with the
tree's share against 52% within 1 point) and ``check_chains.tcl``'s
longest hop (30.3 um into ``u_builder.walk_byte[1]`` on chain 3, against
30 um). The continuous integration run of ``b75cee1`` failed on the hop,
which was not listed then.

ECO and final stage
-------------------

The ECO stage ran from R16's saved ``route.odb`` with the flow of
``45855a6`` (no flow file changed since ``95bfda6``), as the first part of a
``make signoff``; a first attempt at it had been stopped with the session.
It took 1 h 03 min and 40.3 GB, and routed in its first attempt::

  eco: routed, extracted SS setup WNS -9.0 ps, TNS -16.1 ps; hold WNS 30.4 ps, TNS 0.0 ps
  eco: routed, extracted FF setup WNS 151.6 ps, TNS 0.0 ps; hold WNS -2.8 ps, TNS -7.6 ps
  eco: output launch registers clocked one tree level earlier 1
  eco: cells added or resized to another footprint 854
  eco: nets rerouted 1692
  eco: pins without access point from earlier attempts and runs 55, their cells' nets unrouted 268
  eco: detailed route violations 0
  eco: antenna net violations 0
  eco: eco, extracted SS setup WNS 6.0 ps, TNS 0.0 ps; hold WNS 36.5 ps, TNS 0.0 ps
  eco: eco, extracted FF setup WNS 156.5 ps, TNS 0.0 ps; hold WNS 11.7 ps, TNS 0.0 ps

The final stage's threshold swaps found 3 cells to move (R to L) and left
the SS setup WNS at 6.0 ps against their target of 15 ps: the worst paths
run from the ``m_axis_tready`` port into the packer's skid registers
through cells that are already SL.

First sign-off
--------------

``make signoff`` at ``45855a6`` went on to both configurations side by side
(seven jobs each, ``--record``). Both read SIGNOFF FAIL:

==============================  =============================  =============================
Check                           1.0 GHz (``sce.toml``)         1.05 GHz (``sce_1050.toml``)
==============================  =============================  =============================
``rebuilt``                     fail: ``views/`` held R15's    the same
``gatesim``                     fail: 12 of 24, every test of  the same
                                the synthesised netlist at
                                random start values seed 2
Setup at SS                     +54.6 ps                       **+6.64 ps** (goal +10)
Hold                            +11.7 ps                       +11.7 ps
``power_mw``                    **87.455** (at most 87.4)      91.776 (at most 91.8)
Static drop, VDD and VSS        1.534%, 1.495%                 1.610%, 1.570%
Port registers from the mean    48.975 ps at SS (limit 50)     **48.975 ps** (limit 47.6; 61
                                                               of 1,155 registers over)
Register clock slew at TT       37.4 ps                        37.4 ps
==============================  =============================  =============================

Every other check passed in both, ``drc``, ``lvs``, ``equiv``,
``crossings``, ``mutants`` and ``electrical`` among them. The drop's hot
spot of R15 is gone: both rails peak at ``macro_repeater_46`` (92.7, 159.0
um), 10.7 mV at 1.0 GHz.

The gate-level failures come from the bench, not the netlist. Each test
failed at ``clk`` cycle 1 on an output beat ("CODE segment header 0x13 has
bits 6:4 set"): with random start values the registers behind
``m_axis_tvalid`` hold 1 until the synchronous reset reaches them at the
third edge with ``rst_n`` low, which the interface page allows (Resets),
and the bench decoded that beat. R16's final netlist and the other seeds
happened to start with ``m_axis_tvalid`` low. The bench now takes output
beats from the edge at which it first requires ``m_axis_tvalid`` low in
reset (``9671e6b``); rebuilt on the same synthesised netlist, ``workload``,
``tap_idle`` and ``backpressure`` (seed 4) pass at seed 2, where the
signed-off binary fails.

The project's scripts on this final database: ``shift_sim.sh``,
``mbist_netlist.sh`` (2,860 ``clk`` cycles from run to done, 3,340 from
the select) and ``four_state.sh`` passed; ``check_chains.tcl`` passed but
for the listed hop (30.3 um); ``check_targets.tcl`` read 54.0% utilization;
``check_clock.tcl`` at SS read ``clk`` from 345.7 to 468.3 ps (122.5 ps
over all sinks, 104.7 ps over the flops) and found the lockup latches'
row met (73.1 ps), and at TT every SRAM clock pin within 21.8 ps.

Power swaps
-----------

The cell power in the sign-off's instance table is 54.46 mW of the 87.455
(the rest is the macro charge): 39.33 mW internal, 13.66 mW switching and
1.46 mW leakage. The SL cells (44,547 logic and 1,587 buffers) take
0.94 mW of internal power, and in the TT Liberty an SL cell takes about
twice the internal energy of its L twin (INVx1, NAND2xp5, NOR2xp33, AO22x1
and BUFx2 compared); leakage is too small to matter. The final stage now
moves SL data cells whose output keeps more than 50 ps of SS setup slack
to L (``9671e6b``, ``flow/vt_swap.tcl``)::

  final: power swaps: 4729 cells SL to L with more than 50 ps of setup slack, 71 swapped back; SS setup WNS 6.0 ps before, 5.9 ps after

Max slew and capacitance in the final report are unchanged, and FF hold
stays +11.7 ps. ``power_breakdown.tcl`` on the 1.0 GHz workload activity
read 86.657 mW against 86.875 mW before the swaps. The GDS and views were
written again and the views committed (``725f7ce``).

Second sign-off
---------------

``make signoff`` at ``725f7ce`` found every stage up to the views current
and ran both configurations side by side (seven jobs each, ``--record``,
81 min):

==============================  =============================  =============================
Check                           1.0 GHz (``sce.toml``)         1.05 GHz (``sce_1050.toml``)
==============================  =============================  =============================
Verdict                         **SIGNOFF PASS** (29 passed)   SIGNOFF OPEN (27 passed; open:
                                                               ``clocks``, ``goals``)
Setup at SS                     +54.3 ps                       **+6.35 ps** (goal +10)
Hold                            +11.7 ps at FF, +36.5 at SS    the same
``power_mw``                    87.235 (at most 87.4)          91.547 (at most 91.8)
Static drop, VDD and VSS        1.532%, 1.494%                 1.608%, 1.569%
Port registers from the mean    48.975 ps at SS (limit 50)     **48.975 ps** (limit 47.6; 61
                                                               of 1,155 registers over)
Register clock slew at TT       37.4 ps                        37.4 ps
==============================  =============================  =============================

``gatesim`` and ``rebuilt`` pass in both. The grade's two misses stand in
``signoff/pending``. Its worst setup paths run from the ``m_axis_tready``
port (500 ps budget after the port registers' mean clock) through the
packer's skid-select fanout, eleven SL buffers, into
``u_packer.skid_data``.

.. image:: r16_route.png

The layout after routing (``build/sce/route.png``, scaled by
``scripts/small_picture.py``).

The project's scripts on this final database: ``shift_sim.sh``,
``mbist_netlist.sh`` (2,860 ``clk`` cycles from run to done, 3,340 from
the select) and ``four_state.sh`` pass; ``check_chains.tcl`` passes but for
the listed hop; ``check_targets.tcl`` reads 2.6% SLVT (6.9% before the
swaps) and 54.0% utilization; ``check_clock.tcl`` reads the same clock
figures as before the swaps, which leave the clock network alone. The
build phase at 1.0 GHz (``make power-build``) draws 95.219 mW.

.. image:: r16_drop_map.png

Static drop at 1.0 GHz, VDD above (``scripts/drop_map.py``).
