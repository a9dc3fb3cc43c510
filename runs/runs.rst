Runs
====

Each row is a run that decided something. Bench runs are on RTL with
Verilator. Placement runs use the SS corner with the func SDC, placement
parasitics and no clock tree, so their hold, overflow and DRC columns are
empty. Run F1 is the first build to GDS; its figures are from the flow's own
reports at each stage, and the row after it is the whole sign-off run on its
database.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - B1 bench, workload
     - ``83c22b6``
     - RTL bench
     - --
     - --
     - --
     - --
     - --
     - --
     - ``b1_encode_rate.rst``
   * - B2 bench, all runs
     - ``e14db34``
     - RTL bench
     - --
     - --
     - --
     - --
     - --
     - --
     - ``b1_encode_rate.rst``
   * - B3 bench and mutants
     - ``a6b4f41``
     - RTL bench, 25 of 30 mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - ``m1_yosys_reading.rst``
   * - M1 mutants
     - ``a75a6bb``
     - RTL as Yosys reads it
     - --
     - --
     - --
     - --
     - --
     - --
     - ``m1_yosys_reading.rst``
   * - P1 placement
     - ``a75a6bb``
     - global and detailed placement
     - -318.5
     - -32,956
     - not run
     - not run
     - not run
     - 22,811 um2 cells at synthesis
     - ``p1_first_placement.rst``
   * - P2 placement (CI)
     - ``a6b4f41``
     - global and detailed placement
     - -284.3
     - -19,345
     - not run
     - not run
     - not run
     - 47.8% placed
     - ``p2_utilization.rst``
   * - P3 placement (CI)
     - ``29097fb``
     - global and detailed placement
     - -278.3
     - -41,887
     - not run
     - not run
     - not run
     - 49.1% placed, 51.8% with the tree share
     - ``p2_utilization.rst``
   * - B4 bench, mutants, coverage
     - ``3ed1c92``
     - RTL bench, 27 of 30 mutants
     - --
     - --
     - --
     - --
     - --
     - --
     - ``b4_mutants.rst``
   * - P4 placement with setup repair
     - between ``59bfc62`` and ``8a3b904``
     - global and detailed placement
     - +11.9
     - 0
     - not run
     - not run
     - not run
     - 97,462 cells placed
     - ``p4_registered_heap_port.rst``
   * - P7 scan chains, density 0.60
     - ``1132280``
     - global and detailed placement
     - +12.4
     - 0
     - not run
     - not run
     - not run
     - 12 hops over 30 um
     - ``p8_scan_density.rst``
   * - P8 scan chains, density 0.50
     - ``1132280``
     - global and detailed placement
     - +10.8
     - 0
     - not run
     - not run
     - not run
     - 4 port hops over 30 um
     - ``p8_scan_density.rst``
   * - F1 first build to routing
     - ``1a3d3b8``
     - detailed route, extracted
     - -59.2
     - -4,963
     - FF -0.9
     - 0
     - 0
     - 49.5% after the tree
     - ``f1_first_route.rst``
   * - F1 sign-off, whole run
     - ``1b1dfb5``
     - sign-off of F1
     - -59.2
     - -4,960
     - shift SS -288.9
     - --
     - 477 grid markers in 113 of 561 windows
     - 14,247 um2 of cells
     - ``f1_signoff.rst``
   * - F2 second build, 52% core
     - ``3727a03``
     - ECO on the routed database, extracted
     - +19.3
     - 0
     - FF -7.9
     - 0
     - 0
     - 25,630 um2 at routing (53%)
     - ``f2_second_build.rst``
   * - F2 sign-off, whole run
     - ``9b76c69``
     - sign-off of F2
     - +19.3
     - 0
     - FF -7.9
     - --
     - 0 in 103 of 512 windows
     - 14,624 um2 of cells, 53.1%
     - ``f2_second_build.rst``
   * - P9 register names and synchroniser pairs
     - ``e3eaed8``
     - global placement, RTL comparison, early sign-off
     - --
     - --
     - --
     - --
     - --
     - 12,193 um2 of cells at synthesis
     - ``p9_names_and_chains.rst``
   * - C1 clock tree and power of F2
     - ``9a63e84``
     - tree rebuilt from F2's placement; F2's final database read
     - +4.9 at the tree stage
     - --
     - FF +14.9 at the tree stage
     - --
     - --
     - --
     - ``c1_clock_tree.rst``
   * - B5 string boundaries
     - ``2bf7e52``
     - RTL bench, mutants, coverage, global placement
     - --
     - --
     - --
     - --
     - --
     - 12,660 um2 of cells at synthesis
     - ``b5_string_boundaries.rst``
   * - C2 clock leaves
     - ``909985c``
     - trees on F2's placement, no repair
     - --
     - --
     - --
     - --
     - --
     - --
     - ``c2_leaf_balance.rst``
   * - B6 header walk latch
     - ``4c88fa9``
     - RTL bench, mutants, coverage
     - --
     - --
     - --
     - --
     - --
     - --
     - ``b6_walk_latch.rst``
   * - P10 header walk latch through the tree
     - ``a5a91e2``
     - tree stage
     - +7.5
     - 0
     - SS +35.0, FF +12.8
     - --
     - --
     - --
     - ``b6_walk_latch.rst``
   * - R1 make signoff from a clean checkout
     - ``909985c``
     - GDS, views, sign-off, own scripts
     - -125.3
     - -2,613
     - FF +5.4
     - 0
     - 0
     - 52.7% at the end
     - ``r1_clean_build.rst``
   * - B7 bench at one and three lanes
     - ``4b8e186``
     - RTL bench
     - --
     - --
     - --
     - --
     - --
     - --
     - ``b7_lanes.rst``
   * - R2 make signoff from a clean checkout
     - ``4b8e186``
     - routing; lost when the machine was shut down
     - +9.9 after the tree
     - 0
     - SS +35.9, FF +13.6 after the tree
     - --
     - --
     - --
     - ``r3_clean_build.rst``
   * - R3 make signoff from a clean checkout
     - ``4cc6afb``
     - GDS and views; sign-off run stopped after 16 checks
     - -18.3 after the ECO
     - -345.7
     - SS +36.9, FF +14.2
     - 0
     - 0
     - 52.6% at the end
     - ``r3_clean_build.rst``
   * - R4 R3 with threshold swaps in the final stage
     - ``e4067a9``
     - GDS, views, sign-off run stopped in its timing audits
     - +15.4
     - 0
     - SS +36.9, FF +8.0
     - 0
     - LVS and DRC failed (GDS from extracted wires)
     - 52.6% at the end
     - ``r3_clean_build.rst``
   * - R5 R3 with the final stage writing before extraction, whole sign-off run
     - ``c8e57b6``
     - GDS, views, sign-off (SIGNOFF PASS), own scripts
     - +14.5
     - 0
     - FF +8.1, SS +36.9
     - 0
     - 0
     - 52.6% at the end
     - ``r3_clean_build.rst``
   * - R6 make signoff from a clean checkout (release 1.0)
     - ``4ca85fb``
     - GDS, views, sign-off (SIGNOFF PASS), own scripts
     - +14.5
     - 0
     - FF +8.1, SS +36.9
     - 0
     - 0
     - 52.6% at the end
     - ``r6_release.rst``
   * - R7 release run on R6's build
     - ``4ca85fb``
     - ``signoff run --release`` (SIGNOFF PASS)
     - +14.5
     - 0
     - FF +8.1, SS +36.9
     - --
     - 0
     - --
     - ``r6_release.rst``
   * - R8 release 1.0 in the encode window
     - ``4ca85fb`` (R6's database)
     - ``signoff run --only power,ir`` with the encode window
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r8_encode_window.rst``
   * - B8 bench, mutants and coverage of the gated RTL
     - ``aa5a6e9``
     - RTL bench
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r9_gated_build.rst``
   * - R9 first build of the gated RTL (stage by stage; ECO failed, final stage on the routed database)
     - ``65931b0``
     - final; ``signoff run --only power,ir,slack,clocks,electrical``
     - +14.7
     - 0
     - FF +1.8, SS +23.9
     - 0
     - 0
     - 52% at the tree
     - ``r9_gated_build.rst``
   * - R10 closing build of release 1.1 (``make signoff``, clean checkout, empty build folder): SIGNOFF FAIL on ``clocks`` and ``rebuilt``
     - ``033d4a1``
     - GDS, views, sign-off run and project scripts
     - +19.4
     - 0
     - FF +10.3, TT +22.1, SS +34.9
     - 0
     - 0
     - 52.9% at the end
     - ``r10_release_build.rst``
   * - R11 corrected clock tree (``make gds views`` from R10's placement; the flow's own timing; ``signoff run --only clocks`` passed 32 of 32)
     - ``c7732a8``
     - GDS, views, project scripts
     - +22.0
     - 0
     - FF +10.4, SS +37.5
     - 0
     - 0
     - 52.8% at the end
     - ``r11_tree_build.rst``
   * - D1 router memory (detailed routing of R11's global routes, glibc or jemalloc, six or three threads; each stopped in the 0th iteration's first fifth)
     - ``9bf3f03``
     - detailed routing, 0th iteration
     - --
     - --
     - --
     - --
     - --
     - --
     - ``d1_router_memory.rst``
   * - R12 closing build of release 1.1 (``make signoff``, clean checkout, empty build folder): SIGNOFF PASS, every project script passing
     - ``1432cf3``
     - GDS, views, sign-off run and project scripts
     - +21.9
     - 0
     - FF +10.4, TT +22.2, SS +37.5
     - 0
     - 0
     - 52.8% at the end
     - ``r12_release_build.rst``
   * - R13 release run (``signoff run --release`` on R12's build): SIGNOFF PASS, 30 checks, the lock and the record among them
     - ``c2bf029``
     - sign-off run
     - +21.9
     - 0
     - FF +10.4, TT +22.2, SS +37.5
     - 0
     - 0
     - 52.8% at the end
     - ``r12_release_build.rst``
   * - M1 release 1.1 (R12's database) timed at 0.952 ns: sign-off timing, power and drop of ``signoff/sce_1050.toml``, paths by class
     - ``81c5731``
     - sign-off timing, power, ir
     - -26.1
     - -3,826 (354 endpoints and 4 outputs)
     - FF +10.4
     - --
     - --
     - --
     - ``m1_grade_measure.rst``
   * - C3 tree stage at 0.952 ns, trials T1 to T10 on the grade's placement (T4 and T10 kept)
     - ``3b68907``, ``471bb72``
     - tree, repaired (placement parasitics)
     - T4 -37.8, T10 -3.8
     - T4 -44.4, T10 -11.6
     - FF +14.6
     - --
     - --
     - 52% at the tree
     - ``c3_grade_tree.rst``
   * - G1 grade build on T4's tree (stopped in detailed routing)
     - ``3b68907``
     - global route, repaired
     - -36.5
     - -39.7
     - FF +9.2
     - 0
     - --
     - --
     - ``c3_grade_tree.rst``
   * - G2 grade build on T10's tree (routing done; the ECO not run in the session)
     - ``471bb72``
     - routed, extracted (before the ECO)
     - -3.2
     - -3.2
     - FF -6.3, SS +32.3
     - 0
     - 0
     - 52% at the tree
     - ``g2_grade_build.rst``
   * - G3 grade build, ``make signoff`` from an empty build folder: 1.0 GHz SIGNOFF FAIL on ``rebuilt`` only; 0.952 ns SIGNOFF FAIL on ``clocks`` (port skew 47.86 ps against 47.6) and ``rebuilt``
     - ``fa04c84``
     - sign-off of both configurations
     - +18.7 at 0.952 ns, +66.7 at 1.0 ns
     - 0.0
     - FF +12.2
     - 0
     - 0
     - 52,488 um2 die
     - ``g3_grade_build.rst``
   * - B9 bench, RTL repairs: six mends, each with a test that fails before it
     - ``c83af10``
     - RTL bench, coverage 100% and 99.5%, mutants 27 of 30 and 19 of 20 (28 of 30 at ``a539a94``)
     - --
     - --
     - --
     - --
     - --
     - --
     - ``b9_rtl_repairs.rst``
   * - R14 layout of the repaired RTL; sign-off FAIL in both configurations (``electrical``: ``scan_en``; hold; the grade's setup and drop)
     - ``fa7ee07``
     - sign-off at ``d2cc348``; figures of the grade's run at 0.952 ns
     - +2.3
     - 0.0
     - FF +1.0, SS +15.8 (flow)
     - 0
     - 0
     - 53.4% (own script)
     - ``r14_repair_build.rst``
   * - R15 R14's routed database with the mended ECO; 1.0 GHz SIGNOFF PASS, the grade FAIL on setup and drop goals
     - ``a73a77d``
     - sign-off at ``2cbf622`` with ``--record``; figures of the grade's run at 0.952 ns
     - +2.35 (+50.4 at 1.0 ns)
     - 0.0
     - FF +6.5, SS +22.0
     - 0
     - 0
     - 53.4% (own script)
     - ``r15_eco_repair.rst``
   * - E1 trial: R14's routed database with the ECO and final stages of ``6037a59`` (output launch clock move)
     - ``6037a59``
     - final database; flow's figures at 0.952 ns; sign-off not run
     - +21.4
     - 0.0
     - FF +6.6, SS +22.2
     - 0
     - 0
     - --
     - ``r15_eco_repair.rst``
   * - B10 bench, run pass: a header slot passes a run of empty strings a ring beat at a time; ``build_stagger`` fails before it at one, two and three lanes
     - ``d984609``
     - RTL bench at one, two and three lanes; longest build 73,028 cycles at one lane; mutants pass with survivors 0, 9, 28 and 107
     - --
     - --
     - --
     - --
     - --
     - 23,684 um2 synthesised, 53.0% planned (23,816 and 53.2% at ``d160bf8``)
     - ``b10_run_pass.rst``
   * - R16a layout of the run pass's first RTL (measure in stage D alone); stopped at placement
     - ``92eb262``
     - global placement; STA of the lookup decision, placement parasitics, SS at 0.952 ns
     - -488.8
     - --
     - --
     - --
     - --
     - 53.2% planned
     - ``b10_run_pass.rst``
   * - R16 layout of the run pass's RTL with the present flow, ``make gds views`` from an empty build folder, then ``make signoff``; first sign-off FAIL in both (``gatesim`` on a bench defect, ``rebuilt``; 87.455 mW at 1.0 GHz; the grade's setup and port skew)
     - ``95bfda6``
     - sign-off at ``45855a6`` with ``--record``; figures of the grade's run at 0.952 ns
     - +6.64 (+54.6 at 1.0 ns)
     - 0.0
     - FF +11.7
     - 0
     - 0
     - 54.0% (own script)
     - ``r16_run_pass_build.rst``
   * - R16 with the final stage's power swaps (SL data cells with 50 ps of slack to L); 1.0 GHz SIGNOFF PASS, the grade OPEN on setup and port skew
     - ``9671e6b``
     - sign-off at ``725f7ce`` with ``--record``; figures of the grade's run at 0.952 ns
     - +6.35 (+54.3 at 1.0 ns)
     - 0.0
     - FF +11.7, SS +36.5
     - 0
     - 0
     - 54.0% (own script)
     - ``r16_run_pass_build.rst``
   * - B11 unit_gaps: slots without a token for headers beyond the window, waited on one after another at one lane; seeds 1 to 40 of its random bytes with ``scripts/unit_gaps_sweep.sh``
     - ``9b408e3``
     - RTL bench at one, two and three lanes; 79,721 to 79,846 cycles at one lane (the longest build known), 59,370 to 59,522 at two, 50,744 to 50,866 at three
     - --
     - --
     - --
     - --
     - --
     - --
     - ``b11_unit_gaps.rst``
   * - R17 final stage with threshold swaps of clock buffers (``flow/clock_swap.tcl``) on R16's ECO database; ``make signoff`` started, did not finish; the swaps are out of the build
     - ``50314d1``
     - final stage, GDS and views; sign-off stopped unfinished (1.0 GHz: every check reported had passed; the grade: ``clocks`` FAIL); flow figures at 0.952 ns
     - +14.4 (flow, SS)
     - --
     - FF +11.0 (flow)
     - --
     - --
     - --
     - ``r17_clock_swaps.rst``
   * - R18 present flow from an empty build folder in one session (``make eco``, then ``make signoff``); 1.0 GHz FAIL on ``rebuilt`` alone (R16's views committed), the grade also OPEN on setup and port skew
     - ``09a0bb4``
     - sign-off in both configurations with ``--record``; figures of the grade's run at 0.952 ns
     - +5.64 (+53.6 at 1.0 ns)
     - 0.0
     - FF +11.7
     - 0
     - 0
     - 15,758 um2 of cells
     - ``r18_clean_rebuild.rst``
