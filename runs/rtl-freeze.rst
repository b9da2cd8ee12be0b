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

Changes for release 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Delay line: the packer writes its slot through a loop that compares
       the slot with each index, and the output select is a shift
       (commit 280aad3)
     - The mutant check read ``word[2*slot +: 2]`` as a part-select with a
       negative base, which its simulator read unshifted, so the workload
       run failed there with no mutant on and the delay line was kept out of
       the mutant draw (runs/mutants-and-equivalence.rst).
   * - Delay line: the output select is a loop over the slots as well
       (commit 1513f88)
     - The shift form synthesized two cells more than the release, and the
       release layout could not be shown equivalent to it (below).

With both changes, the mutant check reads the delay line alike: every bench
run passes on it with no mutant on, and the ``[[mutants.keep]]`` entry of
the delay line is gone (runs/mutants-1.1.rst).

The layout is not rebuilt. The netlist written from the release 1.0 routed
database (DEF sha256 5b896c5d...) was proved against each RTL with ``make
equiv``, the synthesis of that RTL in ``BUILD`` guiding the search, on 4
threads::

   make equiv EQUIV_NETLIST=<release netlist> EQUIV_DIR=<own folder> EQUIV_THREADS=4 BUILD=<synthesis of the RTL>

.. list-table::
   :header-rows: 1

   * - RTL
     - Outcome
     - Time
   * - 280aad3, select as a shift
     - no answer (exit 2), no relation between the registers was found
     - 1,656 s of the proof's budget of 2,400 s
   * - 1513f88, select as a loop
     - equivalent (exit 0)
     - 34 s of proof, 58 s with the reference and the guiding synthesis

For 280aad3 the proof found no relation between the registers of the
two designs within its budget and gave no answer. The registers that it
could not pair lie in the engines and the subtractor, not in the delay
line. For 1513f88 the guiding synthesis gave the release's synthesized
netlist byte for byte, and the proof found no difference. The proof's own
closing lines of both runs are kept with the tools
(``tools/logs/rtl-1.1-equivalence.txt``).

The release layout therefore stands unchanged for the RTL of release 1.1.
As in release 1.0, the proof covers mode func, and an x of the RTL, such as
a read past the end of an array, may take any value in the netlist. The
verification guide, section Synthesis warnings, shows that no such read
happens in the bench runs.
