P4: packer heap port in registers, and setup repair in placement
================================================================

Runs P1 to P3 missed setup by about 280 ps on one path family through the
packer. The head of the order queue was read through a 32-way multiplexer,
selected the context's occupancy and read pointer, looked up the row's end
flag in a 256-way multiplexer, and then advanced the queue, while the same
grant also chose the heap address. That address reached the macro through
the builder's port multiplexer.

The packer now holds the head's context in a register loaded from the entry
that will be at the head next, and drives the heap port from registers, so a
read's data comes two cycles after its grant. The output queue rule was
tightened to match (see the Packer section of the specification). P4 placed
this RTL, before the string advance itself was registered, with the
placement stage split in two and ``repair_timing`` added ahead of the last
legalization.

``repair_timing`` on the placed design read::

     Iter   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0*| -147.419 |    -8661.1 |    -4963.3 |    127 | u_packer.read_address\[6\]/D
      final |   11.860 |    -7200.0 |        0.0 |      0 | u_packer.m_axis_tdata\[15\]$_DFFE_PP_/D

The remaining 147 ps before repair ran from the head context, through the
end-flag lookup, back to the head context. The next commit registers the
string advance, so that a read is granted at most every other cycle. With
no wire load the worst path then moved to the lanes' fetch count at +29.7
ps. Run P5 places that commit.

Each mode was then timed on the placed database (``make mode-timing``, SS,
placement parasitics, ideal clocks):

======== =========== ==========
Mode     WNS (ps)    TNS (ps)
======== =========== ==========
func     11.9        0.0
mbist    11.9        0.0
shift    4,432.0     0.0
capture  5,165.6     0.0
======== =========== ==========

Before and after, func at SS:

============ ========== ===========
Run          WNS (ps)   TNS (ns)
============ ========== ===========
P3           -278.3     -41.9
P4           +11.9      0.0
============ ========== ===========

Hold was not timed, since the clock tree is not built at this stage.
