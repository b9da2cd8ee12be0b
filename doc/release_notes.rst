Vizela-PCC release notes
========================

Vizela-PCC is the paired-carrier canceller of a satellite terminal modem,
handed off as a hard block, ``pcc``, in IHP SG13G2: 155 MHz clk_core with
2:1 and 4:1 divided domains, an asynchronous AHB-Lite clock, 16 scan
chains, about 142,000 placed cells and twelve SRAMs on a die of 3,021.6 x
2,014.4 um. The derivative ``pcc4`` at four fingers (nine SRAMs, 2,440.8 x
1,627.2 um) is handed off beside it.

Main after release 1.3
----------------------

Eight defects of release 1.3, seen at its ports with legal input, are
repaired, and both sizes are laid out anew from synthesis
(runs/repairs.rst, design review rows R1 to R8). No feature is added.

- A table access refused because its engine runs leaves the engine's
  table rows alone.
- Every engine and the despreader bank take their window copy of all
  settings, the own code and loop settings included, at one copy strobe,
  so one COMMIT acts at one window start for own and far fingers. A
  COMMIT whose first data-phase cycle ends 19 core cycles or more before
  the clk_div4 edge that captures a window's first sample acts at that
  window, and one ending 17 or fewer before it at the next (interface,
  Pending and active settings).
- Own fingers committed before the divided clocks start begin at sample
  0, as far fingers do.
- Two or more COMMITs with the same far restart bit before one window
  start act as one.
- An access cut by ``rst_n`` alone ends with ERROR, or with OKAY for an
  access that the core performed before the reset, a read then returning
  the value read before it and ending within three hclk edges of the fall.
- No memory input comes from a register that ``rst_n`` clears at once, so
  a core reset cannot tear a table write.
- ``hresetn`` has the AHB input budget on hclk, and recovery and removal
  at the address-phase registers are timed.
- The interface and specification now state the far restart's dropped
  window, that STATUS bit 1 and COMMIT bits of fingers beyond FINGERS are
  ignored on write, the despread results' bound from the capture of a
  window's last sample, the distance a running finger must keep from the
  symbol being stored, F_DELAY before enable, and the core edge that sets
  RESYNC.

The RTL and model now hold the clip flag and VERSION of ECO 1, so level
``pcc`` is the eight-finger block laid out from synthesis. ECO 1's layout
stage and level ``pcc_eco1`` are no longer built; they run at commit
5e90d85. VERSION still reads 0x0000_0102.

Both layouts are signed off from a clean checkout: one ``make signoff``
on a clean clone of commit b31eafa gave SIGNOFF PASS at ``pcc`` (30
checks passed) and ``pcc4`` (29), with the own checks of both levels and
the same figures as the earlier whole runs in the working build of
commit 771b7c8, setup +0.053 ns and +0.092 ns, and hold
+0.031 ns and +0.004 ns. The full size fills 62.94% and pcc4 62.53% of
their cores. With the extra bench of ``tests/bench`` in both sign-off
configurations, the release bars gave SIGNOFF PASS at ``pcc`` (31 checks
passed) and ``pcc4`` (30) in the same clean build, after ``make handoff``
and ``make handoff-bad`` (13,989 s in all). The hand-off views
of both levels are written and read back, with sign-off's own extraction
as their SPEF, and the timing views of inputs with long nets inside the
block are listed misses (integration notes, Timing). The strict antenna
deck and the kit's extra DRC rules found no marker. Open: mutants 98 and
95 (the ``ran`` flags) and pcc4's 5 survive and are argued equivalent,
and 13 survives as before (runs/repairs.rst).

Release 1.3
-----------

Release 1.3 hands off two levels: ``pcc_eco1``, the eight-finger block of
release 1.2 on its ECO layout, unchanged, and the derivative ``pcc4``, the
same block at FINGERS = 4 on a layout of its own (specification, section
Derivative pcc4). Neither ``rtl/`` nor ``tb/`` changes. make rebuilds
release 1.1's routed DEF (sha256 5b896c5d...) and the ECO layout (DEF
772a24f4...) byte for byte, and pcc4's closed layout (DEF aec89cc4...).

Commit and build
~~~~~~~~~~~~~~~~

- Release build: a clean clone of commit 146ce59 with an empty build
  folder and an empty environment, in the README's order, each step alone
  (runs/release-1.3.rst): ``make signoff`` 6,322 s, ``make handoff``
  1,980 s, ``make handoff-bad`` 182 s, ``make release`` 4,722 s.
- Commits after 146ce59 change only documents and records.
- The hand-offs: ``build/handoff`` (``pcc_eco1``, from the ECO layout) and
  ``build/pcc4/handoff`` (``pcc4``), each with its manifest naming commit
  146ce59 and the level's sign-off run of the release build.
- Releases 1.2, 1.1 and 1.0 stay buildable from commits b72c7f7, 1c5e989
  and 9477acd (README, section Status).

The derivative
~~~~~~~~~~~~~~

- **Function**: one finger engine of four fingers, two despreader units
  and nine SRAMs (six delay-line banks and three coefficient tables). ID
  reads 0x5043_4304 and VERSION 0x0000_0102. The ports are the released
  level's, bit for bit; ``dsp_*`` keeps its frame with fingers 0 to 3, and
  the finger registers above finger 3 answer with ERROR.
- **Outline**: 2,440.8 x 1,627.2 um (3,971,670 um2, goal at most
  3,975,000 um2), pins on the released edges and in their order (29 west,
  65 east, 127 south).
- **Floorplan**: the delay line in three rows of two at the top with a
  central gap, the early and prompt tables in a row under it and the late
  table below the west one; every memory's read registers in regions of
  eight bits in front of its own pins; a band under the lowest banks with
  a 30.24 um strip open at their pins for their registers and a kept
  buffer at each write-data pin (runs/pcc4-closure.rst).
- **Figures** (whole pcc4 run of the release build): setup +0.121 ns and
  hold +0.057 ns (func) / +0.055 ns (shift), shift setup +0.617 ns,
  62,949 cells synthesized and 76,195 placed, utilization 62.68% of the
  core (held between 62.5% and 63%), IR drop 0.61%, 123.5 mW at the
  workload, coverage 99.7% and 99.4%, mutants 28 of 30 and 19 of 20.
  Layout checks: insertion at most 1.94 ns at slow in func, skew at most
  0.235 ns, crossing skew 0.154 ns, table lead 0.077 ns.
- **Misses**: global routing ends 429 tracks over the adjusted capacity on
  332 edges, none over the physical tracks, and detailed routing finishes
  with 0 violations; three timing-view hold groups at the fast corner
  (``fe_i``, ``fe_q``, ``fe_strobe``, 0.013 ns better than flat timing)
  from input buffers 830 to 1,090 um inside the block; mutants 5, 13 and
  92 survive with written arguments.

What changed in the flow since 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Record
   * - The derivative's sources are made as a copy with FINGERS = 4 as the
       top's default and a testbench patch of its own (``derivative/``),
       with four-finger cases and a bench of twelve runs
     - ``rtl/`` and ``tb/`` stay as released
     - runs/pcc4-first-pass.rst
   * - A floorplan of its own (``flow/pcc4``): outline, macro rows, pin
       order, read registers in front of their memory's pins, the band and
       strip at the lowest banks, kept write-data buffers; tree skew bound
       0.15 ns; area recovery keeps 0.1 ns of setup slack
     - the first layout missed the electrical check at banks 4 and 5, one
       setup path through the delay-line channel and the table lead
     - runs/pcc4-closure.rst
   * - The derivative's floorplan check holds read data within 120 um and
       write data within 600 um of their pins, and must fail on the first
       layout's settings (``make pcc4-check-floorplan-first-pass``)
     - so that the cause found in the closure cannot come back unseen
     - runs/pcc4-closure.rst
   * - The ``loopshift`` case in the seed-9 strobe run
     - mutant 28 survived the first pass
     - runs/pcc4-closure.rst
   * - ``make signoff`` runs three levels; ``make handoff``,
       ``handoff-bad`` and ``release`` cover pcc4; CI has a pcc4 lane and
       needs 35 GB free
     - pcc4 is a released level
     - README, section Building and testing
   * - A scan-chain description (``pcc_scan_chains.txt``) in both
       hand-offs, checked against the scan check; ``make handoff-bad``
       rejects the other level's abstract and a chain one flop longer
     - the test integrator needs each chain's ports, length and clocks
     - runs/handoff-pcc4.rst, runs/handoff.rst
   * - Strict antenna deck and the kit's extra DRC rules on pcc4's GDS:
       0 markers (``make pcc4-antenna-strict``, ``pcc4-drc-extra``)
     - the release of full size ran them
     - runs/pcc4-closure.rst

Sign-off verdict
~~~~~~~~~~~~~~~~

``make signoff``: **SIGNOFF PASS** at ``pcc`` (29 checks passed), at
``pcc_eco1`` (31) and at ``pcc4`` (29), with the lock check not applicable
in that step, since no copy of the locked limits stood beside the clone.
``make release``: **SIGNOFF PASS** with the release bars at ``pcc`` (30
passed), ``pcc_eco1`` (32) and ``pcc4`` (30), the lock compared and
passed, ``release`` true and nothing not run in any report. The own checks
of all three layouts passed (layout checks, scan shift through every
chain, four-state reset, equivalence with both bad netlists rejected, and
the ECO record).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``pcc_eco1``
     - ``pcc4``
   * - Setup slack, slow corner (func / shift)
     - 0 ns
     - +0.018 ns / +0.427 ns
     - +0.121 ns / +0.617 ns
   * - Hold slack, fast corner (func / shift)
     - 0 ns
     - +0.075 ns / +0.075 ns
     - +0.057 ns / +0.055 ns
   * - Static IR drop
     - 3%
     - 0.89% (10.7 mV)
     - 0.61% (7.3 mV)
   * - Utilization
     - 63% (pcc4: 62.5% to 63%)
     - 62.92%
     - 62.68%
   * - Die area
     - 6,090,000 um2 (pcc4: goal 3,975,000 um2)
     - 6,086,711 um2
     - 3,971,670 um2
   * - Cells synthesized, placed
     - 200,000 (pcc4: 134,000)
     - 121,794, 144,992
     - 62,949, 76,195
   * - Coverage, lines and branches
     - 90%
     - 99.7% and 99.4%
     - 99.7% and 99.4%
   * - Mutants, all and control
     - 85% and 70%
     - 96.7% (29 of 30) and 90% (18 of 20)
     - 93.3% (28 of 30) and 95% (19 of 20)
   * - DRC, LVS
     - clean
     - 0 markers, LVS clean
     - 0 markers, LVS clean
   * - Power at the workload, typical
     - not limited
     - 228.7 mW
     - 123.5 mW

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - pcc4: global routing over the adjusted capacity
     - 429 tracks on 332 edges, none over the physical tracks; detailed
       routing 0 violations
     - four trials (density 0.70 and 0.65, a 100 um band, 100 congestion
       iterations) did not reach zero (runs/pcc4-closure.rst)
   * - pcc4: three hold groups through the timing views
     - ``fe_i``, ``fe_q``, ``fe_strobe`` 0.013 ns better than flat timing
       at the fast corner
     - long input nets inside the block, lumped in the view
       (runs/handoff-pcc4.rst)
   * - pcc4: mutants 5, 13 and 92
     - 28 of 30 and 19 of 20 caught
     - written arguments (runs/pcc4-closure.rst)
   * - pcc4: the strip at banks 4 and 5 holds 185 engine registers
     - the strip is open to any cell
     - an exclusive strip pushed the clock buffers out (scan_clk skew
       0.53 ns)
   * - Full size: as in release 1.2
     - mutant 13 and the buffer-valid reset, change_gate undecided, six
       view misses, no Metal5 core stripes, setup +0.018 ns, utilization
       62.92%, no fill or density check, capture not timed, no ATPG
     - unchanged
   * - Both levels: no metal fill, density rules not run; capture mode
       not timed, no ATPG patterns
     - as in release 1.2
     - out of this release's scope

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run on the release 1.3 build: the sign-off command's checks of all three
levels in whole runs and again with the release bars, the project's own
checks of the three layouts, the hand-off views of ``pcc_eco1`` and
``pcc4`` with their read-back, scan-chain descriptions and bad inputs.
Run in the working build on the same GDS content: the strict antenna deck
and the kit's extra DRC rules on pcc4's GDS (0 markers each,
runs/pcc4-closure.rst), and on the ECO layout's (release 1.2). CI ran on a
clean clone of commit 146ce59 (25 passed, 0 failed, 4,497 s, beside the
release build's ``make signoff``) and of commit 74e0ca3, which adds only
documents and records (25 passed, 0 failed, 4,333 s, alone on the
machine). Not run: the lock comparison within
``make signoff`` (it ran in ``make release``), the density rules,
gate-level simulation with delays, timing of the capture mode, ATPG, the
equivalence case that ends without an answer, and any test on silicon.

Main after release 1.2
----------------------

Commits after b72c7f7 change neither the design nor either layout: the
RTL and model patches, the layout scripts and both routed databases are
those of release 1.2, and only the testbench patch has changed. They add:

- Interface, section Clip flag: when a STATUS write's clear acts. A write
  takes the read's path and clears on the fifth core edge after its first
  data-phase cycle, the edge on which a read samples. The same-cycle and
  clear-phase parts of ``+test=clip`` place their writes by that edge, so
  the open row "Same-cycle clears in +test=clip" below is closed in the
  specification.
- The clip case ``tests/cases/clip``, generated by the reference model:
  residuals at +2047 and -2048 on I and on Q in mid-run. The testbench
  patch plays it last in the case run of the sign-off bench
  (``+test=case +case=drift,relock,fetch,clip``), which stays at twelve
  runs. Every residual matches the model's and CLIP reads 1 at the end of
  the case, and ``make eco1-bench-frozen`` needs the case alone to fail on
  release 1.1's RTL on CLIP alone. The open row "CLIP at the end of the
  bench's cases" below is closed.
- ``make eco1-drc-extra``: the kit's extra DRC rules on the ECO layout's
  GDS (content be1a6153...), 862 rules, 0 markers in 5,024 s
  (runs/drc-extra-rules.rst). The open row "The kit's extra DRC rules on
  the ECO layout" below is closed.
- CI's first step needs 25 GB free under the build folder. A CI run of
  b72c7f7 had failed on a full disk; the same commit then passed 17 of 17
  in 5,266 s (runs/ci-disk.rst). With the disk step and the clip case,
  CI of commit 346f3ba gave 18 passed, 0 failed in 4,410 s. CI now needs
  35 GB, since it also builds the derivative below. CI of commit 70fc65a
  gave 25 passed, 0 failed in 4,567 s with a 24 GB build folder, and CI of
  commit f46b1cb, with the closed pcc4 layout, 25 passed, 0 failed in
  4,400 s with a 24 GB build folder.
- ``make signoff`` runs all three levels and confirms the checksums of
  both released DEFs. The runs' figures of ``pcc_eco1`` in
  ``runs/signoff.csv`` are written again from that one build
  (``SIGNOFF_RECORD=--record``).

Derivative pcc4 before release 1.3
----------------------------------

The derivative is the block of release 1.2 at FINGERS = 4 in an outline of
its own, for release 1.3 (specification, section Derivative pcc4). Neither
``rtl/`` nor ``tb/`` changes, and make rebuilds both released layouts byte
for byte. The first pass took it from synthesis to a routed layout, a GDS
and a whole sign-off run, with every miss listed
(runs/pcc4-first-pass.rst). The closure fixed those misses at their
cause in the derivative's floorplan and settings (runs/pcc4-closure.rst):

- Every memory's read registers stand in front of their own pins, in
  regions of eight bits, and the band under the lowest banks leaves a
  strip at their pins for their registers and a kept buffer at each
  write-data pin. The read-data pins of banks 4 and 5 went from up to
  291 fF to under 64 fF, and the electrical check passes.
- The engine's queue registers no longer spread into the delay-line
  channel, which made the first layout's one setup miss. Area recovery
  keeps 0.1 ns of setup slack. Setup is +0.121 ns at sign-off.
- The die is now a goal of the level's locked limits (at most
  3,975,000 um2), and the floorplan check holds each memory's data to its
  pins and fails on the first layout's settings.
- A new case, ``loopshift``, in the seed-9 strobe run, catches mutant 28.

``make signoff`` on commit d35a1ab gave SIGNOFF PASS at ``pcc``,
``pcc_eco1`` and ``pcc4``. Global routing still ends with 429 tracks over
the adjusted capacity, with none over the physical tracks. The strict
antenna deck and the kit's extra DRC rules found 0 markers on its GDS.
``make handoff`` now writes pcc4's views as well and reads them back, with
three listed misses, ``make handoff-bad`` rejects the other level's
abstract at each level, and the integration notes have a section for pcc4
(runs/handoff-pcc4.rst). ``make release`` now runs the release bars at pcc4
too, which passed in the working build. Release 1.3 (above) then built
it from a clean clone and hands it off.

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
