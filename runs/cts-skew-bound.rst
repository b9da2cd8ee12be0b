Clock tree: skew bound and hclk balance
=======================================

The first tree on the enlarged outline (3,060 x 2,040 um) was built with the
cells' fanout limit (clusters of 8) and a skew bound of 0.4 ns, then timing
was repaired against the built tree at the slow and fast corners. The own
clock check (``make cts-checks``) failed twice on it.

The tree builder spends the skew it is allowed on the table reads, so three
coefficient tables were clocked further ahead of their read registers than
the 0.3 ns of the floorplan::

   clock tree: FAIL  g_engine[0].u_engine/u_table_prompt/u_macro clock leads its 64 capture registers by 0.316 to 0.371 ns (limit 0.3)
   clock tree: FAIL  g_engine[1].u_engine/u_table_early/u_macro clock leads its 64 capture registers by 0.328 to 0.362 ns (limit 0.3)
   clock tree: FAIL  g_engine[1].u_engine/u_table_prompt/u_macro clock leads its 64 capture registers by 0.315 to 0.384 ns (limit 0.3)

In shift, scan_clk runs down both the clk_core tree and the hclk tree. The
hclk tree drives 114 registers and was 1.4 ns shallower, so the scan_clk
domain had 1.46 ns of skew, and the hclk chain's port registers would sit far
from the domain's mean arrival::

   clock tree: scan_clk     19761     0.913     2.377   1.464  g_engine[1].u_engine/e3_negate_i[0][6]$_DFF_PN0_/CLK
   clock tree: FAIL  scan_clk skew 1.464 ns (limit 0.5)

The skew bound went to 0.3 ns, which caps the table lead and leaves 0.2 ns
of the skew limit to routing. After the tree, delay cells are added at the
hclk root until the hclk registers are clocked within 0.1 ns of the mean
clk_core register (seven cells of about 0.2 ns). Both checks then passed
at both corners and in both modes.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement wires)
     - Bound 0.4 ns
     - Bound 0.3 ns, hclk balanced
   * - clk_core skew, memory clock pins included
     - 0.417 ns
     - 0.278 ns
   * - largest table lead
     - 0.384 ns
     - 0.260 ns
   * - scan_clk skew in shift
     - 1.464 ns
     - 0.278 ns
   * - hclk insertion
     - 0.74 ns
     - 2.08 ns
   * - clk_core insertion
     - 2.20 ns
     - 2.10 ns
   * - worst crossing skew
     - 0.085 ns
     - 0.042 ns
   * - setup and hold after repair
     - met, hold 0.18 ns
     - met, hold 0.18 ns
   * - utilization
     - 60.4%
     - 59.7%

The flow's own tree report counts derated early against late arrivals and
printed 0.45 ns for clk_core at the 0.3 ns bound. The own check takes the
late arrival at every pin, so derates are not counted as skew. Routing has
not yet been seen to change the skew.
