R3 to R5: make signoff from a clean checkout, and setup repair by threshold swaps
=================================================================================

R2, a ``make signoff`` of commit ``4b8e186``, was lost during routing when its
machine was shut down; it left no figure beyond the tree stage, and those
R3 repeats exactly.

R3 is ``make signoff`` in a fresh clone of commit ``4cc6afb`` with an empty
build folder: the RTL with the latched header walk (run B6) and the
credit fix for three lanes, whose two-lane netlist is byte for byte that of
``4c88fa9`` (the same MD5 as R2's). It rebuilt synthesis to GDS and the
views, and its sign-off run was stopped after 16 checks had passed, once the
stage reports showed that the ECO had lost setup (below).

R4 continues R3's database at commit ``e4067a9``: the final stage now
repairs setup by threshold swaps alone. Every stage up to the ECO has the
same inputs, so R4 reran only the final stage, the GDS and the views, and
then a whole sign-off run at commit ``83f3083``, which holds R4's views. That
run failed LVS and DRC (below), and was stopped in its last timing audits.

R5 is R3's database again with the final stage of commit ``c8e57b6``, which
writes the database and the DEF before its own extraction. It reran the
final stage, the GDS and the views (the same LEF and Liberty as R4's, byte
for byte, and the same final netlist), then the whole sign-off run with
``--record`` at that commit.

Each stage's own report read (R3 up to the ECO, R4 after it):

================================  =============  =============  ===================================
Stage                             SS setup WNS   SS/FF hold     Other
================================  =============  =============  ===================================
Floorplan                         --             --             die 324.0 x 162.0 um, drop 1.68% VDD, 1.57% VSS
Global placement                  --             --             chains 1,063 to 1,064, 0 hops over 30 um
Placement                         +10.1 ps       --
Clock tree, after repair          +9.9 ps        +35.9/+13.6    4,517 hold buffers
Global route, after repair        +3.2 ps        +34.2/+10.0    overflow 0
Detailed route, extracted         +8.9 ps        +32.6/-3.5     0 violations, 0 antennas
ECO, extracted                    -18.3 ps       +36.9/+14.2    0 violations, 0 antennas
Final, threshold swaps (R4)       +15.4 ps       +36.9/+8.0     1,098 cells R to L, 98 L to SL
================================  =============  =============  ===================================

Routing and the ECO, with their peak memory and time from ``/usr/bin/time``
(six threads each):

=================  ==========  ============  ==========================
Stage              Wall time   Peak memory   Work
=================  ==========  ============  ==========================
Route              1 h 43 min  41.1 GB       global and detailed route, extraction
ECO                53 min      42.6 GB       738 cells added or resized, 1,447 nets rerouted
=================  ==========  ============  ==========================

The ECO lost setup
------------------

The ECO's setup repair ended at +21.0 ps at SS by its estimate, at
``u_packer.m_axis_tdata[197]``, and its hold repair then added 726 hold
buffers for a 15 ps margin at FF. Legalization moved cells by up to 13.3 um
(254 um in all), and the incremental routing of 1,447 nets followed. The
extracted result put the same endpoint at -18.3 ps: 39 ps lost between the
repair's estimate and the routed wires, on the paths from the heap macro's
read port through the table send logic to the packer's output register
(TNS -345.7 ps). Those paths start late, since the heap macro's clock pin
is 92 ps later in the tree than the packer's flops. Which of the moved cells
and rerouted nets took the 39 ps was not isolated.

A threshold swap changes only a cell's implant layer in this kit: the
pins, the placement and every wire stay. The final stage therefore now
extracts the ECO's database, takes the SS paths under +15 ps and moves each
data-path cell on them one flavour faster (R to L, L to SL), with the clock
network and the registers left alone, and repeats until the worst SS
setup slack reaches +15 ps (``flow/vt_swap.tcl``). One pass over 322 paths
swapped 1,196 cells and gave +15.4 ps, with hold at FF unchanged at
+8.0 ps in the flow's func timing.

R4's GDS failed LVS and DRC
---------------------------

R4's sign-off run passed every check it finished but two: ``lvs`` (6 of 7
items) and ``drc`` (74,273 violations in every window: via enclosures on
V1 to V7, and M1 to M4, gate and local-interconnect spacings next to
unswapped cells as much as swapped ones). Its final DEF had 1,549,334 lines
against R3's 3,415,166, with 1,104,659 signal vias against 1,196,512: R4's
final stage extracted the parasitics before it wrote the database and the
DEF, and the extraction rewrites every wire into joined paths, which
``flow/gds.py`` does not read correctly. An ``lvs`` and ``drc`` run on R3's
GDS (written before extraction, no swaps) passed both. R5's final stage
therefore times the swaps on the ECO's SPEF of the same wires, writes the
database and the DEF, and only then extracts; its DEF and via count equal
R3's, and the swaps are the same 1,196 cells.

The checks that R4's run passed before it was stopped: rebuilt, size,
design, structure, bench, coverage, placement, crossings, grid, equiv,
mutants, gatesim, rtl, power, parasitics, electrical, macros, slack (78 of
78 items), corners and ir. ``make signoff-scripts`` on R4's final netlist,
which R5's equals byte for byte, passed shift_sim (16 chains, 0011 flush and
random load), mbist_netlist (2,860 cycles from run to done, every pass bit
set, the faulty macro flagged), four_state, check_chains (1,063 to 1,064
flops, 152 lockup latches, longest hop 26.7 um), check_targets (SLVT 3.6% of
103,941 instances, utilization 52.6%) and check_clock (``clk`` 368.5 to
430.1 ps at SS, 61.6 ps; flops 61.1, SRAM pins 44.1, lockup latches 60.4).

R5's sign-off run
-----------------

``signoff run signoff/sce.toml -j 12 --record`` at commit ``c8e57b6`` (48
min) gave SIGNOFF PASS: 28 checks passed, and lock (no reference copy in
the run's checkout), frozen, antenna, levels, faults and record were not
applicable. Its figures are in ``runs/signoff.csv``.

====================================  ==========================================
Check                                 Result
====================================  ==========================================
slack                                 setup +14.5 ps at SS (output port
                                      ``m_axis_tuser[0]``), +15.5 ps register
                                      to register (heap read to
                                      ``u_packer.m_axis_tdata[134]``); hold
                                      +8.1 ps at FF, +36.9 ps at SS, in every
                                      mode
ir                                    2.15% on VDD at the single-count macro,
                                      1.41% on VSS, against 2.4%
power                                 106.8 mW at TT on the workload
drc, lvs, routing                     pass
rtl, equiv, gatesim, crossings        pass; 5 of 52,573 compare points rest on
                                      20,000 random cycles
rebuilt                               pass: ``views/`` holds R4's views, which
                                      equal R5's byte for byte
====================================  ==========================================

The project's own scripts on R5's final netlist and database: shift_sim,
mbist_netlist, four_state, check_chains, check_targets and check_clock
passed with the figures given above for R4, and drop_map drew
``runs/sce_drop_map.png``. power_breakdown was not run on R5; R4's run of it
had only a partial activity file.
