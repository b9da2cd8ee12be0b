Routed layout of the frozen RTL
===============================

The final layout is built from the frozen RTL (commit 70470f1) with the
flow at commit 8a314f0, from synthesis to the GDS with ``make
detailed-route``. It is the first layout whose scan outputs are held low
outside shift, and its views are handed over by ``make handoff``. It still
misses sign-off setup by 0.094 ns on five endpoints and shift hold by
0.007 ns on one (see Sign-off).

Scan outputs held low
---------------------

On the layout before, the reset check of the netlist saw an unknown
scan_out in mode func. Chains 7, 9 and 10 ended on the read registers of
the coefficient tables (``g_engine[0].u_engine/early_word[*]`` and
similar), which load the memories' read data every cycle, and the memory
model reads X until a table is read. The stitching step now ends every
chain in an AND of its last flop and scan_en (``scan_out_hold_0`` to
``scan_out_hold_15``, sg13g2_and2_1), fixed on the second row under the
scan data pins, so scan_out is held low whenever scan_en is low. Pin
placement then puts each scan_out pin next to its gate. Both chain traces
(the floorplan check and the scan check) step back through the gate when
one input comes from scan_en through buffers and an even number of
inverters, and they fail on a gate whose other input is not scan_en.

The chains now end on other flops (the engine 0 queue and gain registers
for most clk_core chains), because synthesis ran again on the frozen RTL.
Every check below passed with the gates in place, on both layouts::

   check: pass  16 chains
   scan check: PASS, all 16 chains shift through their layout length
   reset check netlist: scan_out known throughout
   reset check: PASS, RTL rtl/files.f and netlist build/checks/layout/pcc_final.v

Sign-off misses of the first layout
-----------------------------------

The first layout of the frozen RTL (repair aiming 0.15 ns beyond zero)
met timing in the flow, at +0.195 ns setup and +0.08 ns and +0.06 ns hold
on extracted wires. Engine 1's read-back path from held_address to
bus_rdata, which had missed by 0.32 ns, no longer showed. The sign-off
command's slack and electrical checks found four misses::

   fail setup/func/slow_1p08V_125C: -0.030598 ns (at least 0), g_engine[1].u_engine/late_word[41]$_DFF_PN0_/Q to g_engine[1].u_engine/queue[4][39]$_DFF_PN0_/D; 1 of 42184 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.008592 ns (at least 0), fe_strobe to u_clkgen/strobe_sample$_DFF_PN0_/D; 1 of 42181 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_engine[1].u_engine/late_address[3]$_DFFE_PN0P_/Q 300 fF (at most 300)
   fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst g_engine[1].u_engine/late_address[3]$_DFFE_PN0P_/Q 300 fF (at most 300)

The setup miss is a table-word path through the engine's E1 arithmetic
into the queue, which the flow read at no worse than +0.195 ns, so
sign-off's extraction at maximum wire resistance and capacitance read it
at least 0.23 ns slower. Setup repair now aims 0.3 ns beyond zero. The
capacitance miss has the same cause, so repair now keeps every net 10%
below its capacitance limit. The hold miss is in shift only. The
functional constraints start the hold check of fe_strobe at 6.7 ns, while
shift starts it at 0 ns on scan_clk, so repair never saw it. After the
clock tree the flow now adds a minimum input delay of 0 ns on fe_strobe
against clk_core for its own repair, and the constraints stay as they are.

Figures
-------

The figures of the final layout come from the flow's final report and
``make final-timing`` (extracted wires, mode func), the own checks' from
``make layout-checks``. Setup was met at both corners with +0.190 ns on
the worst path (engine 0's late_word[31]). The router and the antenna
checks reported no violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - Last layout (signoff-reset-trees)
     - First layout, frozen RTL
     - Final layout, frozen RTL
   * - stage reached
     - GDS
     - GDS
     - GDS
   * - WNS, slow (flow's final report)
     - +0.07 ns
     - +0.20 ns
     - +0.19 ns
   * - TNS, slow
     - 0.00 ns
     - 0.00 ns
     - 0.00 ns
   * - hold, slow and fast
     - +0.12 ns, +0.03 ns
     - +0.08 ns, +0.06 ns
     - +0.13 ns, +0.06 ns
   * - global-route overflow
     - 11 tracks on 11 edges
     - 72 tracks on 62 edges
     - 60 tracks on 53 edges
   * - router violations
     - 0
     - 0
     - 0
   * - utilization
     - 60.5%
     - 61.2%
     - 61.4%

The overflow rose with the new synthesis. The router reported free
tracks on every edge over its adjusted capacity and ended without a
violation.

The own checks passed in both modes at both corners on the final layout.
Utilization is 61.35% of the core against the limit of 63%. Insertion
delay and skew are those of the extracted tree, limits 3.0 ns and
0.5 ns.

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - Insertion, slow
     - Skew, slow
     - Insertion, fast
     - Skew, fast
   * - clk_core, func
     - 2.279 ns
     - 0.213 ns
     - 1.038 ns
     - 0.127 ns
   * - clk_div2, func
     - 2.272 ns
     - 0.220 ns
     - 0.971 ns
     - 0.070 ns
   * - clk_div4, func
     - 2.287 ns
     - 0.220 ns
     - 0.987 ns
     - 0.084 ns
   * - hclk, func
     - 2.286 ns
     - 0.006 ns
     - 0.953 ns
     - 0.005 ns
   * - scan_clk, shift
     - 2.453 ns
     - 0.236 ns
     - 1.107 ns
     - 0.137 ns

The worst crossing skew was 0.196 ns at the slow corner and 0.056 ns at
the fast corner, both from clk_div4 to clk_core, limit 0.5 ns. The
furthest a table was clocked ahead of its read registers was 0.097 ns
(engine 0's late table) at the slow corner and 0.065 ns (engine 0's
prompt table) at the fast corner, limit 0.3 ns. The scan check shifted
16 chains of up to 1,454 flops, and the floorplan check counted 16
chains holding all 20,453 scan flops.

Equivalence and hand-off
------------------------

``make equiv EQUIV_STAGE=final`` proved the netlist of the final database
(without fill, decap and antenna cells) equal to the RTL, with the equivalence tool
exit 0 after 24 s on the final layout. The proof matches registers freely from a reset, holds
scan_en and scan_mode at 0 and leaves scan_out out of both designs, so it
covers mode func but neither shift nor the new scan_out gates. Those are
covered by the scan and reset checks above.

``make handoff`` wrote the GDS, the abstract LEF, the netlist, the SPEF
and Liberty view of each corner and both SDCs into ``build/handoff``. The
clock-to-output of hrdata[0] starts at 3.17 ns in the slow view and at
1.31 ns in the fast one, so each view holds its own corner.

Sign-off
--------

The final layout was given to the sign-off command's slack, clocks and
electrical checks::

   signoff run signoff/pcc.toml --only slack,clocks,electrical --out build/signoff-route-final -j 8

The electrical check passed (19 of 19 items), so the capacitance margin
cleared the late_address[3] misses, and the fe_strobe hold miss is gone.
Slack failed on two items::

   fail setup/func/slow_1p08V_125C: -0.094335 ns (at least 0), g_engine[0].u_engine/late_word[31]$_DFF_PN0_/Q to g_engine[0].u_engine/queue[4][30]$_DFF_PN0_/D; 5 of 42184 endpoints miss, by 0.2711 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.00733 ns (at least 0), u_regfile/u_ahb_slave/hclk_alive$_DFF_PN0_/Q to u_regfile/u_core/u_hclk_alive_sync/stage1$_DFF_PN0_/D; 1 of 42181 endpoints miss, by 0.00733 ns in all

The setup miss is the same kind of path as on the first layout, a table
word through the E1 arithmetic into the queue, now in engine 0. The flow
read the worst path at +0.190 ns, so repair did not reach its 0.3 ns aim
on these paths, and sign-off reads them about 0.28 ns slower. A higher
margin will not close them. They need the queue registers placed closer
to the tables' read registers, or a repair at global route on sign-off's
extraction, which were not tried within this run.

The hold miss is the hclk_alive crossing into the core's synchronizer. In
func the crossing has no hold check, in shift both sides run on scan_clk
and the path has 0.007 ns too little. It can be repaired in the flow in
the same way as fe_strobe, by a hold bound on the crossing that only the
flow's repair sees.

The clocks check passed (19 of 19 items). Sign-off's routing, grid,
power and decks checks were not run on this layout.
