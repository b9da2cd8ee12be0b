pcc4 first pass
===============

The derivative ``pcc4`` was taken from the copy of release 1.2's sources
at FINGERS = 4 through synthesis, floorplan, placement with 16 scan
chains, clock trees, repair in both modes, global and detailed routing on
Metal1 to Metal5, the routed repair and GDS, with a database saved after
each stage in ``build/pcc4/flow``. The layout comes from commit 023c59a
(``make pcc4-detailed-route``); later commits do not change it. The table
arrangement and the trials that led to this layout are in
runs/pcc4-floorplan.rst.

Flow
----

Synthesis gave 62,958 cells (1,017,299 um2 of cells and 1,052,082 um2 of
macros). The routed layout holds 75,788 cells of 1,285,642 um2 beside the
nine macros on a core of 3,725,010 um2, 62.76%, with 0 router violations
after detailed routing. The flow's routed repair left one endpoint short
of setup at its own extraction::

   g_engine[0].u_engine/queue[1544]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)    7.93    8.02   -0.08 (VIOLATED)

Own checks
----------

``make pcc4-own-checks`` passed on that layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - utilization, 62.5% to 63%
     - 62.76%
   * - insertion at most 3.0 ns, slow / fast
     - clk_core 2.288 / 0.895, clk_div2 2.052 / 0.831, clk_div4 2.443 /
       0.931, hclk 2.241 / 0.910, scan_clk 2.649 / 1.008 ns
   * - skew at most 0.5 ns, slow / fast
     - clk_core 0.196 / 0.085, clk_div2 0.044 / 0.015, clk_div4 0.425 /
       0.140, hclk 0.006 / 0.003, scan_clk 0.436 / 0.140 ns
   * - crossing skew at most 0.5 ns, slow
     - clk_core to clk_div2 -0.218, clk_core to clk_div4 -0.142, clk_div4 to
       clk_core 0.147 ns
   * - table clock lead at most 0.3 ns, slow
     - early 0.167, prompt 0.055, late 0.044 ns
   * - floorplan check
     - die, core, nine macros on their planned columns and rows, halos,
       ports by edge (29 west, 65 east, 127 south), 16 chains of all 10,865
       scan flops, scan_en tree
   * - scan shift through every chain
     - 16 chains of 114 (hclk) and 567 to 743 flops, 2,638 shift cycles
   * - four-state reset simulation
     - PASS on the copy's RTL and the routed netlist
   * - equivalence with the copy's RTL
     - eqcheck exit 0 after 15 s; invert_port and change_next_state
       rejected

Each check was seen to fail once: ``make pcc4-check-floorplan-bad`` runs
the floorplan check with the tables planned in one column and needs it to
report them off their places, and ``make pcc4-utilization-bad`` places the
design on the 2,700 x 1,800 um die of the design review, where the check
reads 49.99% and must fail. The released checks' bad inputs cover the
other scripts, which are shared unchanged.

Function
--------

``signoff run signoff/pcc4.toml --only lock,design,bench,coverage,mutants``
passed: 17 of 17 bench items, 99.73% of lines and 99.43% of branches,
mutants 27 of 30 (90%) and 19 of 20 of control (95%). ``--only gatesim``
passed 24 of 24 on the synthesized netlist and the routed layout. Four
mutants survive: 5 (the despreader's ``taken[0]`` one tap early), argued
equivalent because finger 0 always has priority, 13 (the table
write-through) and 92 (the BUS_MEMORY match inverted, mutant 94 of release
1.2), argued equivalent as at full size, and 28 (one bit of ``shape_held``
stuck), which changes only a loop error that the recommended loop shift
drops; a drift case that caught it did so for one seed only and was not
kept.

Sign-off
--------

``signoff run signoff/pcc4.toml --only routing,slack`` on the routed
layout::

   FAIL  slack        38 of 39 items passed, 261 s
           fail setup/func/slow_1p08V_125C: -0.027785 ns (at least 0), g_engine[0].u_engine/e3_negate_i[22]$_DFF_PN0_/Q to g_engine[0].u_engine/queue[1544]$_DFF_PN0_/D; 1 of 22596 endpoints miss, by 0.02779 ns in all
   PASS  routing      6 of 6 items passed, 307 s
   figures: wire_length_um=5.1287e+06 period_ns=6.45 setup_slack_ns=-0.027785 hold_slack_ns=0.044888

The miss is listed in ``signoff/pending``. Early sign-off of the placed
layout passed its constraint and structure checks (SIGNOFF PARTIAL, 4
passed).
