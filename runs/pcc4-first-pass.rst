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
     - the proof passed (exit 0) after 15 s; invert_port and change_next_state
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

The whole sign-off of ``pcc4`` ran in ``make signoff
SIGNOFF_RECORD=--record`` in the working build, started on commit cee8c3d
with the derivative's cases and testbench patch of commit 4196b38 already
in the working tree, on the layout of commit 023c59a. It came after
SIGNOFF PASS at ``pcc`` (29 checks) and ``pcc_eco1`` (31 checks) in the
same build (one check fewer each than in the release build, since with
``--record`` the record check writes the figures and is not counted), and
``sha256sum -c`` confirmed both released DEFs. The
three levels with their own checks took 6,198 s, and make ended with an
error, as it must while pcc4 is not signed off::

   SIGNOFF FAIL pcc4 (not signed off): 25 passed; failed: power, ir, electrical; open: slack; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, antenna, placement, grid, crossings,
       equiv, parasitics, corners, macros, bench, coverage, clocks,
       exceptions, constrained, sdc, routing, rtl, gatesim, lvs, drc,
       mutants, goals
     - passed (25)
   * - slack
     - open: one endpoint of 22,596 misses setup by 0.028 ns in func at
       the slow corner (below); hold +0.045 ns
   * - electrical
     - failed: 68 read-data pins of delay-line banks 4 and 5 load up to
       291.4 fF against 64 fF, and one write-data pin of bank 5 has a slew
       of 0.501 ns against 0.476 ns (typical) and 0.427 against 0.38 ns
       (fast)
   * - power, ir
     - error: ``[power] workload`` named ``test=workload``, which no bench
       run of the derivative is, since each names its cases folder

Figures of the run: 62,949 cells at synthesis (59,942 logic cells, 10,865
registers) against the ceiling of 134,000, 75,788 placed cells, 62.76% of
the core, 5.13 m of wire, 0 router and 0 DRC violations, clock skew 0.415
ns and clock slew 75 ps at sign-off, mutants 90% and 95%, coverage 99.73%
and 99.43%, and 4.0 core cycles per sample.

The setup miss, ``g_engine[0].u_engine/e3_negate_i[22]`` to
``queue[1544]``, is the flow's worst path as well, which its routed repair
left 0.08 ns short on the flow's extraction::

   fail setup/func/slow_1p08V_125C: -0.027785 ns (at least 0), g_engine[0].u_engine/e3_negate_i[22]$_DFF_PN0_/Q to g_engine[0].u_engine/queue[1544]$_DFF_PN0_/D; 1 of 22596 endpoints miss, by 0.02779 ns in all

The electrical misses have one cause. Banks 4 and 5 face south onto the
80 um band that holds no cells, so their capture registers were placed
below the early and prompt tables, for example
``u_delay_line/g_bank[4].captured[49]`` at (1,048.3, 589.7) um, about
230 um below its pin, and no buffer could stand near the pins. The next
layout keeps those registers in a band in front of the banks' pins, as
the tables' read registers are. All three misses are listed in
``signoff/pending`` with these figures.

The power workload now names the derivative's run (``+test=workload
+cases=tests/cases/pcc4``); power and ir were run again alone on the same
layout (below).

``signoff run signoff/pcc4.toml --only power,ir --record`` on the same
layout, with the workload named as above::

   PASS  power        5 of 5 items passed, 189 s
   PASS  ir           2 of 2 items passed, 425 s
   figures: power_mw=123.08

The workload takes 123.1 mW (25.4 mW of it in the clock tree and 11.6 mW
in the memories), and the static drop is 0.573% (6.9 mV) against the
budget of 3%, with the 84 feed points of ``signoff/pcc4.toml``. The whole
run's power and ir are therefore not listed as misses. The run wrote the
power figure into ``runs/signoff.csv`` beside the whole run's.

Not run on pcc4: hand-off views and their read-back, the strict antenna
deck, the kit's extra DRC rules, and the release bars.

CI
--

``bash .ci/run`` on a clean clone of commit 70fc65a with an empty HOME
gave 25 passed, 0 failed in 4,567 s, with a build folder of 24 GB. Its
pcc4 lane (tests, function checks, flow with own checks, early sign-off,
floorplan checks with their bad inputs, router and slack) passed its six
steps in 1,440 s beside the released levels, and rebuilt the routed DEF
byte for byte (sha256 7af6fa5f...).
