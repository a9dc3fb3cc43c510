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

The ECO, final, GDS and view stages and the sign-off have not run yet;
``route.odb`` (R16's routed database) is saved in the build folder.
