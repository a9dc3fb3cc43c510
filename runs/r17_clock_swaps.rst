R17: threshold swaps of clock buffers in the final stage
========================================================

Question: can swaps of the clock buffers' threshold flavour, which keep
pins, footprint and wires, bring the grade's two misses of run R16 inside
their goals: setup +6.35 ps at SS against +10 ps, and the port registers
48.975 ps from their mean clock arrival at SS against 47.6 ps?

Method
------

Commit ``50314d1`` ran ``flow/clock_swap.tcl`` in the final stage, after
the setup swaps of data cells and before the power swaps. Each trial swaps
one clock buffer, times the design again at SS and FF with the SPEF, and
keeps the swap only if the SS setup WNS does not fall, the setup shortfall
under the target does not grow, hold keeps 10 ps at FF and SS, and the
port registers stay within 5% of the period less 5 ps of their mean. The
final stage started from R16's ECO database, made by the flow of commit
``725f7ce``, whose stages up to the ECO are the same at ``50314d1``.

Result of the final stage
-------------------------

Thirteen swaps were kept, read from the final stage's log:

- ``clkbuf_3_3_0_clk_ingest``, L to SL: the ingest branch that clocks the
  latest port registers, which come earlier.
- ``clkbuf_leaf_`` 65, 76, 59, 60, 133, 62, 55, 61, 63, 54, 103 and 64 of
  ``clk_packer``, L to R: the packer's skid registers, the capture of the
  paths from ``m_axis_tready``, clocked later.

The flow's own timing at 0.952 ns (not sign-off figures):

=============================================  ========  ========
Measure                                        Before    After
=============================================  ========  ========
SS setup WNS                                   +6.0 ps   +14.4 ps
FF hold WNS                                    +11.7 ps  +11.0 ps
Latest port register from the mean at SS       49.0 ps   40.6 ps
=============================================  ========  ========

The power swaps after them moved 4,732 cells from SL to L and swapped 120
back. The views of this database differed from R16's in the three
Liberty models; the LEF was the same.

Sign-off
--------

``make signoff`` ran in a clean clone of ``50314d1``, with the build folder
holding R16's stages up to the ECO, so the final stage, the GDS and the
views were built again (the views came out as committed). The run stopped
unfinished when the session ended, and its build folder and reports were
lost with the machine. Of what it had reported by then:

- 1.0 GHz (``signoff/sce.toml``): every check reported had passed;
  ``goals``, ``faults``, ``record``, ``levels``, ``routing``, ``antenna``
  and ``frozen`` had not reported.
- The grade (``signoff/sce_1050.toml``): ``clocks`` read FAIL (32 of 34,
  as its progress line gave it); which items failed was not read. The
  other checks reported had passed.

Decision
--------

No sign-off of this final stage finished, and the grade's clock check
failed on it for a reason not read, so the swaps are out of the build:
``flow/clock_swap.tcl`` stays in the tree, no stage sources it, and
``views/`` holds R16's views again. The final stage of commit ``50314d1``
runs it. On a copy of R18's ECO database the same thirteen swaps were kept, and
the grade's ``clocks`` check failed in the same way (32 of 34) on the two
pending port-skew rows, under which nothing failed any longer
(``r18_clean_rebuild.rst``); the failure is then that of stale pending
rows, not of the swaps.
