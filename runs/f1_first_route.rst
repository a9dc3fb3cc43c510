F1: first build to a routed database
====================================

F1 builds the RTL and flow of commit ``1a3d3b8`` stage by stage in
``build/sce``: synthesis, floorplan, global placement with the scan chains,
placement repair, the clock tree, routing and the final netlists. The
clock-tree, routing and finishing scripts are those of the commit that
records this run; the router ran with six threads.

Each stage's own report read:

================================ ============ ============ ==============
Stage                            SS setup WNS SS/FF hold   Other
================================ ============ ============ ==============
Placement, after repair          +10.8 ps     not timed    92,055 cells synthesized
Clock tree, after repair         +11.0 ps     +31.4/+13.8  clk 201 to 509 ps
Global route, after hold repair  -58.3 ps     +26.6/+6.6   overflow 0
Detailed route, extracted        -59.2 ps     +13.5/-0.9   0 violations, 0 antennas
================================ ============ ============ ==============

The detailed router reported::

  [INFO DRT-0199]   Number of violations = 32708.    (0th iteration)
  [INFO DRT-0199]   Number of violations = 4040.     (1st iteration)
  [INFO DRT-0199]   Number of violations = 0.        (7th, stubborn tiles)

and peaked at 38 GB of the machine's 48 with six threads. An earlier try
with eight threads and the maze log reached 28 GB at 30% of the first
iteration and was stopped.

Setup is lost between the tree (+11.0 ps) and global routing (-58.3 ps),
where the flow repairs hold but not setup. TNS after extraction is
-4.96 ns. The next run adds setup repair at global route and an ECO stage on
the routed database. The clock tree spreads ``clk`` over about 300 ps, since
the gated branches are balanced coarsely.

After the tree the design covers 49.5% of the core against the 52% target.
The core was sized with a 10% share for the tree and hold buffers, and they
took about 2%. The outline for 52% is given in the README.

Not run on F1 yet: GDS, the whole sign-off run and the simulations on the
final netlist. The shift, MBIST and four-state simulations pass on the
clock-tree netlist of F1.
