Vizela-PCC release notes
========================

Vizela-PCC is the paired-carrier canceller of a satellite terminal modem,
handed off as a hard block, ``pcc``, in IHP SG13G2: 155 MHz clk_core with
2:1 and 4:1 divided domains, an asynchronous AHB-Lite clock, 16 scan
chains, 144,992 placed cells (release 1.2) and twelve SRAMs on a die of
3,021.6 x 2,014.4 um.

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO 1, which adds the residual clip flag
``STATUS.CLIP`` and the read-only register VERSION (0x0004, 0x0000_0102).
Firmware reads VERSION to tell a release 1.2 part, which has the flag, from
a release 1.1 part, which answers that address with ERROR. ECO 1 was made
as a functional ECO on release 1.1's routed database: the released RTL,
model, testbench and layout scripts are unchanged, make still rebuilds
release 1.1's layout from them (DEF sha256 5b896c5d...), and the change is
the patches of ``eco/eco1`` and a scripted layout stage with its own
sign-off level, ``pcc_eco1`` (runs/eco1.rst). The hand-off views of
release 1.2 come from the ECO layout (DEF sha256 772a24f4..., GDS
be1a6153... with its dates blanked).

Commit and build
~~~~~~~~~~~~~~~~

- Sign-off: ``make signoff`` alone on commit 6ed7c1f, from a clean clone
  with an empty build folder, gave SIGNOFF PASS at ``pcc`` and at
  ``pcc_eco1`` (runs/release-1.2.rst).
- Views and release runs: the same clone moved to commit e2530c9, which
  fixes the hand-off manifest for a level that reads two DEFs of one name;
  no layout stage reran. ``make handoff``, ``make handoff-bad`` and ``make
  release`` ran there (runs/release-1.2.rst).
- Commits after e2530c9 change only documents, records, pictures and the
  make target that draws the layout picture of the ECO layout.
- Release 1.1 stays buildable from commit 1c5e989 and release 1.0 from
  commit 9477acd (README, section Status).

What changed and why
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Record
   * - ``STATUS.CLIP``: sticky in clk_core beside the resync flag, set by a
       residual at +2047 or -2048 on the east port, cleared by writing 1,
       a set wins over a clear in the same core cycle; latency stated at
       the ports (N = -3 core cycles)
     - firmware could not tell a residual that saturated from one that was
       cancelled
     - Vizela-PCC interface, section Clip flag; runs/eco1.rst
   * - VERSION at 0x0004
     - firmware must tell the releases apart
     - Vizela-PCC interface, section Register map
   * - Layout stage on release 1.1's routed database: 51 cells on free
       sites, 216 filler cells taken out under them, 136 nets rerouted, no
       start cell moved
     - the change comes after release, without a new floorplan or
       placement
     - runs/eco1.rst
   * - Testbench: run ``+test=clip`` with seven named parts, CLIP checked
       at the end of every case, the drift case joins the case run
     - the ECO's review (rows E1 to E5) asks for each test; the bench
       holds twelve runs at most
     - Vizela-PCC verification guide, section ECO 1
   * - ``make signoff`` signs off both levels and needs SIGNOFF PASS at
       each; ``make handoff`` and ``make release`` work on the ECO layout;
       CI gains the ECO's steps
     - release 1.2 is the ECO's layout, and release 1.1's must stay
       rebuildable
     - README, section Building and testing
   * - Tool message lines in two run records and three documents said in
       the project's words, the lines kept with the tools' logs;
       ``make equiv-bad`` synthesizes its netlist in an empty build folder
     - corrections from the review of release 1.1
     - tools/logs

Sign-off verdict
~~~~~~~~~~~~~~~~

``make signoff``: **SIGNOFF PASS** at ``pcc``, 30 checks passed (release
1.1's layout, with its figures), and at ``pcc_eco1``, 32 checks passed
(not applicable: rebuilt, levels). ``make release``: **SIGNOFF PASS** with
the release bars at both levels, the same counts, ``release`` true and
nothing not run in either report.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.2 (``pcc_eco1``)
   * - Setup slack, slow corner (func / shift)
     - 0 ns
     - +0.018 ns / +0.427 ns
   * - Hold slack, fast corner (func / shift)
     - 0 ns
     - +0.075 ns / +0.075 ns
   * - ECO targets: cells added, removed, moved, resized; nets rerouted
     - 51, 0, 0, 0; at most 230
     - 51, 0, 0, 0; 136
   * - Static IR drop
     - 3%
     - 0.89% (10.7 mV)
   * - Utilization
     - 63%
     - 62.92%
   * - Die area
     - 6,090,000 um2
     - 6,086,711 um2
   * - Coverage, lines and branches
     - 90%
     - 99.7% and 99.4%
   * - Mutants, all and control
     - 85% and 70%
     - 96.7% (29 of 30) and 90% (18 of 20)
   * - Planted faults of the ECO
     - each caught
     - 4 of 4
   * - DRC, LVS
     - clean
     - 0 markers (kit's main rules), LVS clean
   * - Power at the workload, typical
     - not limited
     - 228.7 mW

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Mutants 13 (table write-through) and the buffer-valid reset
     - as in release 1.1; the ECO level draws the same 30 and 20 mutants,
       none of them in ECO 1's logic
     - no run can tell them from the design (runs/mutants-1.1.rst); the
       planted faults stand for the ECO's logic
   * - Equivalence of a netlist with one gate changed in the register
       file's read data
     - no answer (exit 2) after 600 s and after 2,400 s, on release 1.1
     - as in release 1.1 (runs/mutants-and-equivalence.rst); not run on
       the ECO netlist
   * - Timing views: six port groups outside the read-back's tolerance
     - the same six groups, remeasured on the ECO layout: hold of
       ``scan_in`` up to 0.035 ns and of ``fe_strobe`` and ``mod_*`` up to
       0.015 ns better than flat timing; ``fe_q`` setup and ``dsp_*`` hold
       up to 0.129 ns worse
     - long input nets driven as one load in the top, and clock
       pessimism that flat timing removes up to the divider gate
       (runs/handoff.rst)
   * - CLIP at the end of the bench's cases
     - only 0 is ever expected
     - no case has a residual at a code limit; the clip run covers 1
   * - Same-cycle clears in ``+test=clip``
     - rest on a write being performed on the core edge on which a read
       samples
     - the interface derives that edge for reads only
   * - Core Metal5 stripes, setup and utilization margins, metal fill,
       capture mode and ATPG
     - as in release 1.1: IR drop 0.89%, +0.018 ns, 62.92% of 63%, no
       fill, capture simulated but not timed
     - unchanged by ECO 1
   * - The kit's extra DRC rules on the ECO layout
     - not run; 0 markers on release 1.1's GDS
     - they take about 90 minutes with 4 jobs; the strict antenna deck
       found 0 markers on release 1.2's GDS (runs/antenna-strict.rst)

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run on the release 1.2 build: the sign-off command's checks of both
levels in whole runs and again with the release bars, the project's own
checks of both layouts (the ECO record, layout checks, scan shift through
every chain, four-state reset simulation, equivalence of each routed
netlist with its RTL, two bad netlists each), the hand-off views of the
ECO layout with their read-back and bad inputs. Run in the working build on
the same layouts: the strict antenna deck on the ECO layout's GDS, and the
comparison of port timing with release 1.1 (``make port-timing-change``).
CI ran on clean clones of commits 6ed7c1f (17 passed, 0 failed) and
e2530c9 (17 passed, 0 failed, 5,456 s). Not run: the kit's extra DRC rules on the ECO
layout, the density rules, gate-level simulation with delays, timing of the
capture mode, the equivalence case that ends without an answer on the ECO
netlist, and any test on silicon.

Release 1.1
-----------

Release 1.1 corrects the findings of the hand-off acceptance review of
release 1.0 on the same layout. The routed DEF is byte for byte that of
release 1.0 (sha256 5b896c5d...), and the GDS is the same once its dates
are blanked (605021bf..., ``scripts/gds_checksum.py``).

Commit and build
~~~~~~~~~~~~~~~~

- Views and sign-off runs: commit 0c1ecc3, built from a clean clone with
  an empty build folder, in the order ``make signoff`` (alone), ``make
  handoff``, ``make handoff-bad``, ``make release`` (runs/release-1.1.rst).
  ``make antenna-strict`` and ``make drc-extra`` ran on the same GDS
  content in the working build (runs/antenna-strict.rst,
  runs/drc-extra-rules.rst).
- Commits after 0c1ecc3 change only documents, records and logs kept with
  the tools.
- Release 1.0 stays buildable from commit 9477acd (README, section Status).

What changed and why
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Record
   * - ``make signoff`` builds the layout and proves the routed stage by
       name; CI reaches the equivalence step through the same single make
     - it stopped at the equivalence step in an empty build folder
     - runs/signoff-from-empty.rst
   * - ``make antenna-strict``: a stricter copy of the kit's antenna deck
       on the GDS, with a bad case
     - neither sign-off's antenna check nor the kit's deck flags a gate
       joined to its driver only by a higher metal; 0 markers, so no
       protection was added
     - runs/antenna-strict.rst
   * - ``make drc-extra``: the kit's extra DRC rules on the GDS
     - never run before; 862 rules, 0 markers
     - runs/drc-extra-rules.rst
   * - Delay line: the packer's write and the output select as a case on
       the slot; its keep entry removed from the mutant check
     - the mutant check read the part-select differently from the RTL;
       synthesis gives the released netlist byte for byte, and the release
       netlist is proved equal to the new RTL
     - runs/rtl-freeze.rst, runs/mutants-1.1.rst
   * - Start guard stated at the end of the first data-phase cycle, in
       core cycles and in scan capture; ``+test=start_guard``
     - the old wording could not be observed and was not met; survivor 7
       had no test
     - runs/start-guard.rst
   * - Tests for the survivors: fetch case, ``rst_n`` alone in
       mid-workload, same-row table write and read
     - survivors rested on arguments
     - runs/mutants-1.1.rst
   * - Index assertions for the four reads that can pass the end of an
       array, and the synthesis warnings answered
     - the warnings were answered nowhere
     - Vizela-PCC verification guide, section Synthesis warnings
   * - A changed gate in the AHB slave's next state as a bad netlist
     - no case showed a fault found in control logic
     - runs/mutants-and-equivalence.rst
   * - Self-contained SDCs of each mode and corner, views of mode shift,
       divided-clock ports read back, the read-back's top derated like
       flat timing
     - the SDC sourced the sign-off helper, shift had no view, and the
       output pessimism came from the read-back's top
     - runs/handoff.rst

Sign-off verdict
~~~~~~~~~~~~~~~~

``make release`` on the release layout: **SIGNOFF PASS**, 30 checks
passed, not applicable: frozen, rebuilt, levels, faults; ``release`` true
and nothing not run in its report. The whole run of
``make signoff`` gave SIGNOFF PASS, 30 passed, with the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.1 build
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
     - 99.7% and 99.4%
   * - Mutants, all and control
     - 85% and 70%
     - 96.7% (29 of 30) and 90% (18 of 20)
   * - DRC, LVS
     - clean
     - 0 markers (kit's main rules), LVS clean
   * - Extra DRC rules, strict antenna deck
     - clean, ratio 200 (220 may stand)
     - 0 markers, 0 markers
   * - Power at the workload, typical
     - not limited
     - 228.6 mW

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Mutants 13 (table write-through) and the buffer-valid reset
     - 13 survives its same-row write and read; the buffer-valid reset,
       not drawn in 1.1, survives ``rst_n`` alone in mid-workload
     - no run can tell them from the design, and both stay argued
       equivalent (runs/mutants-1.1.rst)
   * - Equivalence of a netlist with one gate changed in the register
       file's read data
     - no answer (exit 2) after 600 s and after 2,400 s
     - the difference needs a write and then a read through both
       synchronizers, and the proof finds no relation between the
       registers within its budget (runs/mutants-and-equivalence.rst)
   * - Timing views: six port groups outside the read-back's tolerance
     - hold of ``scan_in`` (shift), ``fe_strobe`` and ``mod_*`` (func,
       fast) up to 0.035 ns better than flat timing; ``fe_q`` setup and
       ``dsp_*`` hold up to 0.129 ns worse
     - long input nets driven as one load in the top, and clock
       pessimism that flat timing removes up to the divider gate
       (runs/handoff.rst)
   * - Core Metal5 stripes of the planned grid
     - not built; IR drop 0.89% of 3% without them
     - the grid generator left rails near each stripe unjoined
       (runs/power-grid.rst)
   * - Setup margin
     - +0.018 ns, a reset recovery path, slow corner
     - the outline at 63% left little room for repair
   * - Utilization margin
     - 62.91% of 63%
     - the die is held under the 6.09 mm2 goal
   * - Metal fill and density
     - no fill; density not checked
     - the density rules apply after fill, which the block does not have
   * - Capture mode of scan and ATPG patterns
     - simulated at the start guard, not timed; no patterns
     - sign-off times modes func and shift only

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run on the release 1.1 build: the sign-off command's checks in a whole
run and again with its release bars, the project's own checks (layout
checks, scan shift through every chain, four-state reset simulation,
equivalence of the routed netlist with the RTL, two bad netlists), the
hand-off views with their read-back and bad inputs. Run on the same GDS
content in the working build: the strict antenna deck and the kit's extra
DRC rules. CI ran on a clean clone of commit 28b7209
(runs/release-1.1.rst). Not run: the density rules, gate-level simulation
with delays, timing of the capture mode, and any test on silicon.

Release 1.0
-----------

Release 1.0 is the first hand-off of the Vizela-PCC paired-carrier
canceller as a hard block, ``pcc``, in IHP SG13G2: 155 MHz clk_core with
2:1 and 4:1 divided domains, an asynchronous AHB-Lite clock, 16 scan
chains, 144,941 placed cells and twelve SRAMs on a die of 3,021.6 x
2,014.4 um.

Commit and build
~~~~~~~~~~~~~~~~

- Views and sign-off runs: commit 9477acd, built from a clean clone with
  an empty build folder, in the order ``make ci``, ``make signoff``,
  ``make handoff``, ``make handoff-bad``, ``make release``
  (runs/release-1.0.rst).
- RTL frozen at 70470f1. The routed DEF (sha256 5b896c5de55fa669c463026e3041c66d489ffc670e0c12a53493997592074332) is byte for byte
  the layout of the earlier sign-off runs (runs/signoff-closure.rst).
- Commits after 9477acd change only documents and records, and the
  ``pin-table`` target that writes the integration notes' pin table.

Contents
~~~~~~~~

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
~~~~~~~~~~~~~~~~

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
~~~~~~~~~~

Each item below stays open in this release, with its best figure and
cause. None is a failed check of the sign-off command.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Core Metal5 stripes of the planned grid
     - not built; IR drop 0.89% of 3% without them (sign-off)
     - the grid generator left rails near each stripe unjoined and
       stopped, in three placements (runs/power-grid.rst)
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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run on the release build: the reference model's self-test, the unit
testbenches, the sign-off command's checks in a whole run and again with
its release bars, the project's own checks (layout checks, scan shift
through every chain, four-state reset simulation, equivalence of the
routed netlist with the RTL, the bad-netlist proof) and the hand-off
read-back with its bad inputs.

Not run: the kit's extra DRC rules, the metal density check and the
stricter antenna deck; gate level simulation with delays; timing of the capture mode; any test on
silicon.
