R8: release 1.0 in the encode window
====================================

What was run
------------

``signoff run signoff/sce.toml --only power,ir -j 4`` with the power window
of the specification (section Power, the encode window: 47,000 to
68,800 ns of the workload run) on run R6's database, the signed-off build of
release 1.0 (commit ``4ca85fb``), then ``scripts/power_breakdown.tcl`` on the
same database with the activity that run wrote. Nothing else was rebuilt.
A Verilator run of the RTL workload at ``4ca85fb`` with a probe bound into
the bench (outside the repository) gave the beat times and the use counts
below; the probe is not a project check.

The window
----------

The workload run (``+test=workload``) sends the table's first beat at
46,635 ns and its last at 46,905 ns; the first CODE beat leaves at
46,906 ns, string beats enter from 46,636 ns to 68,891 ns and the END record
leaves at 69,329 ns. The window starts 94 cycles after the table's last beat,
once both lanes hold work, and ends 91 cycles before the last string beat
enters, so both lanes are busy throughout: 21,800 cycles of the run's
69,528.

Figures (TT, encode window, against R6 on the whole run)
--------------------------------------------------------

========================  ==============  ==============
Figure                    R8 (window)     R6 (whole run)
========================  ==============  ==============
power_mw (sign-off)       97.09           106.75
Liberty part (less 33.0)  64.09           73.75
clock_power_mw            15.98           19.06
sequential_power_mw       16.63           19.66
combinational_power_mw    9.58            8.77
macro_power_mw            54.91           59.26
drop on VDD               1.513%          2.153%
drop on VSS               1.419%          1.41%
========================  ==============  ==============

VDD's worst point moves to the single-count macro (309.5, 139.0 um), VSS's
stays at lane 0's first-byte table. Release 1.0's drop therefore holds at
the specification's workload: 1.51% at the encode power, within 2.4% and
within the 2.0% target of release 1.1.

Power by unit in the window (mW, ``power_breakdown.tcl`` on R8's activity;
its 96.28 mW total sums the instances, the check's 97.09 mW adds what the
tool counts outside them):

============  =====  ==========  ======  =====  ======  =====
Unit          clock  sequential  combin  macro  charge  total
============  =====  ==========  ======  =====  ======  =====
u_ingest      1.245  1.185       0.507   5.649  8.000   16.59
u_builder     2.623  2.891       0.394   4.347  12.000  22.26
g_lane[0]     5.056  5.292       4.018   5.638  6.500   26.50
g_lane[1]     4.733  5.302       3.566   5.638  6.500   25.74
u_packer      2.125  1.950       0.867   0.000  0.000   4.94
============  =====  ==========  ======  =====  ======  =====

Open and used shares in the window
----------------------------------

Open shares are the gate outputs' toggle rates in the activity file against
``clk``'s; used shares come from the RTL probe.

==============  ======  ===============================================
Branch          Open    Used
==============  ======  ===============================================
builder         35.5%   0% (state idle throughout; the branch opens for
                        the packer's reorder-store accesses to the heap)
ingest          100%    17.4% input beats, 34.8% ring accesses
lane 0, lane 1  100%    100% (a context busy every cycle)
packer          100%    100% busy, 47.9% with a heap access, an output
                        beat, a line or a string assignment
==============  ======  ===============================================

==========================  =====================  =========
Macro                       Clock edges            Chip enable
==========================  =====================  =========
sample 0, sample 1          100%                   34.8%
hash, first-byte (lane 0)   100%                   99.7%
hash, first-byte (lane 1)   100%                   99.7%
heap                        35.5%                  35.5%
pair-count, single-count    35.5%                  0%
symbol store                35.5%                  0%
==========================  =====================  =========

A fakeram macro draws 2.69 mW of internal power at a clock edge every cycle
whether or not its chip enable is set, so the 3 idle builder macros draw
2.87 mW and the two ring macros 3.5 mW on cycles with nothing to do.
