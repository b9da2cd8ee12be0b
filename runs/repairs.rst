Repairs after release 1.3
=========================

Eight defects of the block of release 1.3 were seen at its ports with
legal input, at eight and four fingers and at twelve. Seven were in the
RTL and one was an eased constraint. They are repaired in ``rtl/`` and in
the constraints, and both sizes are laid out anew from synthesis. This
record gives each cause and fix, the test that fails before and passes
after, and the layout runs that followed.

Defects and fixes
-----------------

.. list-table::
   :header-rows: 1

   * - Rule broken
     - Cause
     - Fix
     - Test that fails on commit 23efd11
   * - A table access to a running engine ends with ERROR and leaves the
       engine unchanged (interface, Requests that meet)
     - the table port accepted the decode cycle of a refused access
       whenever E1 and E2 held no running finger, and loaded the access's
       row into the table address registers in place of the finger's row
       in E0
     - the port takes an access only while the engine's copy of its
       enables is clear
     - ``refused_table``: 39 residuals differ from block B's; engine unit
       scenario ``refused`` (71 errors)
   * - Every engine and the bank use only their window-start copy of the
       settings (interface, Pending and active settings; specification,
       Loop step)
     - the E2 chip window read OWN_CODE's active register, and the loop
       step shifted and enabled with the live loop settings, 20 to 50 core
       cycles after the copy instant
     - each engine copies the own code and loop settings at the copy
       strobe and moves the own code into E2 with the window's first
       sample. A COMMIT between
       the copy and E0's last read of the start values is held back to
       that read
     - ``own_settings``: OWN_CODE changed the residual at window position
       47; 30 of 38 LOOP_B and LOOP_A offsets changed it mid-window; engine
       unit scenario ``settings`` (1,096 errors)
   * - An access cut by ``rst_n`` ends with ERROR, or OKAY only for an
       access that the core performed before the reset (interface, Resets)
     - ``rst_n`` cleared the response registers while the slave's
       acknowledge synchronizer still passed the acknowledge, so a read
       ended OKAY with 0 and a refused write with OKAY
     - the read data and error registers have no reset and load only as
       the acknowledge rises; the held bus registers have none either
     - ``rst_access``: 80 of 90 reads and 80 of 90 writes ended wrongly;
       register-file unit bench (60 failures)
   * - One COMMIT acts at one window start for own and far fingers
       (interface, Pending and active settings, Requests that meet)
     - the engines copied at their copy instant, 13 core cycles before the
       clk_div4 edge that captures a window's first sample, the bank at its
       own window start 4 core cycles after it, each from the live active
       registers
     - clkgen gives one copy strobe to the engines, the register file and
       the bank; the bank loads its hold registers on it and applies them
       at its window start
     - ``one_commit``: 24 of 40 offsets, from 17.4 to 0.2 core cycles
       before the edge, gave far results a window early; bank unit bench
   * - Two COMMITs with the same far restart bit in one window are one
       request (interface, Pending and active settings)
     - each COMMIT toggled a bit, and the bank restarted a finger when the
       toggle differed from its copy
     - a request bit set by a COMMIT and cleared by the copy that takes it
     - ``double_restart``: 9 wrong results with two COMMITs; register-file
       unit bench
   * - An own finger committed before the divided clocks start begins at
       window 0 (specification, Sample index; interface, Pending and active
       settings)
     - the engines copied their enables only at engine sample 127, and the
       engine sample left reset at 3, so no copy came before window 0
     - the engine sample leaves reset at sample -1, which gives a copy
       before window 0; as E0 has no cycle for sample 0 of window 0, a
       finger whose sample 0 never reached E0 starts at sample 1 one step
       on, which is a start at sample 0 at the ports
     - ``early_own``: F_CODE_NOW read 0 near sample 70 where the model
       gives 0x0BFC_A240; engine unit start from reset (sample 35 wrong)
   * - Table contents are kept through both resets, and only an access's
       own write may act when ``rst_n`` cuts it (interface, Table access)
     - the table address, held address and data and the bus state were
       cleared asynchronously, each through its own path, and drove the
       memories with no synchronously asserted gate, so a reset within the
       memory's setup time could write a torn word
     - every memory input, in the tables and the delay line, comes from a
       register that ``rst_n`` clears only at a clock edge or not at all
     - ``make sram-control-check``: 21 registers with an asynchronous reset
       behind the memories' pins at eight fingers, 13 at four; engine unit
       check with ``rst_n`` falling between two edges of a table write
   * - The AHB-Lite pins have 10 ns in and out on hclk, and HRESETn is
       released on an hclk edge (requirements, ports)
     - ``hresetn`` had no input delay, a 6.45 ns bound from the pin and no
       hold or removal check, so recovery and removal at the address-phase
       registers, which it resets directly, were not timed
     - ``hresetn`` takes the AHB input budget on hclk (0 to 10 ns); the
       hclk synchronizer's first stage alone has no removal check; both
       levels' sign-off holds it as an AHB input
     - sign-off, slack: removal at the address-phase registers is now
       among the timed items (see Layout)

Each port test compares two copies of the block at the ports or checks
against the reference model, and each fails on commit 23efd11 at eight and
four fingers in Verilator and in four states, and passes on the present
RTL. The figures above are those of the first failing runs.

Area
----

The full-size outline stands at its die goal (6,086,711 um2 of at most
6,090,000 um2), so the repairs had to fit in 63% of its core. A trial
layout with the clip flag and VERSION in the RTL, before the repairs,
filled 63.26% of the core, and the repairs add about 17,600 um2 of
synthesized cells (205 registers at eight fingers). The memories' test
ports took a tie cell on each of about 1,700 address, data and mask pins,
and the flow's repair then put a buffer behind each tie cell that the flow
had shared, so those pins cost about 3,500 cells. With the test port
disabled its pins need no fixed level, so they now share the functional
nets. A trial of the repaired RTL then filled 63.05%.

The repaired RTL was laid out in trials at both sizes, each from
synthesis with the flow's settings and one change (runs/runs.rst, rows
named repairs). The routed utilization moved by up to 0.3% between RTL
versions that differ by a few registers, since placement and the repair
after it start afresh. At full size every trial with the tree builder's
clusters of 8 sinks filled 63.02% to 63.44%, but one with a copy of the
shared settings at the top, masks on the delay line's write strobe and a
setup margin of 0.05 ns (62.70%). That RTL at four fingers missed setup at
pcc4 by 0.34 ns at sign-off, on a queue register of the engine whose
driver stood 220 um away, as in pcc4's first layout. At pcc4 only the
repaired RTL as committed met both its band (62.53%) and timing (setup
+0.092 ns, hold +0.004 ns at sign-off). At full size that RTL filled
63.05% with clusters of 8 and 62.94% with clusters of up to 16, where the
tree builder made more leaves (3,067 against 2,617) and the repair after
it took less area. The full size therefore clusters up to 16 sinks
(``tools/flow.mk``), and pcc4 keeps 8.

Two further faults appeared in the layouts of the repaired RTL:

- The test-port pins of the memories share nets with the functional pins
  beside them. Where the router joined both, it left a Metal2 notch under
  0.21 um inside the net's own shape: the kit's deck found 8 at pcc4 (rule
  M2.b) on the first sign-off run, and ``scripts/notch_fill.py`` finds 4
  at full size. The notch stage after detailed routing fills each one
  inside its polygon, so the GDS changes and the DEF and every connection
  stay as routed. Its first version filled the quadrilateral between the
  two edges, which left 45-degree and off-grid edges; the deck flagged 8
  of each at pcc4 (rules metal2_drw_Angle45 and metal2_drw_Offgrid). The
  stage now fills the edge pair's box on the 5 nm grid.
- The own equivalence proof of the full-size routed netlist against the
  RTL ended with no answer after 1,992 s ("no relation between the
  registers was found"), where the synthesized netlist against the RTL
  took 30 s and the routed netlist against the synthesized one 4 s. A
  layout's netlist is now proved in those two steps, and ``make
  equiv-step-bad`` shows the second step rejecting the routed netlist
  with ``hrdata[0]`` inverted. At pcc4 the direct proof had passed in
  34 s.

Sign-off
--------

Both layouts were signed off in the working build of commit 771b7c8
with the sign-off command's whole run, the two levels side by side and
each with ``--record``, which wrote runs/signoff.csv. A first run of
pcc4 on the same layout had failed only its record check, on the
exception count that the timed ``hresetn`` changes (14 against 13).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pcc``
     - ``pcc4``
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 29 passed
   * - Setup, func, slow
     - +0.053 ns
     - +0.092 ns
   * - Hold, fast, func / shift
     - +0.031 / +0.064 ns
     - +0.004 / +0.004 ns
   * - Utilization (layout checks)
     - 62.94%
     - 62.53%
   * - Cells
     - 123,196 synthesized, 142,370 placed
     - 63,724 synthesized, 74,767 placed
   * - Coverage, lines and branches
     - 99.8% and 99.2%
     - 99.8% and 99.2%
   * - Mutants, all and control
     - 93.3% and 95.0%
     - 90.0% and 95.0%
   * - Power at the workload
     - 233.3 mW
     - 123.5 mW
   * - IR drop
     - 0.93% (11.2 mV)
     - 0.59% (7.1 mV)

The own checks passed at both levels in the same build: layout checks,
floorplan checks of pcc4, scan shift through all 16 chains, the
four-state reset check, the two-step equivalence proof with its bad
netlists, and the routed DEFs' checksums.

Clean make signoff
~~~~~~~~~~~~~~~~~~

Run: ``make signoff SIGNOFF_RECORD=--record`` on a clean clone of commit
b31eafa, with an empty build folder, an empty HOME and a copy of the
locked limits where the sign-off command looks for them, beside a CI run
of the same commit for its first 82 minutes. It took 6,433 s and exited
0. Lines of its log::

   build/flow/pcc_final.def: OK
   build/pcc4/flow/pcc_final.def: OK
   layout checks: all passed
   scan check: PASS, all 16 chains shift through their layout length
   reset check: PASS, RTL rtl/files.f and netlist build/checks/layout/pcc_final.v
   equiv-step-bad: PASS, the inverted hrdata[0] was rejected
   SIGNOFF PASS pcc: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS pcc4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: SIGNOFF PASS at pcc pcc4

The same lines of pcc4's own checks passed (scan check of 16 chains,
reset check, equivalence with its bad netlists, layout and floorplan
checks). The runs' ``--record`` left runs/signoff.csv unchanged, so every
recorded figure equals that of the working build above: setup +0.053 ns
and +0.092 ns, hold +0.031 ns and +0.004 ns (+0.0036 ns), utilization
62.94% and 62.53%. With the extra bench in both configurations, the
mutant checks caught 29 of 30 and 19 of 20 at pcc and 28 of 30 and 19 of
20 at pcc4; by the locked bench alone 93.3% and 90.0% of all mutants.

Release build from the clean clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clone and build folder, after ``make signoff``, the README's
release order ran each step alone with nothing else on the machine:
``make handoff`` 2,819 s, ``make handoff-bad`` 278 s and ``make release``
4,459 s, each exiting 0. With ``make signoff`` the build took 13,989 s.
Lines of their log::

   read-back: all views read back; hand-off SDC within 0.001 ns of its source; port groups through the view between 0.1 ns below and 0.01 ns above flat timing, 10 listed misses aside
   read-back: all views read back; hand-off SDC within 0.001 ns of its source; port groups through the view between 0.1 ns below and 0.01 ns above flat timing, 8 listed misses aside
   handoff bad inputs: all rejected
   handoff bad inputs: all rejected
   SIGNOFF PASS pcc: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS pcc4: 30 passed; not applicable: frozen, rebuilt, levels, faults

The two read-back lines are pcc's and pcc4's, and ``make handoff-bad``
rejected 14 bad inputs, seven at each level. Both release reports have
``release`` true, setup +0.053 ns and +0.092 ns and hold +0.031 ns and
+0.004 ns. The release bars count only the locked bench for the mutants,
so the lead-in mutant (2 and 3) is listed among their survivors, with 13,
98, and pcc4's 5 and 95.

The hand-off views equal those of the working build (manifests at commit
f6d539a): netlist, LEF, Liberty, SDCs of func, scan chain table and
``readback.txt`` byte for byte at both levels; the GDS by
``scripts/gds_checksum.py``, which leaves out its dates (532e720d... and
57e11bb3...); the SPEF but for its date line. The shift SDCs differ only
in the comment above the resets, which commit b31eafa corrected, and the
clock reports only in the DEF's path.

Hand-off
--------

``make pcc4-handoff`` first wrote pcc4's views with the flow's extraction
as their SPEF. Flat timing of the hand-off netlist with it read hold
-0.007 ns at the fast corner, on a delay-line memory's data pin where
sign-off read +0.004 ns; its capacitance was 1.7% above sign-off's
extraction. With sign-off's own extraction of the same layout, the same
flat timing read +0.0037 ns. The hand-off SPEF is now sign-off's
extraction, copied only from a passed sign-off run of the same DEF (a
report naming another DEF is refused), and the flat read-back equals
sign-off's worst slacks at both levels in every mode and corner.

That extraction leaves ``htrans[0]``, which reaches no pin inside the
block, without parasitics. The read-back now accepts an unannotated
driver only where it is such an input, and its bad case with one
register output unannotated is rejected.

The timing views then read the long input nets further from flat timing
than the misses listed for release 1.3's layouts. The input buffers of
``fe_i`` and ``fe_q`` stand 1,300 to 1,430 um (full size) and 1,060 to
1,370 um (pcc4) from their pins, so the lumped pin load of a view loses
the wire. The groups were reviewed and listed with their bounds
(``tests/handoff/view_misses.txt``, ``pcc4_view_misses.txt``):

.. list-table::
   :header-rows: 1

   * - Group
     - ``pcc``, view against flat
     - ``pcc4``, view against flat
   * - func slow setup ``fe_i`` / ``fe_q``
     - -0.146 / -0.181 ns
     - -0.114 / -0.130 ns
   * - func slow hold ``fe_i`` / ``fe_q`` / ``mod_*``
     - +0.063 / +0.050 / +0.021 ns
     - +0.030 / +0.032 / +0.020 ns
   * - func fast hold ``fe_i`` / ``fe_q`` / ``mod_*``
     - +0.030 / +0.027 / +0.015 ns
     - +0.020 / +0.020 / within
   * - hold ``scan_in``
     - +0.011 (shift slow)
     - +0.017 (shift fast)

Both hand-offs then read back and wrote their manifests at commit
f6d539a, and ``make handoff-bad`` saw all 14 bad inputs rejected. The
pin tables were generated again; pcc4's pins moved within their edges.
Input buffers at the pins should bring these groups within the bound,
but they need a new layout, and they were not tried.

Mutants
-------

The repairs left the lead-in count of the clock generator without a test
of its reset (mutant 2 at full size, 3 at pcc4): from a start of zeros
the first reset changes nothing, and every run of the locked bench,
``+test=resets`` with its second core reset included, passed with the
mutant on. The extra bench
``tests/bench/pcc_extra_tb.sv`` commits fingers before the first strobe
change, then repeats that after ``rst_n`` alone, again after ``rst_n``
alone and after both resets, and needs every pass to start at sample 0
with the first pass's residuals. On a copy of the RTL with the mutant,
the check read ``F_GAIN_NOW reads 0x00000000 at sample 59, expected the
start gain 0x00000bb8`` and 608 residuals that differed from the first
pass.

The function checks were run again at commit f742702 with the extra
bench in both configurations (``--only bench,coverage,mutants``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pcc``
     - ``pcc4``
   * - Bench, coverage, mutants
     - PASS, 499 s for the mutants
     - PASS, 400 s for the mutants
   * - Mutants, all and control, with the extra bench
     - 29 of 30 and 19 of 20
     - 28 of 30 and 19 of 20
   * - The same by the locked bench alone
     - 93.3% and 95.0%
     - 90.0% and 95.0%
   * - Survivors
     - 13, 98
     - 5, 13, 95
   * - Branches, with the extra bench
     - 99.5%
     - 99.5%

Mutants 98 and 95 (``ran`` set in every cycle) and 5 (unit 0's ready bit
cleared at the prompt tap) are argued equivalent in the verification
guide. ``make extra-bench-mutants`` ran all five patches of
``tests/cases/mutants``: the lead-in mutant made 4 runs fail, the two
deliberate faults 4 and 2, and the two argued-equivalent mutants left
every run passing. The script then runs the despreader bank beside a copy
with mutant 5 on random far settings (``tests/bench/bank_compare_tb.sv``,
1,000 windows from each of three seeds): 0 differing cycles over 14,445
results at four fingers and 31,158 at eight, against about 744,000
differing cycles for a copy that never clears finger 0's ready bit.

Antennas and extra DRC rules
----------------------------

The strict antenna deck found no marker on either GDS: 0 in all at full
size (3,153 s on one core) and at pcc4 (1,853 s). The kit's extra DRC
rules (``make drc-extra``, ``make pcc4-drc-extra``) ran on the
notch-filled GDS of both levels, 862 rules each, with no marker::

   pcc   PASS  drc          3 of 3 items passed, 5778 s
   pcc4  PASS  drc          3 of 3 items passed, 2903 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

The metal density rules were not run, because the block has no fill.

Release bars
------------

``make release`` ran both levels with the release bars in the same build,
with the sign-off configurations of commit f742702 (the extra bench
added), pcc4 beside the full size and beside a CI run. The release bars
count only the locked bench for the mutants, so the lead-in mutant
appears among their survivors again. Lines of the runs::

   pcc    PASS  mutants      3 of 3 items passed, 2552 s
            note: survivor 2 (all): ../../var/cache/pcc-build/src/copy/rtl/pcc_clkgen.sv:188: u_clkgen.lead_in is never reset
            note: survivor 13 (all): ../../var/cache/pcc-build/src/copy/rtl/pcc_sram_64x64.sv:21: g_engine[0].u_engine.u_table_late.write stuck at 0 in '!write', in the logic of g_engine[0].u_engine.u_table_late.read_data
            note: survivor 98 (control): ../../var/cache/pcc-build/src/copy/rtl/pcc_finger_engine.sv:454: u_clkgen.copy_instant stuck at 1 as the condition of 'if (copy_instant) begin', in the logic of g_engine[0].u_engine.ran
   pcc    PASS  ir           2 of 2 items passed, 2649 s
   pcc    PASS  faults       4 of 4 items passed, 153 s
   pcc    PASS  record       17 of 17 items passed, 0 s
   pcc    SIGNOFF PASS pcc: 31 passed; not applicable: frozen, rebuilt, levels
   pcc4   PASS  mutants      3 of 3 items passed, 1406 s
   pcc4   PASS  record       17 of 17 items passed, 0 s
   pcc4   SIGNOFF PASS pcc4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both reports have ``release`` true, setup +0.053 ns and +0.092 ns and
hold +0.031 ns and +0.004 ns, as in the whole runs of the 771b7c8 build.
A first start of the full size's release run was ended by the kernel's
out-of-memory killer, beside the two extra-rule DRC runs, and was started
again once they had ended.
