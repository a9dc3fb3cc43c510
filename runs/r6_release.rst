R6 and R7: make signoff from a clean checkout, and the release run
===================================================================

R6 is ``make signoff`` in a fresh clone of commit ``4ca85fb`` with no build
folder: synthesis to GDS with the ECO stage and the final stage's threshold
swaps, the views, the whole sign-off run with ``--record`` (eight jobs), and
then the project's own scripts. The RTL, constraints and flow are those of
commit ``c8e57b6``, on which run R5 was made from R3's database.

R7 is ``signoff run signoff/sce.toml --release`` (six jobs) at commit
``4ca85fb`` in the project's main checkout, on R6's build folder, started
once R6's views were written and run beside R6's own sign-off run.

The rebuild repeats the earlier runs exactly
--------------------------------------------

R6's synthesised netlist has the MD5 of R3's
(``16646ef776095f456b0df08c1efe3d44``). Every stage report under
``build/sce/reports/`` (synthesis, floorplan and its drop, placement, the
tree, routing, antennas, the ECO, the final stage, the GDS writer's via
count, the scan chains and the free M7 tracks: 20 files) equals R5's byte
for byte, and so do the final netlist and DEF and the four committed views.
The stage figures are therefore those in ``r3_clean_build.rst``: route
+8.9 ps at SS, the ECO -18.3 ps at SS and +14.2 ps hold at FF, and the
final stage +15.4 ps after 1,098 swaps R to L and 98 L to SL.

Routing and the ECO, from ``/usr/bin/time`` (six threads each; a
49-minute sign-off run, described under R7, shared the machine with R6's
placement, tree and first 34 minutes of routing):

=================  ==========  ============  ==========================
Stage              Wall time   Peak memory   Work
=================  ==========  ============  ==========================
Route              1 h 36 min  41.2 GB       global and detailed route, extraction
ECO                59 min      42.7 GB       738 cells added or resized, 1,447 nets rerouted
=================  ==========  ============  ==========================

R6's sign-off run
-----------------

``signoff run signoff/sce.toml -j 8 --record`` (59 minutes, beside R7)
gave SIGNOFF PASS: 28 checks passed; lock (no reference copy in the
clone), frozen, antenna (no rules in the kit), levels, faults (none
listed) and record (written, not compared) were not applicable. The
``runs/signoff.csv`` it wrote equals the committed one, R5's, byte for
byte, so the commit holds R6's record unchanged.

====================================  ==========================================
Figure                                R6
====================================  ==========================================
Setup at SS, func and mbist           +14.5 ps (output port ``m_axis_tuser[0]``)
Setup at SS, shift and capture        +4.53 ns and +4.74 ns
Hold at FF, TT, SS, every mode        +8.1, +16.8, +36.9 ps
``clock_latency_ns``, ``clock_skew``  367.7 ps and 113.6 ps at SS as the
                                      sign-off command reports them (its own
                                      measures; the project's clock script
                                      is below)
Static drop                           2.153% on VDD (15.1 mV), against 2.4%
Power at TT on the workload           106.75 mW: clock 19.06, sequential
                                      19.66, combinational 8.77, macros 59.26
                                      (with the 33 mW fixed charge), leakage
                                      1.40
Die, core, utilization                52,488 um2, 49,726 um2, 52.6%
Instances, registers                  103,941 placed, 17,016 registers
Wire, vias                            770,428 um, 1,196,512 vias, 0 router
                                      violations, 0 DRC violations
Mutants, coverage                     93.3% (28 of 30), control 100%; lines
                                      100%, branches 99.3%
====================================  ==========================================

The project's own scripts
-------------------------

``make signoff`` then ran the project's scripts on R6's final netlist and
database; every one passed (the make exited 0 after 4 h 30 min in all):

=====================  ===================================================
Script                 Result
=====================  ===================================================
shift_sim              pass: 16 chains of 1,063 and 1,064 flops, 0011
                       flush and random load and unload, 0 errors (187 s)
mbist_netlist          pass: 2,860 cycles from run to done, 3,340 from the
                       select, every pass bit set; with bit 17 of macro 3
                       stuck at 1 only macro 3's fail bit is set (253 s)
four_state             pass, also with ``tck`` held at 0 (39 s)
check_chains           pass: 1,063 to 1,064 flops (0.09% apart), 152
                       lockup latches, longest hop 26.7 um, longest port
                       hop 24.3 um, 4 of 4 synchroniser pairs in order
check_targets          pass: SLVT 3.6% of 103,941 instances, utilization
                       52.6%
check_clock            pass: ``clk`` 368.5 to 430.1 ps at SS (61.6 ps);
                       flops 61.1, SRAM clock pins 44.1, lockup latches
                       60.4 ps; ``tck`` 91.9 to 93.6 ps
power_breakdown        done (below)
drop_map               VDD worst 2.15% at the single-count macro, VSS
                       1.41% at lane 0's first-table macro; the picture
                       equals R5's (``runs/sce_drop_map.png``)
=====================  ===================================================

The shift simulation's log (``build/netsim/shift/shift.log``), in part::

  shift_tb: 16 chains, 1063 to 1064 flops, scan_en high, trst_n high, clk and tck on one 10 ns waveform
  shift_tb: 1072 flush cycles shifted and every element checked
  shift_tb: 1064 load cycles shifted and every element checked
  shift_tb: 1136 unload cycles shifted
  shift_tb: chain  length  measured  polarity  flush errors  random errors  element errors
  shift_tb:     0    1063      1063  inverted             0              0               0
  shift_tb:     1    1064      1064      true             0              0               0
  ...  (chains 2 to 13 alternate the same way, 0 errors each)
  shift_tb:    14    1063      1063  inverted             0              0               0
  shift_tb:    15    1064      1064      true             0              0               0
  shift_tb: PASS

The MBIST simulation's log on the good netlist
(``build/netsim/mbist/good.log``)::

  mbist_tb: resets released at clk cycle 101
  mbist_tb: IDCODE 0x15ce0001
  mbist_tb: MBIST run started at clk cycle 1313
  mbist_tb: FIGURE done_cycles 2860
  mbist_tb: FIGURE select_to_done_cycles 3340
  mbist_tb: FIGURE status_polls 6
  mbist_tb: FIGURE pass_bits 1111111111 (macro 9 to 0)
  mbist_tb: FIGURE fail_bits 0000000000 (macro 9 to 0)
  mbist_tb: PASS

and with the faulty macro (``build/netsim/mbist/faulty.log``)::

  mbist_tb: FIGURE pass_bits 1111110111 (macro 9 to 0)
  mbist_tb: FIGURE fail_bits 0000001000 (macro 9 to 0)
  mbist_tb: PASS

``power_breakdown.tcl`` at TT with the sign-off run's workload activity
(activity on 97.2% of the pins), in mW:

=================  ========  ===========  =========  =========
Component          Internal  Switching    Leakage    Total
=================  ========  ===========  =========  =========
Clock network      10.883    8.166        0.010      19.059
Sequential         19.287    0.330        0.045      19.661
Combinational      3.040     5.551        0.056      8.647
Macros             24.516    0.000        1.289      25.805
Macro charge       --        --           --         33.000
Total              --        --           1.400      106.173
=================  ========  ===========  =========  =========

===============  =====  ==========  =======  ======  ======  ======
Unit             Clock  Sequential  Combin.  Macros  Charge  Total
===============  =====  ==========  =======  ======  ======  ======
Builder          5.792  6.160       1.714    8.985   12.000  34.651
Lane 0           5.023  5.188       3.327    5.607   6.500   25.644
Lane 1           4.702  5.195       2.982    5.607   6.500   24.986
Ingest           1.237  1.172       0.210    5.607   8.000   16.225
Packer           2.111  1.935       0.380    0.000   0.000   4.427
Top, TAP, MBIST  0.195  0.011       0.034    0.000   0.000   0.240
===============  =====  ==========  =======  ======  ======  ======

The clock network and the flops take 38.7 mW of the 73.2 mW that Liberty
gives; the lane and packer clock gates stay open for the whole column
(run C1), which is why the plan's 65 mW is not met.

R7, the release run
-------------------

``signoff run signoff/sce.toml --release -j 6 --out ...`` in the main
checkout at commit ``4ca85fb``, with its ``build`` folder a link to R6's
(1 h 02 min, 12.9 GB peak in one process), gave::

  SIGNOFF PASS sce: 30 passed; not applicable: frozen, antenna, levels, faults

Here the lock check compared the project with the specification's locked
limits (2 of 2 items passed), and the record check compared the run's
figures with ``runs/signoff.csv`` (27 of 27 items within 2%). Of the 148
figures in its report, every one equals R6's but the RTL bench's wall time
(11.3 s against 13.0 s).

Before R6 reached its views, the same release command ran (six jobs,
49 minutes) in a clone of ``4ca85fb`` on R5's build, to learn the release's
bars early: SIGNOFF PASS, 29 passed, with lock not applicable in that
clone. A release runs every check; ``--only`` is refused with it.
