P7 and P8: scan chains in placement order, at two placement densities
=====================================================================

Both runs place the RTL of commit ``1132280`` with the chains stitched after
global placement (``flow/scan_stitch.tcl``), then repair and legalize. P7
kept the global placement density of 0.60, and P8 lowered it to 0.50.

At 0.60 the placer left the south band of the core nearly empty, as the
layout picture of P4 showed, while the scan ports sit on the south edge. The
stitcher reported twelve hops over 30 um::

  lengths 1029 to 1030 (0.10 % apart), 134 lockup latches, 12 hops over 30 um
    chain 0 into u_ingest.entry_bytes\[0\]\[4\] 43.4 um
    chain 15 into u_packer.m_axis_tkeep\[4\]$_DFFE_PP_ 35.1 um

At 0.50 the cells spread to the edges, and only the four port hops of the
two outermost chains stayed over 30 um::

  lengths 1029 to 1030 (0.10 % apart), 140 lockup latches, 4 hops over 30 um
    chain 0 into u_ingest.entry_data\[1\]\[80\] 36.2 um
    chain 15 into u_packer.m_axis_tkeep\[14\]$_DFFE_PP_ 32.6 um

Repair met setup in both, from a worse start at 0.50:

========================= ============== ==============
Figure                    P7 (0.60)      P8 (0.50)
========================= ============== ==============
Setup WNS before repair   -208.1 ps      -322.3 ps
Setup WNS after repair    +12.4 ps       +10.8 ps
Hops over 30 um           12             4 (ports only)
Longest hop between flops 31.6 um        28.0 um
Lockup latches            134            140
========================= ============== ==============

The flow now places at 0.50. The worst path before repair runs into the
chip enable of lane 0's hash table. The stitcher also moves each chain's
ports along the south edge to face the chain's end flops; that change came
after these runs. The remaining port hops are listed in ``signoff/pending``.
Hold was not timed, since no clock tree was built.
