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
