R1: make signoff from a clean checkout
======================================

R1 is ``make signoff`` in a fresh clone of commit ``909985c`` with an empty
build folder: the RTL of ``2bf7e52`` (sample string boundaries), the
synthesis that keeps the RTL's register names, the stitching with
synchroniser pairs and the pulled chain ends, and the tree without macro
avoidance and with its far leaves regrouped. It rebuilt synthesis to GDS,
the views, the sign-off run and the project's own scripts.

Each stage's own report read:

================================  =============  =============  ===================================
Stage                             SS setup WNS   SS/FF hold     Other
================================  =============  =============  ===================================
Floorplan                         --             --             die 324.0 x 162.0 um, drop 1.67%
Global placement                  --             --             chains 1,062 to 1,063, 0 hops over 30 um
Clock tree, after repair          -130.9 ps      +33.1/+15.0    4,497 hold buffers
Global route, after repair        -132.6 ps      +32.5/+10.0    overflow 0
Detailed route, extracted         -129.1 ps      +30.0/-0.1     0 violations, 0 antennas
ECO, extracted                    -125.3 ps      +34.7/+14.8    0 violations, 0 antennas
================================  =============  =============  ===================================

Every setup miss at SS lies in the builder's header walk (892 endpoints at
the tree stage, ``u_ingest.u_sample_0.u_macro`` to ``u_builder.walk_end``),
which the RTL change of run B6 removes. The rest of the design met setup at
the tree stage with its repair; hold at FF ends at +14.8 ps after the ECO,
where F2 missed by 7.9 ps behind a slow leaf.

Routing and the ECO, with their peak memory and time from ``/usr/bin/time``
(six threads each):

=================  ==========  ============  ==========================
Stage              Wall time   Peak memory   Work
=================  ==========  ============  ==========================
Route              1 h 51 min  40.9 GB       global and detailed route, extraction
ECO                58 min      42.6 GB       642 cells added or resized, 1,403 nets rerouted
=================  ==========  ============  ==========================

The ECO's detailed routing again swept the whole die: its first iteration
grew to 40.8 GB as in a full route, although only 1,403 nets had lost their
wires. OpenROAD's detailed router has no option that limits it to given
nets, so the stage cannot run beside a sign-off run on this machine.

Sign-off
--------

The sign-off run read (``signoff run signoff/sce.toml -j 8 --record``, 1 h 4 min; its
figures are in ``runs/signoff.csv``). Power on the workload was 106.8 mW at
TT, with every pin annotated.

====================================  ==========================================
Check                                 Result
====================================  ==========================================
rtl, equiv, gatesim                   pass; every register and macro input
                                      paired with the RTL (5 of 52,546 compare
                                      points rest on 20,000 random cycles)
crossings                             pass (each synchroniser first stage feeds
                                      only its second stage)
bench, coverage, mutants              pass
placement, grid, macros, lvs, drc     pass
parasitics, electrical, corners       pass
power                                 pass
ir                                    error: the bump feed points in the
                                      configuration were F2's, 2.16 um off
                                      every M9 rail of the wider die
slack                                 setup at SS -125.3 ps (func, mbist);
                                      hold +5.4 ps at FF (shift, capture),
                                      +6.2 ps (func, mbist), +32.6 ps at SS
rebuilt                               fail: ``views/`` held F2's views
clocks, sdc, constrained, exceptions  pass; ``clk`` port skew 27.5 ps at SS
                                      against 50 ps
routing, size, goals, structure       pass; 86,227 cells without buffers and
                                      ties, die 52,488 um2
verdict                               SIGNOFF FAIL: 23 passed; rtl,
                                      crossings, ir, rebuilt failed; slack
                                      open
====================================  ==========================================

The rtl and crossings checks failed only because ``signoff/pending`` still
listed them. With the feed points of the 324 um die, taken from the
floorplan's ``reports/power_sources.toml``, the ``ir`` check alone (``--only
ir``, its own output folder) passes: 2.15% on VDD at the single-count macro
in the north-east corner and 1.41% on VSS, against 2.4%. The floorplan
check now compares the configuration's feed points with the floorplan's.

The project's own scripts on the final netlist and database (``make
signoff`` ran them after the sign-off run; a run of the same scripts beside
it gave the same figures):

=====================  ===================================================
Script                 Result
=====================  ===================================================
shift_sim              pass: 16 chains of 1,062 and 1,063 flops, 0011
                       flush and random load without error
mbist_netlist          pass: 2,860 cycles from run to done, 3,340 from the
                       select, every pass bit set; the faulty-macro run
                       sets only macro 3's fail bit
four_state             pass
check_chains           pass: 0 hops over 30 um, lengths 0.09% apart
check_targets          SLVT 4.3% of 104,540 instances, utilization 52.7%,
                       ``clk`` spread 78.5 ps; failed on the utilization
                       row still listed in ``signoff/pending``
check_clock            ``clk`` 363.6 to 442.2 ps at SS (78.5 ps), flops
                       75.7 ps, lockup latches 71.2 ps, SRAM pins 56.8 ps;
                       failed on the four rows still listed
=====================  ===================================================

The clock leaves regrouped at the tree stage (run C2) and the routed wires
brought the spread under 100 ps in every group, where F2 had 122.1 ps.

``power_breakdown.tcl`` gives 73.2 mW from Liberty at TT with the workload's
activity (clock network 19.0, sequential 19.6, combinational 8.8, macros
25.8), to which the limits add 33 mW for the ten macros. By unit, the
builder takes 34.7 mW, each lane about 25, ingest 16.2 and the packer 4.4.
``make signoff`` exited with an error, because the sign-off run failed and
two own scripts failed on rows of ``signoff/pending`` that R1 meets.
