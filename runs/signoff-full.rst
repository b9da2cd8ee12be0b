Whole sign-off of the frozen layout
===================================

The sign-off command ran whole on the routed layout of the frozen RTL
(commit 70470f1) built by the flow at commit 8a314f0::

   signoff run signoff/pcc.toml --out build/signoff/pcc -j 12

It took 26 minutes and gave SIGNOFF FAIL, with 25 checks passed, five
failed and four not applicable (frozen, rebuilt, levels, faults). The
kit's main DRC rules ran. The extra rules were left out, as a release of
this size leaves them out.

Failed checks
-------------

::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
   FAIL  crossings    1 of 3 items passed
           fail unlisted/func: 87 crossings with no [[crossing]] entry: u_regfile.u_ahb_slave.hclk_alive (hclk) to u_regfile.u_core.u_hclk_alive_sync.stage1 (clk_core), ...
           fail reset/rst_n: hresetn to u_regfile.u_ahb_slave.captured_address[0]: stage 1 of 2 ... must feed one flip-flop of its own clock and nothing else
   FAIL  slack        37 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.094335 ns, g_engine[0].u_engine/late_word[31]$_DFF_PN0_/Q to g_engine[0].u_engine/queue[4][30]$_DFF_PN0_/D; 5 of 42184 endpoints miss
           fail hold/shift/fast_1p32V_m40C: -0.00733 ns, u_regfile/u_ahb_slave/hclk_alive$_DFF_PN0_/Q to u_regfile/u_core/u_hclk_alive_sync/stage1$_DFF_PN0_/D; 1 of 42181 endpoints miss
   FAIL  rtl          5 of 6 items passed
           fail registers: 1408 of 6452 registers' next states differ from the RTL: g_engine[0].u_engine.bus_rdata[0], ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for pcc: run once with --record, and commit it

Structure, crossings and rtl were faults of the configuration, not of the
design. The slave decodes NONSEQ and SEQ alike, so htrans[0] is unread by
design and is now listed with its reason. The register file's crossings
(four-phase request and acknowledge, the alive flags of each side, and the
held bus in each direction) had no entries, and the address-phase registers
are reset straight from hresetn by design (review case S5), which the reset
scheme alone rejects. All now have entries with their schemes and reasons.
The rtl check's own reading of the RTL did not pair 28,004 registers of the
engines' arrays, and its next-state comparison failed on the 1,408 that they
feed. The equivalence tool proves the same netlist equal to the RTL
(``make equiv``, exit 0), so the engines' registers are named under
``[[retimed]]``. The three checks were run again with the new entries::

   signoff run signoff/pcc.toml --only structure,crossings,rtl --out build/signoff-fix -j 4

.. list-table::
   :header-rows: 1

   * - Check
     - Whole run
     - Rerun with the entries
   * - structure
     - 5 of 6
     - 7 of 7
   * - crossings
     - 1 of 3
     - 8 of 8
   * - rtl
     - 5 of 6
     - 7 of 7 (1,046 of 14,090 points rest on 20,000 random cycles)

Open
----

The two slack misses stand in ``signoff/pending``. The setup miss is on the
table read words of engine 0 into the replica queue. The flow's final
report reads these paths at +0.19 ns and sign-off, at maximum RC, about
0.28 ns slower; repair aiming 0.3 ns beyond zero did not move them, so the
next attempt is placement of the queue registers beside the tables' read
registers. The hold miss is in shift only, on a crossing that has no hold
check in func, so the flow's repair never sees it; a flow-only hold bound
on that flop, as for fe_strobe, is the next attempt. The figure record
(``runs/signoff.csv``) is not written, because it needs another whole run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 121,822
   * - placed cells
     - 143,654
   * - utilization
     - 61.35%
   * - setup slack, func, slow / typical / fast
     - -0.094 / +1.190 / +1.627 ns
   * - hold slack, func, slow / typical / fast
     - +0.226 / +0.115 / +0.041 ns
   * - setup slack, shift, slow
     - +0.620 ns
   * - hold slack, shift, fast
     - -0.007 ns
   * - clock latency, skew (signoff's figures)
     - 2.37 ns, 0.28 ns
   * - clock slew at register pins, typical
     - 64 ps
   * - power at the workload, typical
     - 227 mW
   * - static IR drop
     - 0.15% (1.76 mV), supplies at every TopMetal2 pin shape
   * - router and DRC markers
     - 0 and 0
