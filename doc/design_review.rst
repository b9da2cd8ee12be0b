Design review record
====================

The plan was reviewed against the requirements before design work, and again
later from the plan alone. Each row gives the failing case that was found,
its severity, the fix or the reason for none, and the test or run that
covers it. The status column says what has been run so far.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 19 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A power detector abs(E)^2 - abs(L)^2 on the residual has no slope at
       lock, because E and L are equal and opposite there. A finger that
       drifts by 1/32 chip is not pulled back.
     - high
     - Coherent DLL error Re((E - L) conj h).
     - Model study; testbench run ``drift`` with a drifting finger and a
       residual power limit.
     - passed: bench run ``drift``; model loop study
   * - R2
     - A commit followed one hclk cycle later by a write to a held register
       can copy a torn value. A table write right after disabling an engine
       can reach the core before the disable.
     - high
     - Configuration in clk_core. One four-phase handshake per access with
       HREADYOUT low until the acknowledge. COMMIT copies in one core cycle.
       Table access only while the engine's copy of its enables is clear and
       E0 to E2 are empty.
     - Testbench runs ``ahb`` and ``restart``.
     - passed: bench runs ``ahb``, ``restart``
   * - R3
     - The loop step writes the gain array from another pipeline, and the
       write-back in E2 can restore the old gain.
     - medium
     - The loop step fills a pending increment that E0 adds. E2 is the only
       writer of the state arrays.
     - Assertion in the finger engine. Loop updates matched to the model in
       every testbench run.
     - passed: assertion holds in every bench run
   * - R4
     - Table clock pins fed 0.7 ns ahead of their registers exceed the skew
       limit of 0.5 ns.
     - high
     - Offset at most 0.3 ns. Remaining input hold repaired with delay cells
       at the pins.
     - Routed timing of the table paths at slow and fast. Own skew script
       with the macro clock pins.
     - passed: table lead at most 0.097 ns routed (own check); table read paths in sign-off slack
   * - R5
     - The loop step needs about six products per finger per symbol, and the
       24 per-sample multipliers are busy every cycle.
     - medium
     - One shared loop-step multiplier per engine, used in turn.
     - First synthesis cell count. Loop updates matched to the model.
     - passed: 121,834 cells at freeze; loop updates match the model
   * - R6
     - After an odd number of toggle commits, hresetn alone makes the core see
       a new commit of reset values. A table write in flight during rst_n is
       performed after the reset.
     - high
     - Four-phase handshakes. Each side sees the other's reset through a
       synchronizer. A request in flight is withdrawn with ERROR. The core
       accepts a request only after seeing it low since its own reset.
     - Testbench run ``resets``.
     - passed: bench runs ``resets``, ``sweep``
   * - R7
     - The divided domains leave reset before the first strobe, and aligning
       the counter then shortens a clk_div4 cycle. A later pause restarts an
       engine slot one cycle late.
     - high
     - Divider gates stay closed until the first strobe change. Re-phasing
       only pauses, with the engines' gates closed for the same cycles.
     - Testbench run ``strobe`` and the phase_west assertion in every run.
     - passed: bench runs ``strobe``; phase_west assertion in every run
   * - R8
     - In scan shift a reset synchronizer shifts a 0 and resets its domain.
     - medium
     - Each domain reset is taken from its pin in mode shift.
     - Scan shift simulation of the final netlist.
     - passed: ``make scan-check`` on the routed netlist
   * - R9
     - A netlist of 250,000 cells passes a ceiling of 200,000. The limits have
       no goal for insertion delay, skew or utilization.
     - medium
     - No change. The ceiling is twice the estimate by intent. FINGERS is set
       at the first synthesis. Own scripts measure insertion delay, skew,
       crossing skew and utilization.
     - First synthesis count in the README. Own scripts in ``make signoff``.
     - passed: count in the README; own checks in ``make signoff``
   * - R10
     - The strobe window is not in the requirements, and with a minimum of 0
       it is longer than a core period. A strobe path to the south clock
       generator leaves about 0.06 ns.
     - medium
     - The window stays in the interface as the front end's condition. The
       strobe's first register is placed at the west pins.
     - Placed timing of fe_strobe. Early sign-off of the constraints.
     - passed: early sign-off and sign-off slack of fe_strobe
   * - R11
     - The AHB budget named hburst and hprot, which the block does not have.
     - medium
     - Removed from the limits before locking.
     - ``signoff validate`` and early sign-off.
     - passed: ``signoff validate``
   * - R12
     - North-south traffic was planned on Metal5, which runs west to east,
       and the macro rows block Metal1 to Metal4.
     - medium
     - North-south routes use Metal2 and Metal4 in the gaps and margins.
       Configuration in clk_core behind a narrow access bus. The ``mod_*`` pins at the
       delay-line channel height.
     - Global-route congestion map at the gaps.
     - passed: congestion maps in ``runs/``
   * - S1
     - The code loop with only an integral path is a double integrator with
       no damping, so every finger's delay tracking diverges, and a model
       written from the same plan diverges identically.
     - high
     - A proportional path adds the DLL error, scaled by dll_p, to the code
       phase through the pending increment.
     - Model loop study. Testbench run ``drift``.
     - passed: model loop study; bench run ``drift``
   * - S2
     - Port delays on the generated clocks include the block's own gate
       latency, so hold at the boundary can sign off falsely.
     - medium
     - Port budgets count from the mean clock arrival at the registers, and
       the divided clocks are balanced against clk_core.
     - Constraints and the crossing-skew script.
     - passed: constraints and the crossing-skew check (0.196 ns)
   * - S3
     - A table write is acknowledged but lost while the engine clock is
       paused, or before the first strobe.
     - high
     - Tables and their access path are clocked by the ungated clk_core, and
       their memory enable is low in paused cycles except for an accepted
       access.
     - Testbench runs ``ahb`` and ``strobe``.
     - passed: engine unit testbench loads tables with pauses and before the strobe
   * - S4
     - hresetn during a transfer clears the held bus while the core uses it.
     - high
     - The held address, data, size and direction registers have no reset and
       are loaded only when a request starts.
     - Testbench run ``resets``, reset in each cycle of a transfer.
     - passed: register file unit testbench and bench run ``sweep``
   * - S5
     - The first access after hresetn is lost or hangs, because the slave
       leaves reset later than the bus.
     - high
     - The address-phase registers are reset straight from hresetn, and
       HREADYOUT stays low for a captured transfer until the rest of the
       slave has left reset.
     - Testbench run ``resets``, access in the first cycle after hresetn.
     - passed: register file unit testbench and bench run ``resets``

Hand-off acceptance review of release 1.0
-----------------------------------------

Release 1.0 was read as a chip team reads a block at hand-off, and
``make signoff`` was run alone from an empty build folder. Release 1.1
answers each finding on the same layout. The rows use the same columns.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 19 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - H1
     - ``make signoff`` from an empty build folder stops at the equivalence
       step, because the stage to prove was chosen when make read its
       files, before the layout existed.
     - high
     - The stage is fixed once per make, and ``make signoff`` proves the
       routed stage by name after building it. CI's flow step is the same
       single make (``make own-checks``).
     - ``make signoff`` alone in an empty folder; CI step
       ``flow-and-own-checks`` (runs/signoff-from-empty.rst)
     - passed: release 1.1 build
   * - H2
     - A long net into a memory pin, or onto a gate joined to its driver
       only by a higher metal, is not flagged by sign-off's antenna check
       or by the kit's deck.
     - medium
     - ``make antenna-strict`` runs a stricter copy of the kit's deck on the
       GDS. It found no marker, so no protection was added. The memories'
       LEF does give every input pin a gate area.
     - ``make antenna-strict`` and its bad case ``make antenna-strict-bad``
       (runs/antenna-strict.rst)
     - passed: 0 markers; bad case flagged at both places
   * - H3
     - The kit's extra DRC rules were never run on the GDS.
     - medium
     - ``make drc-extra`` runs them from a copy of the configuration.
     - ``make drc-extra`` (runs/drc-extra-rules.rst)
     - passed: 862 rules, 0 markers
   * - H4
     - The delay line is out of the mutant draw because of one
       part-select that two readers take differently.
     - medium
     - The packer's write and the output select are written as a case on
       the slot. Synthesis gives the released netlist byte for byte, and
       the keep entry is removed.
     - ``make equiv`` of the release netlist against the new RTL; mutant
       check; ``+test=case +case=relock,fetch`` (runs/rtl-freeze.rst,
       runs/mutants-1.1.rst)
     - passed: exit 0; 29 of 30 and 18 of 20 mutants caught
   * - H5
     - The start guard is stated as 16 core cycles after ``rst_n`` rises,
       which a master cannot observe and the design does not meet, and it
       is not stated in scan capture.
     - medium
     - The interface states the guard at the end of the first data-phase
       cycle: ERROR up to 13 core cycles, performed from 17, and exactly
       edge 11 and edge 12 of scan_clk in scan capture.
     - ``+test=start_guard`` on the RTL and both netlists
       (runs/start-guard.rst)
     - passed: survivor 7 caught
   * - H6
     - Two surviving mutants rest on an argument only.
     - low
     - ``+test=resets`` drops ``rst_n`` alone in mid-workload and checks the
       restart; ``+test=ahb`` writes and reads one table row in successive
       transfers. The runs that checked the other two are named.
     - bench runs ``resets`` and ``ahb`` (runs/mutants-1.1.rst)
     - open: both mutants still survive their tests and stay argued
       equivalent
   * - H7
     - Synthesis warnings of four kinds are answered nowhere, and a read
       past the end of an array is never compared by the proof.
     - medium
     - Index assertions bound into the RTL hold each of the four indices in
       range; the guide gives each kind's count, why it is safe and the
       run that shows it.
     - ``make index-check``, each assertion seen to fail on a forced index
       (Vizela-PCC verification guide, section Synthesis warnings)
     - passed: 16 passed, 0 failed
   * - H8
     - The equivalence proof gives no answer on a changed gate among
       registers, and no case shows that it finds a fault in control
       logic.
     - medium
     - A changed gate in the AHB slave's next-state logic is a new bad
       case. The undecided case stays listed with its cone and limit.
     - ``make equiv-bad`` (runs/mutants-and-equivalence.rst)
     - passed: exit 1 at ``hreadyout``; change_gate still exit 2
   * - H9
     - The hand-off SDCs source the sign-off helper, the views are of mode
       func only, ports on the divided clocks are not compared, and outputs
       read up to 0.093 ns worse through the views.
     - medium
     - Self-contained SDCs of each mode and corner, views of both modes,
       all port groups compared, and the read-back's top derated like flat
       timing with budgets from the SDC.
     - ``make handoff`` and ``make handoff-bad`` (runs/handoff.rst)
     - passed with six listed misses
   * - H10
     - Release 1.1 must be built and signed off from a clean clone in the
       order of the review.
     - high
     - ``make signoff`` alone, then ``make handoff``, ``make handoff-bad``
       and ``make release``.
     - runs/release-1.1.rst
     - passed: release 1.1 build

Review of ECO 1 (release 1.2)
-----------------------------

The plan of ECO 1, the clip flag and the version register, was reviewed
before the patches were written. The rows use the same columns.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 19 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - CLIP kept in clk_div4: the core performs a write in one core cycle
       and clk_div4 samples one core cycle in four, so three clears in four
       are lost while the write ends OKAY. Timing passes the path.
     - high
     - The sticky register is in clk_core beside the resync flag. The only
       crossing is the set path from the clk_div4 residual registers.
     - Bench run ``clip``, part ``clear_phase``: a clear in each of the
       four core cycles of a clk_div4 period, each read back as 0.
     - passed on the patched RTL and on the ECO's netlists (sign-off bench
       and gate runs)
   * - E2
     - A clear decoded from the held address and data alone stays asserted
       after the access and removes a later set, and a refused halfword
       write to STATUS would clear.
     - medium
     - The clear is qualified as the resync flag's: execute state, no
       access error, a write, the STATUS target and write data bit 2.
     - Bench run ``clip``, part ``set_after_clear``: a full-scale sample
       after a clear reads 1, and halfword and byte writes end with ERROR
       and leave CLIP at 1. Planted fault ``clear_unqualified``. The
       equivalence proof of the ECO's routed netlist with the patched RTL.
     - passed
   * - E3
     - Every free site of the routed database holds filler, so new cells
       land on filler, and reusing the repair stage's filler removal would
       rename all filler and let the legalizer move start cells.
     - medium
     - The layout patch places each new cell on a run of filler near its
       logic, takes out only that filler and puts new filler in what the
       cell leaves. No start cell is moved. Sign-off's frozen check does
       not count filler as a start cell, so the 216 filler cells taken out
       need no exception there; the ECO record lists them, and its own
       check bounds them by the 407 sites under the new cells.
     - Sign-off's frozen check and goals (cells_added 51, cells_moved,
       cells_removed and cells_resized 0, nets_rerouted at most 230), and
       ``make eco1-own-checks``.
     - passed
   * - E4
     - Firmware for release 1.2 on a release 1.1 part sees STATUS bit 2 as
       reserved and reading 0, and the ID is the same, so a saturating
       residual goes unreported.
     - low
     - VERSION at 0x0004 reads 0x0000_0102. Release 1.1 answers that
       address with ERROR.
     - Bench run ``clip``, part ``version``, and ``make eco1-bench-frozen``:
       the same read ends with ERROR on release 1.1's RTL. Planted fault
       ``version_value``.
     - passed
   * - E5
     - A latency bound counted from an internal event cannot be checked at
       the ports, and a test that waits 8 cycles to start its read samples
       about 12 cycles after the edge, so it passes a flag that is one
       sample late.
     - low
     - The bound is stated from the end of the read's first data-phase
       cycle (N = -3 core cycles) and derived in the interface, section
       Clip flag.
     - Bench run ``clip``, part ``latency``: reads at N and at N - 1, each
       placed and checked at the ports. Planted fault ``late_flag``.
     - passed

Review of the derivative pcc4 (release 1.3)
-------------------------------------------

The plan of the four-finger derivative in an outline of its own was
reviewed before its scripts were written. The rows use the same columns.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 19 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - The tables are as wide as the delay-line strips (784.48 um). With
       about 1.27 mm2 of routed cells the 63% core is about 2,366 um wide,
       and three tables west to east leave 13 um for two gaps, two margins
       and 20 um halos.
     - high
     - Every macro stands in one of two columns with a central north-south
       gap of 160 um. The tables stand two in a row with the third below
       the west one, chosen over one column by comparison at placement.
     - Placement and global route of both arrangements
       (runs/pcc4-floorplan.rst), ``make pcc4-check-floorplan``, and the
       closed layout of runs/pcc4-closure.rst: 0 router violations, and
       global routing ends with no edge over its physical tracks but 429
       tracks over the adjusted capacity on 332 edges.
     - passed: row chosen, column stopped in global route; the overflow
       into the adjusted capacity's reserve stays open after four trials
   * - D2
     - The released plan script sets the side margin to (core - 3 x 784.48
       - 2 x 100) / 2, which is negative at this core, and the floorplan
       check assumes three columns. Editing those scripts reruns the
       released floorplan and changes the DEF that the ECO level starts
       from.
     - high
     - The derivative has floorplan, macro, pin and floorplan-check
       scripts of its own (``flow/pcc4``, ``scripts/check_floorplan_pcc4.tcl``)
       and feed points written for its die. The released scripts are
       shared only unchanged. ``make signoff`` confirms both released DEF
       checksums (``signoff/released-defs.sha256``).
     - ``make released-defs`` in ``make signoff``; ``make
       pcc4-check-floorplan-bad``, where the check must report the tables
       off their planned places.
     - passed
   * - D3
     - Four-finger cases generated into tests/cases overwrite the
       eight-finger ones, the relock and fetch generators of the testbench
       refuse four fingers, and a counterpart of every run plus the clip
       run makes 13 runs, over twelve.
     - medium
     - Cases in ``tests/cases/pcc4``, named by ``+cases``. One-engine
       relock (fingers 0 and 2 swap) and stopped-fetch (fingers 1 and 3
       stop) generators outside ``tb/``. The bench runs are release 1.2's
       twelve, with drift and clip in the case run's list.
     - The pcc4 bench (twelve runs) and ``make pcc4-test``; the pcc and
       pcc_eco1 benches in the same build.
     - passed
   * - D4
     - The cells setting is the planned size, and the size check passes up
       to 1.5 times it, so 134,000 lets 201,000 cells through.
     - medium
     - Not adopted. The cells value is twice the estimate by the rule of
       ``pcc``, since synthesis settings alone move the count by half. A
       wrong finger count is caught by the bench's ID check and the
       four-finger cases.
     - The bench's ID check at four fingers; the size figure of the pcc4
       sign-off run.
     - passed: 59,942 logic cells of 134,000 in the first whole run
   * - D5
     - The outline is in no locked limit, and the own check failed only
       above 63%, so an oversized die passed both.
     - medium
     - The layout check holds the routed utilization between 62.5% and
       63%. The die joins the pcc4 limits as a goal once the first routed
       layout has set it.
     - ``make pcc4-layout-checks`` (62.68% on the closed layout), ``make
       pcc4-utilization-bad``, which places the design on the
       2,700 x 1,800 um die and needs the check to fail, and the goals
       check of the whole pcc4 run in ``make signoff``, which holds the
       die (3,971,590 um2) to the locked goal of at most 3,975,000 um2
       (runs/pcc4-closure.rst).
     - passed

Defects of release 1.3 found at the ports
-----------------------------------------

Release 1.3 was driven at its ports with legal input at eight, four and
twelve fingers, and eight defects were found. The RTL and the constraints
are repaired, and both sizes are laid out anew (runs/repairs.rst). The
rows use the same columns.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 19 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A table access to a running engine ends with ERROR, but in its
       decode cycle the table address registers take the access's row in
       place of the running finger's, so the residual is built from the
       wrong row.
     - high
     - The table port takes an access only while the engine's copy of its
       enables is clear.
     - ``tests/ports`` test ``refused_table``; engine unit scenario
       ``refused``
     - passed
   * - R2
     - The E2 chip window reads the active OWN_CODE, and the loop step the
       live loop settings, after the window-start copy, so a COMMIT
       mid-window changes the residual at once and a loop increment uses
       the next window's settings.
     - high
     - Each engine copies the own code and the loop settings at the copy
       strobe, and the own code moves into E2 with the window's first
       sample. A COMMIT between the copy and E0's last read of the start
       values waits for that read.
     - test ``own_settings`` (OWN_CODE, LOOP_A and LOOP_B swept over the
       copy instant); engine unit scenario ``settings``
     - passed
   * - R3
     - An access cut by ``rst_n`` alone ends OKAY with read data 0, or OKAY
       for a refused write, because the reset clears the response before
       the slave takes it.
     - high
     - The response registers and the held bus have no reset; the response
       loads only as the acknowledge rises.
     - test ``rst_access``; register-file unit bench
     - passed
   * - R4
     - One COMMIT can reach the despreader bank one window before the
       engines, since the bank copied at its own window start.
     - medium
     - One copy strobe from clkgen for the engines, the register file and
       the bank, which applies its copy at its window start.
     - test ``one_commit``; bank unit bench
     - passed
   * - R5
     - Two COMMITs with the same far restart bit before one window start
       cancel the restart.
     - medium
     - A request bit that a COMMIT sets and the copy clears.
     - test ``double_restart``; register-file unit bench
     - passed
   * - R6
     - Own fingers committed before the divided clocks start begin at
       sample 128, while far fingers begin at sample 0.
     - medium
     - A copy before window 0, and a start at sample 1 one step on where E0
       had no cycle for sample 0.
     - test ``early_own``; engine unit start from reset
     - passed
   * - R7
     - Asserting ``rst_n`` clears the registers behind the memories'
       controls, each through its own reset path, so a reset within a
       memory's setup time can write a torn word.
     - high
     - Every memory input comes from a register that ``rst_n`` clears only
       at a clock edge or not at all.
     - ``make sram-control-check`` with its bad case; engine and delay-line
       unit checks with ``rst_n`` between two edges of a write
     - passed
   * - R8
     - ``hresetn`` has no input delay and no removal check, so the release
       at the address-phase registers, which it resets directly, is not
       timed against hclk.
     - medium
     - ``hresetn`` takes the AHB input budget on hclk; only the hclk
       synchronizer's first stage has no removal check.
     - sign-off slack and ports checks of both levels
     - passed: recovery and removal are timed and met at both levels (sign-off slack, runs/repairs.rst)
