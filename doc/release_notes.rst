Vizela-PCC release 1.0
======================

Release 1.0 is the first hand-off of the Vizela-PCC paired-carrier
canceller as a hard block, ``pcc``, in IHP SG13G2: 155 MHz clk_core with
2:1 and 4:1 divided domains, an asynchronous AHB-Lite clock, 16 scan
chains, 144,941 placed cells and twelve SRAMs on a die of 3,021.6 x
2,014.4 um.

Commit and build
----------------

- Views and sign-off runs: commit 9477acd, built from a clean clone with
  an empty build folder, in the order ``make ci``, ``make signoff``,
  ``make handoff``, ``make handoff-bad``, ``make release``
  (runs/release-1.0.rst).
- RTL frozen at 70470f1. The routed DEF (sha256 5b896c5de55fa669c463026e3041c66d489ffc670e0c12a53493997592074332) is byte for byte
  the layout of the earlier sign-off runs (runs/signoff-closure.rst).
- Commits after 9477acd change only documents and records, and the
  ``pin-table`` target that writes the integration notes' pin table.

Contents
--------

The source tree (RTL, testbench, reference model, constraints, flow, own
checks, sign-off configuration) and, from ``make handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pcc.gds``
     - routed layout
   * - ``pcc.lef``
     - abstract with pins, TopMetal2 supply pins and obstructions
   * - ``pcc.v``
     - routed netlist without fill and decap cells
   * - ``pcc_slow.spef``, ``pcc_fast.spef``
     - parasitics at the slow and fast RC corners
   * - ``pcc_slow.lib``, ``pcc_fast.lib``
     - timing views, mode func
   * - ``pcc_func.sdc``, ``pcc_shift.sdc``
     - constraints of both modes
   * - ``pcc_clock_tree.rpt``, ``pcc_crossing_skew.rpt``
     - insertion delay and skew of every clock; crossing skew
   * - ``readback.txt``, ``MANIFEST.txt``
     - read-back of the views; commit, sign-off run and step of each file

The integration notes (Vizela-PCC integration notes) say how to place,
feed, clock, time and test the block.

Sign-off verdict
----------------

``signoff run signoff/pcc.toml --release`` (``make release``) on the
release layout: **SIGNOFF PASS**, 30 checks passed, not applicable:
frozen, rebuilt, levels, faults; ``release`` true and nothing not run in
its report. The whole run of ``make signoff`` on the same layout gave the
same verdict and figures. runs/release-1.0.rst has the run's lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release run
   * - Setup slack, slow corner (func / shift)
     - 0 ns
     - +0.018 ns / +0.428 ns
   * - Hold slack, fast corner (func / shift)
     - 0 ns
     - +0.075 ns / +0.075 ns
   * - Static IR drop
     - 3%
     - 0.89% (10.7 mV)
   * - Utilization
     - 63%
     - 62.91%
   * - Die area
     - 6,090,000 um2
     - 6,086,711 um2
   * - Coverage, lines and branches
     - 90%
     - 99.7% and 99.3%
   * - Mutants, all and control
     - 85% and 70%
     - 90% and 90%
   * - DRC, LVS
     - clean
     - 0 markers (kit's main rules), LVS clean
   * - Power at the workload, typical
     - not limited
     - 228.6 mW

Open items
----------

Each item below stays open in this release, with its best figure and
cause. None is a failed check of the sign-off command.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Core Metal5 stripes of the planned grid
     - not built; IR drop 0.89% of 3% without them (sign-off)
     - the grid generator left rails near each stripe unjoined
       (``PDN-0179``) in three placements (runs/power-grid.rst)
   * - Mutant of the core reset bypass select in scan mode
     - survivor 7 of the 30 mutants: 27 of 30 caught (90%, bar 85%) and
       18 of 20 control mutants (90%, bar 70%); the four other survivors
       are argued equivalent (runs/mutants-and-equivalence.rst)
     - the interface fixes no cycle for the end of the start guard in
       scan mode, so no test from the specification can tell it
   * - Equivalence of a netlist with one gate changed among registers
     - ``make equiv`` ends without an answer (exit 2) on that case; the
       routed netlist itself is proved (exit 0)
     - the proof does not decide a changed gate between registers; an
       inverted output is found (``make equiv-bad``)
   * - Setup margin
     - +0.018 ns, a reset recovery path, slow corner (sign-off)
     - the outline at 63% left little room for repair
   * - Utilization margin
     - 62.91% of 63% (layout checks)
     - the die is held under the 6.09 mm2 goal
   * - Kit's extra DRC rules, metal density and the stricter antenna deck
     - not run
     - the sign-off runs the kit's main rules only
       (``[decks] extra_rules = false``, and its notes say that a release
       of over 10,000 cells skips the extra rules and that density was not
       checked); no metal fill was added
   * - Timing views for ports on the divided clocks
     - not compared with flat timing
     - the views have no divided clock; time those ports flat
   * - Capture mode of scan and ATPG patterns
     - not timed, not delivered
     - sign-off times modes func and shift only

What was run and what was not
-----------------------------

Run on the release build: the reference model's self-test, the unit
testbenches, the sign-off command's checks in a whole run and again with
its release bars, the project's own checks (layout checks, scan shift
through every chain, four-state reset simulation, equivalence of the
routed netlist with the RTL, the bad-netlist proof) and the hand-off
read-back with its bad inputs.

Not run: the kit's extra DRC rules, the metal density check and the
stricter antenna deck; gate level simulation with delays; timing of the capture mode; any test on
silicon.
