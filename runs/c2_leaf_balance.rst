C2: where the late and early clock sinks come from
==================================================

C2 builds clock trees on run F2's placed database with the tree part of
``flow/cts.tcl`` (the tree, the SRAM clock buffers and legalization, no
repair) and reads the late arrival at every ``clk`` flop and latch at SS,
with placement parasitics and the M5 clock wire estimate that the tree stage
uses. The probe scripts were scratch files, not kept in the repository.

The tree of run C1 (macro avoidance off) has its sinks between 378.6 and
488.0 ps around a mean of 440.6 ps, and only two sinks lie more than 50 ps
from the mean. The earliest is a lockup latch left on a trunk net, which the
ECO stage moves to a leaf net. The latest are 65 builder flops behind eight
leaf buffers that hang 70 to 112 um from their two parents
(``clkbuf_6_22__f_clk_builder`` and ``clkbuf_6_23__f_clk_builder``, both
near the middle of the die), because that branch's flops around
x = 107 um lie far from the rest of the builder. Legalization moved no tree
buffer more than 20.6 um, so it does not cause them.

==========================================  ======  =======  ===========  =============
Tree (tree stage, F2's placement)           Mean    Latest   Spread       Over 50 ps
                                            (ps)    (ps)     (ps)         from the mean
==========================================  ======  =======  ===========  =============
C1 tree                                     440.6   488.0    109.4        2
``-distance_between_buffers 40``            419.6   476.1    --           69
Sink clusters of 16 within 30 um            428.0   476.6    --           7
Repeater halfway to leaves over 60 um       440.7   503.8    125.2        63
Far leaves on a new buffer (``cts.tcl``)    440.6   483.1    104.5        2
==========================================  ======  =======  ===========  =============

The two builder options move the whole distribution and put more sinks
outside the window. A repeater halfway along each long leaf wire adds a
buffer to the path and made those leaves later. ``flow/cts.tcl`` now moves
the late leaves that lie over 40 um from their parent to a new buffer at
their centre, fed from the parent's input net, so the number of buffers on
the path stays the same and the long wire carries one load; early leaves
(over 35 ps before the mean) get a buffer on their input, which none needed
here. The latest sink improves by only 4.9 ps, because the long wire
remains on the path, one level up. The spread includes the early lockup
latch, so the flops alone come to about 94 ps at this stage. The routed
figure of the next full build decides.
