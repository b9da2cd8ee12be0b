pcc4 table arrangements
=======================

At four fingers the core is about 2,380 um wide, too narrow for three
784.48 um macros abreast, so the delay line stands in two columns with one
central gap of 160 um and three rows of two along the north edge. The
engine's three tables can then stand two in a row with the third below the
west one (``row``, ``flow/pcc4/config.mk``) or all three in the west column
(``column``, ``flow/pcc4/column.mk``). Both were built from the same netlist
on the final die (2,440.8 x 1,627.2 um) with the same settings, the column
through ``make pcc4-column-trial``, and compared at placement and global
route.

.. list-table::
   :header-rows: 1

   * - Figure
     - row
     - column
   * - clk_core setup after placement, slow corner (WNS / TNS)
     - 0.000 / 0.000 ns
     - -4.414 / -42.131 ns
   * - worst table read path after placement (early, prompt, late)
     - 0.058, 0.244, 0.158 ns
     - 0.225, 0.025, 0.357 ns
   * - read endpoints within 0.5 ns of failing (early, prompt, late)
     - 64, 59, 52
     - 61, 57, 55
   * - global route, overflow of the first routes
     - 25,635 tracks on 14,594 edges
     - 31,682 tracks on 14,835 edges
   * - global route, at the end
     - 3,430 tracks on 1,275 edges, none short of tracks
     - stopped: 4,375 tracks on 2,483 edges, 649 short

The column arrangement stacks 333 um of tables and their bands in the west
column, which walls off the west-east wires below the delay line, and the
global route stopped on congestion there. Its engine logic also spread
round the stack, which gave the worse setup at placement. The row keeps the
engine's logic in one region between the first two tables and the third,
and was chosen. Pictures: ``runs/pcc4-place-row.png``,
``runs/pcc4-place-column.png``, and the congestion maps of each clock-tree
placement routed globally by OpenROAD, ``runs/pcc4-congestion-row.png`` and
``runs/pcc4-congestion-column.png``.

Band under the delay line
-------------------------

The lowest banks face down onto the first two tables. The first trials
left a 60 um band there, in which global routing overflowed near the
central gap (3,746 tracks over on 1,962 edges at the end, tightest near
1,108.8, 792.0 um). A 120 um band cleared the overflow, but the placer
filled it with engine logic cut off from the rest by the tables. The
multiplier's paths then crossed the early table three times and missed
setup by 1.09 ns on the routed wires. The band is now 80 um and holds no
cells, which ``flow/pcc4/macros.tcl`` enforces with a placement blockage
over each column where a table stands under the banks.

Trials that failed
------------------

A third table facing the first two across a 150 um engine band, in place
of the south, stopped global route with 10,379 tracks over on 5,274 edges.
A setup margin of 0.25 ns through repair and recovery, in place of 0.1 ns,
left the routed layout 0.33 ns short where 0.1 ns had left it 0.20 ns
short, and was dropped. A second routed repair on every failing path, after the flow's own,
brought setup from -0.21 to -0.10 ns and a third pass to -0.09 ns. It was
dropped once the tree bound below gave -0.08 ns without it.

Tree bound
----------

Of two routed layouts with the full size's tree bound of 0.2 ns, one
clocked the early table's capture registers up to 0.435 ns after the
table, over the 0.3 ns that the floorplan allows, and its scan_clk skew was
0.580 ns. The two came from different floorplans: rebuilt from their
commits, the 120 um band that held cells (5947c72) leads the early table
by at most 0.069 ns, and the 80 um band without cells (ec00f7e) by 0.435 ns
(runs/pcc4-closure.rst, section Clock trees). With the bound at 0.15 ns (``PCC4_CTS_MAX_SKEW``) the routed
layout passes every layout check (``make pcc4-layout-checks``)::

   utilization: pass  utilization 62.76% of the core, limit 63.0%, floor 62.5%
   clock tree: clk_core      8910     2.092     2.288   0.196  g_engine[0].u_engine/phase_pending[45]$_DFFE_PN0P_/CLK
   clock tree: scan_clk     10874     2.213     2.649   0.436  u_delay_line/g_bank[4].captured[38]$_DFF_PN0_/CLK
