Trials on the two slack misses
==============================

Two flow changes were tried on the routed layout of the frozen RTL after
the whole sign-off run, each judged by ``signoff run --only slack`` on a
fresh layout from the clock tree on. Neither is kept, because the setup miss
on the table read words moved with the layout instead of closing.

The first trial put one delay cell (sg13g2_dlygate4sd1_1) between the
hclk side's alive flag and its synchronizer, since that crossing has a hold
check only in shift and the flow's repair never sees it. The shift hold
passed, but the new placement gave a func recovery miss on the core reset
tree::

   fail recovery/func/slow_1p08V_125C: -0.045691 ns, u_reset/u_core_sync/stage2$_DFF_PN0_/Q to g_engine[0].u_engine/queue[9][23]$_DFF_PN0_/RESET_B; 11 of 20403 endpoints miss

The second trial added a bound of 6.0 ns, in place of the period, on every
reset tree from its synchronizer for the flow's repair. Recovery and hold
then passed, and setup on the table read words of engine 1 missed by more::

   fail setup/func/slow_1p08V_125C: -0.18397 ns, g_engine[1].u_engine/late_word[51]$_DFF_PN0_/Q to g_engine[1].u_engine/queue[4][30]$_DFF_PN0_/D; 3 of 42184 endpoints miss

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, func, slow
     - Hold, shift, fast
     - Recovery, func, slow
   * - frozen layout (kept)
     - -0.094 ns, 5 endpoints
     - -0.007 ns, 1 endpoint
     - met
   * - alive-flag delay cell
     - met
     - met
     - -0.046 ns, 11 endpoints
   * - delay cell and reset bound 6.0 ns
     - -0.184 ns, 3 endpoints
     - met
     - met

The table word paths run from a register at a table's pins through the E3
adder trees into the replica queue across the engine band, and their slack
moves by about 0.2 ns between placements while the flow reads them at
+0.19 ns or better. Repair margins do not reach them, so the next attempt is
structural: place the queue's first entries beside the three tables, or
move the adder trees' outputs into a register beside each table. The kept
layout is the one signed off in the whole run, and its two misses stand in
``signoff/pending``.
