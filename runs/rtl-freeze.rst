RTL freeze
==========

The RTL is frozen at commit 70470f1. From here on an RTL change needs a
reason from a report, a review row or a failing test, and it is recorded
here.

The last changes before the freeze each came from a report or a test:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Engine clock gate open in reset
     - The ahb run from a random start failed the single-writer assertion,
       because the registers behind the gate saw no clock during reset.
   * - Symbol-buffer update, delay-line capture and despreader bases without
       block-local variables or shared packed arrays
     - The mutant check's reading of the RTL failed the workload run with no
       mutant on.
   * - res_valid and dsp_valid held low by the divided synchronizer
     - Both outputs could show their power-up value while rst_n was low, and
       the first gating by the bypassed reset left a path from a reset pin to
       the outputs in shift.
   * - Finger read-back in two cycles
     - Sign-off timed engine 1's read-back path at -0.32 ns on the routed
       layout.

Measured size
-------------

Synthesis of the frozen RTL at the slow corner (``make synth``) gives
121,834 cells, 20,453 of them registers, and 3.155 mm2 with the twelve
macros, so 1.951 mm2 of cells. Placement with scan flops and repair gives
2.360 mm2 of cells.

The outline follows from that area. The die of 3,060 x 2,040 um (6.24 mm2)
has a core of 5.93 mm2 on its rows. The placed design fills 60.1% of it, and
the routed design of the frozen RTL, with its clock tree and repair, 61.35%
(``make layout-checks`` on the layout of flow commit 8a314f0), under the
63% target. The frozen layout record gives the other figures.
