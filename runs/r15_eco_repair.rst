Run R15: R14's routed database with the ECO mended
===================================================

Purpose
-------

R14's sign-off (``r14_repair_build.rst``) failed ``electrical`` in both
configurations, because the ``scan_en`` port's net met the falling-edge
scan muxes and their inverter with no buffer, and missed the hold goal
(+1.0 ps against +5 ps) in both and the grade's setup goal (+2.3 ps against
+10 ps). Its ECO stage had repaired the port paths against a reference
register that the constraints chose before the SPEF was read. R15 keeps
R14's database up to routing and runs the ECO, final, GDS and view stages
again with both causes mended.

Inputs
------

- Stages synthesis to routing: R14's files, copied (flow of ``fa7ee07``,
  RTL of ``c83af10``).
- ECO and later stages: commit ``a73a77d``. The ECO reads the constraints
  again after the SPEF (``read_constraints_on_parasitics``) and moves any
  input port's loads other than buffers to a buffer of its own beside the
  port buffer. Started with ``make -o build/sce/route.odb gds views``, so
  that the tree and routing stages, whose scripts changed too, were not run
  again.
- Sign-off: commit ``2cbf622`` (R15's Liberty views committed, stale
  pending rows dropped), both configurations side by side, seven jobs each,
  with ``--record``.

ECO and final stage
-------------------

::

  eco: routed, extracted SS setup WNS -3.6 ps, TNS -5.1 ps; hold WNS 15.9 ps, TNS 0.0 ps
  eco: routed, extracted FF setup WNS 147.7 ps, TNS 0.0 ps; hold WNS -14.2 ps, TNS -257.7 ps
  eco: 8 loads of port scan_en moved to scan_en_feed_buffer
  eco: cells added or resized to another footprint 1294
  eco: nets rerouted 2540
  eco: global route overflow after the ECO 0
  eco: detailed route violations 0
  eco: eco, extracted SS setup WNS -3.3 ps, TNS -5.6 ps; hold WNS 22.0 ps, TNS 0.0 ps
  eco: eco, extracted FF setup WNS 142.3 ps, TNS 0.0 ps; hold WNS 6.5 ps, TNS 0.0 ps
  final: threshold swaps: 2 pass(es), 0 cells R to L, 5 cells L to SL; SS setup WNS -3.3 ps before, 2.2 ps after (target 15.0 ps)
  final: SS setup WNS 2.2 ps, TNS 0.0 ps; hold WNS 22.0 ps, TNS 0.0 ps
  final: FF setup WNS 144.3 ps, TNS 0.0 ps; hold WNS 6.5 ps, TNS 0.0 ps

The ECO took 1 h 11 min and 40.0 GB, and routed in its first attempt. Its
figures now agree with the final stage's, which read the same SPEF: the
hold at FF is +6.5 ps in both, where R14's ECO read +6.6 ps and its final
stage +0.9 ps.

Setup at SS stays at +2.2 ps. The worst paths run from
``u_sync_bist_select.q`` through the output gating (``func_rst``) to
``m_axis_tvalid``, ``m_axis_tuser[0]`` and ``m_axis_tlast``: 393 ps of logic,
mostly SLVT cells up to ``BUFx16f`` and ``OR2x6``, launched by a register
clocked at 430.1 ps against the reference register's 398.3 ps. The path
holds the same cells as in R14: the ECO's repair left them as they were.

Trial of a clock move for that register
---------------------------------------

On R15's final database and SPEF, by STA alone, the register's clock pin
was moved from its leaf net ``clknet_1_1__leaf_clk_regs`` to the leaf
buffer's input net ``clknet_0_clk_regs`` (381.6 ps, within 2.5% of the
period of the reference). The worst path to an output port went from
+2.2 ps to +61.2 ps, with the moved pin's wire not extracted, and SS setup
WNS to +15.2 ps; the register's scan path into ``scan_lockup_12_1`` went to
-17.8 ps of hold at FF, which the ECO's hold repair that follows the move
mends. Commit ``6037a59`` adds the move to the ECO stage
(``output_launch_skew``).

Trial E1 ran that ECO stage and the final stage of ``6037a59`` by hand on
R14's routed database and SPEF, in a build folder of its own (the access
check and one routing attempt, as ``flow/eco.sh`` runs them)::

  output_launch_skew: u_sync_bist_select.q (2.3 ps to m_axis_tvalid) clocked from clknet_0_clk_regs instead of clknet_1_1__leaf_clk_regs: 429.5 ps, its feed 381.0 ps, the reference 398.1 ps
  eco: detailed route violations 0
  eco: eco, extracted SS setup WNS 21.4 ps, TNS 0.0 ps; hold WNS 22.2 ps, TNS 0.0 ps
  eco: eco, extracted FF setup WNS 161.0 ps, TNS 0.0 ps; hold WNS 6.6 ps, TNS 0.0 ps
  final: threshold swaps: 0 pass(es), 0 cells R to L, 0 cells L to SL; SS setup WNS 21.4 ps before, 21.4 ps after (target 15.0 ps)
  final: SS setup WNS 21.4 ps, TNS 0.0 ps; hold WNS 22.2 ps, TNS 0.0 ps
  final: FF setup WNS 161.0 ps, TNS 0.0 ps; hold WNS 6.6 ps, TNS 0.0 ps

Detailed routing took 1 h 04 min and 40.3 GB, alongside a run of the
continuous integration. By the flow's figures at 0.952 ns E1 meets the
grade's setup goal (+21.4 ps against +10) and the hold goal (+6.6 ps
against +5). Neither sign-off configuration was run on E1, and its drop is
not measured.

Sign-off
--------

Both configurations ran side by side on R15's database at commit
``2cbf622``, seven jobs each, with ``--record`` (``runs/signoff.csv``):

::

  SIGNOFF PASS sce: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  SIGNOFF FAIL sce_1050 (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, levels, faults, record
          fail setup_slack_ns: 0.002353 (at least 0.01)
          fail ir_drop_pct: 2.0233 (at most 2)

``lock`` is not applicable because the run's checkout had no copy of the
specification's lock beside it.

=====================================  ========================  ========================
Figure                                 ``sce`` (1.0 ns)          ``sce_1050`` (0.952 ns)
=====================================  ========================  ========================
Setup to output ports, SS              +50.4 ps                  **+2.35 ps** (goal +10)
Setup between registers, SS            +63.2 ps                  +15.2 ps
Hold, FF, every mode                   +6.5 ps                   +6.5 ps
``power_mw`` (Liberty part)            85.83 (52.25)             90.07 (54.81)
Drop, VDD and VSS                      1.927%, 1.401%            **2.023%** (goal 2.0), 1.47%
Port registers from the mean, SS       34.9 ps (50)              34.9 ps (47.6)
Register clock slew, TT                57.9 ps (60)              57.9 ps (60)
=====================================  ========================  ========================

The worst setup path to an output port is ``u_sync_bist_select.q`` to
``m_axis_tuser[0]`` in both; between registers it is lane 0's ``turn[1]``
to ``a_window[28]``. The worst hold path is a scan path,
``u_builder.assemble_gain[6]`` into ``gather_gain[7]/SI``. The worst drop on
VDD stands at ``clkbuf_5_15_0`` of lane 0's tree (92.718, 122.85 um), as in
R14 (``r15_drop_map_1050.png``).

.. image:: r15_drop_map_1050.png

The project's scripts on R15's final database
---------------------------------------------

Run by hand on ``final.odb``, ``final.spef`` and ``final.v``:

==========================  ======  ============================================================
Script                      Result  Figures
==========================  ======  ============================================================
``check_chains.tcl``        pass    16 chains of 1,066 to 1,067 flops, hops up to 24.8 um, 143 lockup latches, 7 falling-edge heads
``shift_sim.sh``            pass    every chain shifts, the falling-edge heads included (311 s)
``mbist_netlist.sh``        pass    March C- done in 2,860 cycles (3,340 from select); macro 3 alone faulty in the stuck-bit run
``four_state.sh``           pass    71 s
``check_clock.tcl`` at TT   pass    SRAM and SRAM-gate clock pins at 8.5 to 21.5 ps
``check_clock.tcl`` at SS   FAIL    ``clk`` all sinks and flops 100.5 ps (366.3 to 466.8), lockup latches 100.3 ps, against 95.2; every branch within
``check_targets.tcl``       FAIL    utilization 53.4% against 52% within 1 point (SLVT 5.0%)
==========================  ======  ============================================================

The clock tree is R14's: the ECO moved no clock pin, and the clock figures
match R14's to 0.4 ps.

Power and drop
--------------

``power_breakdown.tcl`` on the sign-off runs' activity, at TT: 52.25 mW of
Liberty power at 1.0 GHz and 54.81 mW at 1.05 GHz, of which the macros'
Liberty part is 14.86 and 15.55 mW and the clock network 13.48 and
14.16 mW. The lanes draw 26.7 and 26.3 mW at 1.0 GHz (27.7 and 27.3 mW at
1.05 GHz) with their
macros' charge; the sample memories' and the heap's gates let through 35%
of the window's edges. ``drop_map.py`` drew both runs' maps: the worst drop
lies at the same point at both periods, 1.93% and 2.02% on VDD, and at
(50.1, 123.1) um, also at a clock buffer of lane 0's tree, on VSS (1.40%
and 1.47%).

``make power-build`` (information only), on the same database: 94.38 mW in
the workload's build phase at 1.0 GHz (1,000 to 46,500 ns), of which
61.14 mW Liberty power; the builder draws 34.8 mW of it with its macros'
charge. The sign-off's power goals are set on the encode window, so this
figure is for information.
