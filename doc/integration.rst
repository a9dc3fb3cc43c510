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
the LEF abstract shows as obstructions with gaps. M8 and M9 carry only the
block's grid, which the top level feeds from the bump array above it.

Clocks and resets
-----------------

* ``clk`` is the 1:4 clock of the DDR5-8000 controllers, 1.0 GHz. In scan
  shift and capture it runs at 100 MHz on the same pin.
* ``tck`` is 50 MHz and asynchronous to ``clk`` in functional use. In scan
  shift the tester drives it with ``clk``'s 10 ns waveform. In capture it
  pulses ``clk`` or ``tck`` in a capture cycle, never both.
* ``rst_n`` is synchronised inside the block. Hold it low for at least four
  ``clk`` cycles.
* ``trst_n`` must be low at power-up, and must be released with ``tms`` held
  at 1. It needs no clock.

Test
----

* Scan: sixteen chains, ``scan_in[i]`` to ``scan_out[i]``, shifted with
  ``scan_en`` high. Every flop of the block is on a chain. ``trst_n`` is
  held at 1 during scan shift and capture. The chain order is delivered as a
  hand-off file. Each chain holds 1,029 or 1,030 flops, and the data inverts at
  every flop (the scan flops shift from ``QN``) but not at the lockup latches.
  The scan ports are placed along the south edge where each chain ends, so
  their positions come from the LEF abstract, not from a fixed pitch.
* MBIST: through the TAP, as the interface page describes. A run on all ten
  macros takes about 2,900 ``clk`` cycles at 1.0 GHz.

Power
-----

The block has one supply pair, VDD and VSS. The grid is sized for bumps at a
50 um pitch with VDD and VSS alternating, and the static drop limit of the
specification (3% per rail at 1.25 times the sustained encode power) is
shared with the levels above: the top level must add its own drop to the
block's figure in the README.
