Routed layout: clock drift from estimate to extraction
======================================================

Detailed routing finished with no router violation and no antenna
violation on every run below. The own layout checks (``make
layout-checks``) then judged the routed layout on extracted wires.

The first such check reported clk_core latencies of about 1.5 ns against
2.2 ns on the placement's estimate, and a scan_clk skew of 0.88 ns. The
layout tool annotates the timer from ``extract_parasitics`` only through a
SPEF that is read back, so that check had timed the clocks without wires.
On the same routed layout the mean clk_core latency read 1.48 ns without
the SPEF and 2.18 ns with it. The checks now write and read the SPEF, and
the figures below all come from it.

With the wires counted, the routed tree moved away from the tree builder's
estimate. The trunks of the table clocks came out faster than estimated, so
tables that led their read registers by 0.10 to 0.13 ns at the tree led them
by up to 0.34 ns after routing::

   clock tree: FAIL  g_engine[1].u_engine/u_table_prompt/u_macro clock leads its 64 capture registers by 0.208 to 0.342 ns (limit 0.3)
   clock tree: FAIL  g_engine[1].u_engine/u_table_early/u_macro clock leads its 64 capture registers by 0.295 to 0.344 ns (limit 0.3)

A tighter skew bound (0.2 ns in place of 0.3 ns) lowered the clk_core skew
but left one table at 0.344 ns, because the drift is in the table's own
branch, not in the tree's overall skew. After the tree, each table's clock
pin now gets buffers until it leads its latest read register by at most
0.1 ns on the estimate. That took one or two buffers a table, and every
table then stayed within 0.3 ns when routed.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, extracted)
     - Bound 0.3 ns
     - Bound 0.2 ns
     - Bound 0.2 ns, table clocks buffered
   * - clk_core skew
     - 0.449 ns
     - 0.390 ns
     - 0.270 ns
   * - largest table lead
     - 0.342 ns
     - 0.344 ns
     - 0.201 ns
   * - scan_clk skew in shift
     - 0.520 ns
     - 0.390 ns
     - 0.305 ns
   * - worst crossing skew
     - 0.138 ns
     - 0.138 ns
     - 0.108 ns
   * - worst setup slack (flow's final report)
     - +0.39 ns
     - +0.22 ns
     - +0.09 ns
   * - global-route overflow against adjusted capacity
     - 33 tracks on 33 edges
     - 31 tracks on 31 edges
     - 32 tracks on 31 edges
   * - router violations
     - 0
     - 0
     - 0
   * - utilization
     - 60.4%
     - 60.6%
     - 60.8%

On the last layout, timed from the same extraction in mode func with
scan_en held low, setup is met at the slow corner with +0.093 ns, and hold
is met with +0.16 ns at the slow and +0.06 ns at the fast corner. The
buffered table clocks come later, so the table reads lost most of the
setup margin they had.

The RTL of the finger engine changed between each of these runs, so every
run began again at synthesis. The remaining global-route overflow lies
just above engine 1's prompt table (late-table words and the register
access bus), one or two tracks an edge, and the router reported free
tracks in each edge. It was passed to detailed routing, which routed it
clean. ``congestion-routed.png`` shows the congestion map of this layout
around the gaps. Sign-off's own extraction, DRC and LVS have not been run on this
layout.
