Integration notes
=================

The ``sce`` block is one of the sixteen string compression engines of the
accelerator's engine row. It is delivered as a flat hard macro with a LEF
abstract, timing views, a gate-level netlist and its scan chain order.

Placement in the row
--------------------

The input stream pins are on the west edge and face the column reader. The
output stream pins are on the east edge and face the write-back path. The
scan and TAP pins are on the south edge, with ``clk`` and ``rst_n`` at the
middle of that edge. Signals use M1 to M7. One third of the M7 tracks over
the block are kept free for chip traffic as regular vertical stripes, which
the LEF abstract shows as gaps in its M7 obstruction. M8 and M9 carry only the
block's grid, which the top level feeds from the bump array above it.

The free M7 stripes are 28 tracks (1.792 um) wide every 84 tracks (5.376 um).
Stripe ``k`` spans x = 0.816 + 5.376 k to 2.608 + 5.376 k um from the block's
origin, tracks 13 + 84 k to 40 + 84 k, and the last one is cut by the east
edge at 323.376 to 324.000 um (10 tracks). On the 324.0 um wide block of
run R6 (release 1.0) that gives 1,690 of the 5,063 M7 tracks (33.4%), as in R1. The obstruction stops 0.016 um short of each stripe,
so that a wire on the stripe's outer track keeps its spacing. ``make views``
lists the ranges in ``reports/views_m7.txt`` and stops if any M7 shape of the
block lies in a stripe.

Views
-----

``make views`` builds them from the final database into ``views/`` of the
build folder:

======================================  ================================================
File                                    Contents
======================================  ================================================
``sce.lef``                             Abstract: pins on M4 and M5, supplies on M9,
                                        M1 to M9 obstructed except the M7 stripes
``sce_ss.lib``, ``_tt``, ``_ff``        Timing models of the functional mode, one
                                        session a corner, without a driving cell
``sce.v``, ``sce_pg.v``                 Netlist without and with physical cells
``sce.spef``                            Parasitics, one RC set for every corner
``sce_func_1000.sdc``,                  Constraints as delivered: func and mbist at
``sce_func_952.sdc``,                   1.0 GHz and in the 1.05 GHz grade, and the scan
``sce_mbist_1000.sdc``,                 modes
``sce_mbist_952.sdc``,
``sce_shift.sdc``, ``sce_capture.sdc``
``sce_scan_chains.txt``                 Chain order, lockup latches and lengths
``sce.gds``                             Layout
======================================  ================================================

In the timing models ``scan_in[i]``, ``tms`` and ``tdi`` have setup and hold
arcs, ``scan_out[i]`` and ``tdo`` clock-to-output arcs, ``rst_n`` and
``trst_n`` a setup arc only, and ``scan_en`` none, since it is held at 0 in
the functional mode. ``clk`` and ``tck`` carry the tree's latency. The models
keep the constraints' 5% derate (10% on the SRAMs), so do not derate the
block's arcs again. The scan and MBIST modes are timed with the netlist,
SPEF and the mode's SDC. The models hide internal paths, so an internal miss
stands only in the README.

Clocks and resets
-----------------

* ``clk`` is the 1:4 clock of the DDR5-8000 controllers, 1.0 GHz. In scan
  shift and capture it runs at 100 MHz on the same pin.
* ``tck`` is 50 MHz and asynchronous to ``clk`` in functional use. In scan
  shift the tester drives it with ``clk``'s 10 ns waveform. In capture it
  pulses ``clk`` or ``tck`` in a capture cycle, never both.

Clock insertion delay and skew, as seen from the pins of the routed block
(run R16, whose views are delivered, SS, late arrivals with the
constraints' derates, from ``scripts/check_clock.tcl`` on the final database
and its SPEF):

=====================  ======  ==========  ==========  ==========
Sinks                  Count   Earliest    Mean        Latest
=====================  ======  ==========  ==========  ==========
``clk``, all           17,318  345.7 ps    394.2 ps    468.3 ps
``clk``, SRAM pins     10      378.7 ps    423.7 ps    468.3 ps
``tck``, all           64      140.9 ps    177.7 ps    414.7 ps
=====================  ======  ==========  ==========  ==========

The port budgets below count from the clock arrival at a register of the
block that lies nearest the mean arrival of its clock (the constraints'
``-reference_pin``), so a top level that times the block from its Liberty
model sees the tree's latency in the model's arcs and must not add it
again. The latest ``tck`` sinks are the seven flops on its falling edge,
clocked later on purpose (specification, Test). In flat timing the block's
hold margin is what its own sign-off leaves: in run R16's sign-off
+11.7 ps at FF and +36.5 ps at SS, the same in every mode, against the 5 ps
that the sign-off holds and that flat timing at the chip level takes.

Reset order and minimum lengths:

* ``rst_n`` is synchronised inside the block. Hold it low for at least four
  ``clk`` cycles. ``s_axis_tready`` rises 258 to 300 cycles after its release,
  once the memory clear has ended. The stream outputs follow the reset from
  the third ``clk`` edge with ``rst_n`` low; before that, at power-up, the
  registers behind ``m_axis_tvalid`` hold whatever value they came up with, so
  the receiver ignores the stream while ``rst_n`` is low.
* ``trst_n`` must be low at power-up, for at least 10 ns; it needs no clock.
  Hold ``tms`` at 1 for at least one ``tck`` rising edge on each side of its
  release, so that the TAP stays in Test-Logic-Reset.
* The two resets are independent. The memory clear follows the release of
  ``rst_n`` and does not wait for ``trst_n``. A common order at power-up is
  both low, ``clk`` and ``tck`` running, ``trst_n`` released with ``tms`` at 1,
  then ``rst_n`` released.

Port budgets
------------

Budgets are external delays in ps against the period of the clock named in
the table, from the constraints of each mode. ``clk`` has 1,000 ps in func
and mbist (952 ps in the 1.05 GHz grade) and 10,000 ps in shift and capture,
and ``tck`` has 20,000 ps in func and mbist and 10,000 ps in shift and
capture. The block meets the rest of the period inside. The minimum
external delay is 0 on every port, so the block needs no hold time from the
chip beyond its own.

============================================  ==============  =========  ====================================
Ports                                         Mode            External   Clock
============================================  ==============  =========  ====================================
``s_axis_tdata``, ``_tkeep``, ``_tuser``,     all             400 in     ``clk``
``_tlast``, ``_tvalid``
``s_axis_tready``                             all             400 out    ``clk``
``m_axis_tdata``, ``_tkeep``, ``_tuser``,     all             500 out    ``clk``
``_tlast``, ``_tvalid``
``m_axis_tready``                             all             500 in     ``clk``
``scan_in[i]``, ``scan_out[i]``               func, mbist     450        ``clk`` (held by ``scan_en``)
``scan_in[i]``, ``scan_out[i]``               shift, capture  4,500      ``clk``
``tms``, ``tdi``, ``tdo``                     func, mbist     9,000      ``tck``
``tms``, ``tdi``, ``tdo``                     shift, capture  4,500      ``tck``
``rst_n``, ``trst_n``                         func, mbist     0          none, bounded by one ``clk`` period
                                                                         (1,000 ps, 952 ps in the grade)
``rst_n``                                     shift, capture  0          none, bounded by 10,000 ps
                                                                         (``trst_n`` is held at 1)
============================================  ==============  =========  ====================================

``tdo`` changes after the falling edge of ``tck``, as IEEE 1149.1 requires,
and the budget still counts to the next rising edge. The block therefore has
5% of the ``tck`` period from the falling edge to ``tdo`` (1,000 ps, and
500 ps in shift and capture). A ``scan_in`` whose chain starts with
falling-edge elements is sampled at the falling edge, so the block has the
same 5% from its 45% input delay to that edge.

Test
----

* Scan: sixteen chains, ``scan_in[i]`` to ``scan_out[i]``, shifted with
  ``scan_en`` high. Every flop of the block is on a chain. ``trst_n`` is
  held at 1 during scan shift and capture. The chain order is delivered as a
  hand-off file. Each chain holds 1,077 or 1,078 flops in run R16 (139
  lockup latches in all), and the data
  inverts at every flop (the scan flops shift from ``QN``) but not at the
  lockup latches. The TAP flops that load on the falling edge of ``tck``
  (the instruction register, the MBIST control register and the ``tdo``
  flop) stand at the head of their chain, and the chain file gives each
  element's edge. The scan ports are placed along the south edge where each
  chain ends, so their positions come from the LEF abstract, not from a
  fixed pitch.
* Shift: drive ``tck`` with ``clk``'s waveform (10 ns, same edges), since
  chains pass between the two domains through lockup latches. Hold
  ``trst_n`` at 1 and ``rst_n`` at 1.
* Capture: ``scan_en`` low, then pulse ``clk`` or ``tck``, one of them in a
  capture cycle, never both, since the capture constraints time the two
  clocks as asynchronous.
* MBIST through the TAP (instruction and register layout on the interface
  page): reset the TAP with ``trst_n`` low and ``tms`` at 1; load
  MBIST_CTRL (``1000``) and shift ``01`` (select); shift ``11`` (select and
  run); wait at least 2,900 ``clk`` cycles; load MBIST_STAT (``1001``) and
  shift out 21 bits until bit 0 (done) reads 1; bits 10:1 give pass and bits
  20:11 fail, one a macro. Then shift ``00`` into MBIST_CTRL: the engine
  leaves reset and clears its memories before it accepts a packet. The
  netlist simulation of this sequence on the final netlist of run R16 took
  2,860 ``clk`` cycles from run to done, and 3,340 from the select to done
  (``runs/r16_run_pass_build.rst``).

Power, bumps and the drop budget
--------------------------------

The block has one supply pair, VDD and VSS. It is fed from bumps at a 50 um
pitch over the block, 6 by 3 on its 324 by 162 um outline, VDD and VSS
alternating in both directions. Under each bump's 16 um pad the block has a
VDD and a VSS rail on M9, 5 um either side of the bump column, each of two
1.92 um straps; M8 straps at a 5.4 um pitch tie the M9 rails to the M6 and
M5 straps of the core, and the macros take their supply from M5 on their M4
pins. The sign-off analysis feeds the grid at three points along each M9
strap under a pad of the right supply.

The specification allows 3% static drop per rail at 1.25 times the power of
the sustained encode workload, which is 2.4% at the workload's power. The
drop of the bump, package and chip levels adds to the block's own: the
block's share is its measured figure at the sustained encode workload,
1.53% on VDD and 1.49% on VSS at 1.0 GHz (87.2 mW) and 1.61% and 1.57% at
the 1.05 GHz grade (91.5 mW), in run R16's sign-off (the encode window of
the workload run), and the chip levels must stay within the rest. The
table build draws more: 95.2 mW at 1.0 GHz in R16 (``make power-build``,
1,000 to 46,500 ns of the workload run), 1.09 times the encode power. The
peak of both rails lies at ``macro_repeater_46`` (92.7, 159.0 um), near the
north edge (``runs/r16_drop_map.png`` shows both rails at
1.0 GHz, VDD above).

Memories
--------

The ten SRAM macros have only a typical timing view. The constraints derate
their cell delays by 10% late and early at every corner (5% for the rest of
the block), and every figure that includes an SRAM path (setup and hold at
SS and FF, the Liberty models' arcs through the macros, the MBIST timing)
rests on that view. Their power in the drop analysis is the
specification's fixed charge per macro, not a model.
