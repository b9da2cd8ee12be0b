Functional ECOs
===============

ECO 1 was made on the routed database of release 1.1 and handed off in
releases 1.2 and 1.3 as level ``pcc_eco1``. Its RTL and model patches are
now part of ``rtl/`` and ``model/``, and the block is laid out from
synthesis, so the ECO's layout stage, its level and its checks are no
longer built. Its scripts and patches stay here and run at commit 5e90d85,
where ``make signoff`` rebuilds release 1.1's layout and the ECO layout on
it. The bench patch ``eco1/3-tb.patch`` is still applied by ``make src``,
because the testbench itself stays as it was locked.

ECO 1: clip flag and version register
-------------------------------------

ECO 1 adds ``STATUS.CLIP`` and the VERSION register of release 1.2 (see the
interface, sections Register map and Clip flag). Its patches are applied in
the order of their names:

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``eco1/1-rtl.patch``
     - the subtractor flags a full-scale sample on the east output
       registers, and the register file's core keeps the sticky flag in
       clk_core beside the resync flag, decodes VERSION and returns both
   * - ``eco1/2-model.patch``
     - the reference model sets and clears CLIP and answers VERSION, with
       two model tests
   * - ``eco1/3-tb.patch``
     - the testbench checks CLIP and VERSION from the ports (run
       ``+test=clip`` and the STATUS reads of every run), and folds the
       drift case and the clip case into the case run
       (``+test=case +case=drift,relock,fetch,clip``) to stay within twelve
       runs

``make eco1-src`` copies ``rtl/``, ``tb/`` and ``model/`` into
``build/eco1/src`` and applies the patches there. It never writes the
released files. The copy is made again when the content of a patch or of a
released file changes. To change the ECO, edit the patched copy in a
scratch folder and write the patch again with ``diff -ruN``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make eco1-test``
     - model tests and every bench run on the patched RTL, where the case
       run must end the clip case with CLIP set, then the version check
       and the clip case alone on release 1.1's RTL, where it must fail on
       CLIP alone
   * - ``make eco1-synth``
     - the patched RTL synthesized with the released script
   * - ``make eco1-final``
     - the layout patch on release 1.1's routed database
       (``flow/eco1.tcl``), then the final report, extraction and GDS
       in ``build/eco1/flow``
   * - ``make eco1-own-checks``
     - the ECO record against its goals, utilization, clock tree and
       crossing skew, scan shift, reset, and the equivalence proof of the
       routed netlist with its bad netlists
   * - ``make eco1-picture``
     - the changed area with each new cell marked

The sign-off level of the ECO is ``signoff/pcc_eco1.toml``. Its ``[frozen]``
table compares the ECO layout with release 1.1's routed DEF.
