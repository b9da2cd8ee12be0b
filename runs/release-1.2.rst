Release 1.2: the release build and its sign-off
===============================================

Release 1.2 was built once, from a clean clone in an empty folder, with
``build/`` a link to an empty cache folder, in the order of the release:
``make signoff`` first and alone, then ``make handoff``, ``make
handoff-bad`` and ``make release``. Every step ran with an empty
environment (``env -i``, HOME an empty folder, PATH as installed) and 8
jobs. ``make signoff`` ran on commit 6ed7c1f. The clone then moved to
commit e2530c9 for the later steps. Between the two, the hand-off manifest
learnt to match a sign-off run's inputs by real path (level ``pcc_eco1``
reads two DEFs named ``pcc_final.def``), the testbench guide inside the
testbench patch changed, and make targets for pictures, the strict antenna
deck on the ECO layout and the port timing comparison were added. No stage
of the layout reran after the move.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
     - Result
   * - ``make signoff``
     - 0
     - 6,648 s
     - the flow rebuilt release 1.1's routed DEF (sha256 5b896c5d...) and
       the ECO stage the ECO layout (DEF 772a24f4..., GDS content
       be1a6153...); the own checks of both layouts passed; SIGNOFF PASS
       at ``pcc`` (30 passed) and at ``pcc_eco1`` (32 passed)
   * - ``make handoff``
     - 0
     - 1,598 s
     - views of the ECO layout, self-contained SDCs, read-back with the six
       listed misses, and the manifest, which names commit e2530c9 and DEF
       sha256 772a24f4... with no uncommitted change (runs/handoff.rst)
   * - ``make handoff-bad``
     - 0
     - 139 s
     - all five bad inputs rejected
   * - ``make release``
     - 0
     - 4,580 s
     - SIGNOFF PASS with the release bars at ``pcc`` (30 passed) and at
       ``pcc_eco1`` (32 passed), ``release`` true and nothing not run in
       either report

``make signoff`` overlapped with a CI run on another clone, and ``make
release`` with ``make handoff`` and a second CI run, so their times are
longer than on a quiet machine.

The own checks of ``make signoff``, as printed, with the proof's result
lines, which name the equivalence tool, given in words::

   layout checks: all passed
   scan check: PASS, all 16 chains shift through their layout length
   reset check: PASS, RTL rtl/files.f and netlist build/checks/layout/pcc_final.v
   (equivalence proof of release 1.1's routed netlist: exit 0 after 27 s)
   equiv-bad: PASS, invert_port change_next_state rejected
   eco1 record: 51 new cells on 407 sites, 216 filler cells taken out, 13 put back, 115 nets routed
   eco1 record: PASS
   layout checks: all passed
   scan check: PASS, all 16 chains shift through their layout length
   reset check: PASS, RTL build/eco1/src/rtl/files.f and netlist build/eco1/checks/layout/pcc_final.v
   (equivalence proof of the ECO's routed netlist: exit 0 after 288 s)
   equiv-bad: PASS, invert_port change_next_state rejected
   SIGNOFF PASS pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pcc_eco1: 32 passed; not applicable: rebuilt, levels
   signoff: SIGNOFF PASS at pcc pcc_eco1

The first ``equiv`` and ``equiv-bad`` lines are release 1.1's layout
against the released RTL, the second the ECO layout against the patched
RTL. The tool's own lines of both proofs are in the build's logs and are
not copied here.

Whole run of level ``pcc_eco1``
-------------------------------

The run's lines in ``make signoff``, as printed (long lines cut at 220
characters)::

   signoff 1.6d: pcc_eco1 (block, ihp-sg13g2); logs in /var/cache/pcc-rel12/signoff/pcc_eco1
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 79 s
           note: unread inputs that are listed: 1
   PASS  bench        17 of 17 items passed, 108 s
   PASS  placement    3 of 3 items passed, 124 s
   PASS  antenna      1 of 1 items passed, 209 s
   PASS  grid         7 of 7 items passed, 240 s
   PASS  crossings    8 of 8 items passed, 316 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/hresetn
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 361 s
           note: 12 points in constant functions, or in code that constants switch off, are not counted
   PASS  equiv        6 of 6 items passed, 420 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  macros       11 of 11 items passed, 624 s
   PASS  parasitics   3 of 3 items passed, 644 s
   PASS  electrical   19 of 19 items passed, 645 s
           note: 768 listed macro pins are held to the SDC's limits in place of their own
   PASS  corners      12 of 12 items passed, 654 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        39 of 39 items passed, 657 s
   PASS  frozen       5 of 5 items passed, 720 s
   PASS  rtl          7 of 7 items passed, 1309 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 2049 of 64835 compare points rest on 20000 random cycles (g_engine[0].u_engine.e18_derotate_high[10], g_engine[0].u_engine.e18_derotate_high[11], g_engine[0].u_engine.e18_derotate_high[12]
   PASS  power        5 of 5 items passed, 1516 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  drc          3 of 3 items passed, 1920 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  gatesim      24 of 24 items passed, 2026 s
   PASS  lvs          11 of 11 items passed, 2041 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
   PASS  routing      6 of 6 items passed, 2170 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  exceptions   3 of 3 items passed, 2175 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/pcc_func.sdc:67
   PASS  clocks       19 of 19 items passed, 2175 s
   PASS  constrained  19 of 19 items passed, 2175 s
           note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
   PASS  sdc          24 of 24 items passed, 2176 s
   PASS  mutants      3 of 3 items passed, 2292 s
           note: no mutant inside pcc_clock_gate: the kit's clock gate model orders the gated clock after its source clock, which the registers on both sides of a gated domain rely on in simulation
           note: survivor 13 (all): ../../../var/cache/pcc-rel12/eco1/src/rtl/pcc_sram_64x64.sv:18: g_engine[0].u_engine.u_table_late.write stuck at 0 in '!write', in the logic of g_engine[0].u_engine.u_table_late.read_data
           note: survivor 94 (control): ../../../var/cache/pcc-rel12/eco1/src/rtl/pcc_finger_engine.sv:1464: the case match for 'if (held_write) begin' inverted, in the logic of g_engine[0].u_engine.bus_error
           note: survivor 100 (control): ../../../var/cache/pcc-rel12/eco1/src/rtl/pcc_despreader_bank.sv:37: u_despreader.sample_valid stuck at 1
   PASS  ir           2 of 2 items passed, 2373 s
           note: static, with ideal supplies: VDD at the 52 points of power.sources; VSS at the 52 points of power.sources
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
           note: the design's goal.claimed (4.0) is not judged; this run gives 4
   PASS  faults       4 of 4 items passed, 140 s
           note: the project is over 3 GB, so its copies lack 130 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_sample=4 synth_cells=1.2179e+05 die_area_um2=6.0867e+06 core_area_um2=5.7756e+06 cell_area_um2=2.4307e+06 wire_length_um=8.8591e+06 power_mw=228.67 period_ns=6.45 setup_slack_ns=0.017825 hold_sl
   SIGNOFF PASS pcc_eco1: 32 passed; not applicable: rebuilt, levels

Release run of level ``pcc_eco1``
---------------------------------

The lines of ``make release`` for level ``pcc_eco1``, as printed (long
lines cut at 220 characters)::

   signoff run signoff/pcc_eco1.toml --release --out build/signoff/release-eco1 -j 8 2>&1 | tee build/signoff/release-eco1.log
   signoff 1.6d: pcc_eco1 (block, ihp-sg13g2); logs in /var/cache/pcc-rel12/signoff/release-eco1
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 75 s
           note: unread inputs that are listed: 1
   PASS  bench        17 of 17 items passed, 137 s
   PASS  placement    3 of 3 items passed, 221 s
   PASS  antenna      1 of 1 items passed, 295 s
   PASS  crossings    8 of 8 items passed, 311 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/hresetn
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 393 s
           note: 12 points in constant functions, or in code that constants switch off, are not counted
   PASS  equiv        6 of 6 items passed, 410 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  grid         7 of 7 items passed, 618 s
   PASS  parasitics   3 of 3 items passed, 802 s
   PASS  electrical   19 of 19 items passed, 803 s
           note: 768 listed macro pins are held to the SDC's limits in place of their own
   PASS  corners      12 of 12 items passed, 816 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        39 of 39 items passed, 817 s
   PASS  frozen       5 of 5 items passed, 838 s
   PASS  exceptions   3 of 3 items passed, 1226 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/pcc_func.sdc:67
   PASS  constrained  19 of 19 items passed, 1226 s
           note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
   PASS  clocks       19 of 19 items passed, 1227 s
   PASS  sdc          24 of 24 items passed, 1227 s
   PASS  rtl          7 of 7 items passed, 1280 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 2049 of 64835 compare points rest on 20000 random cycles (g_engine[0].u_engine.e18_derotate_high[10], g_engine[0].u_engine.e18_derotate_high[11], g_engine[0].u_engine.e18_derotate_high[12]
   PASS  power        5 of 5 items passed, 1647 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  macros       11 of 11 items passed, 1743 s
   PASS  lvs          11 of 11 items passed, 1801 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 1994 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  routing      6 of 6 items passed, 2038 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 2102 s
   PASS  mutants      3 of 3 items passed, 2228 s
           note: no mutant inside pcc_clock_gate: the kit's clock gate model orders the gated clock after its source clock, which the registers on both sides of a gated domain rely on in simulation
           note: survivor 13 (all): ../../../var/cache/pcc-rel12/eco1/src/rtl/pcc_sram_64x64.sv:18: g_engine[0].u_engine.u_table_late.write stuck at 0 in '!write', in the logic of g_engine[0].u_engine.u_table_late.read_data
           note: survivor 94 (control): ../../../var/cache/pcc-rel12/eco1/src/rtl/pcc_finger_engine.sv:1464: the case match for 'if (held_write) begin' inverted, in the logic of g_engine[0].u_engine.bus_error
           note: survivor 100 (control): ../../../var/cache/pcc-rel12/eco1/src/rtl/pcc_despreader_bank.sv:37: u_despreader.sample_valid stuck at 1
   PASS  ir           2 of 2 items passed, 2384 s
           note: static, with ideal supplies: VDD at the 52 points of power.sources; VSS at the 52 points of power.sources
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
           note: the design's goal.claimed (4.0) is not judged; this run gives 4
   PASS  faults       4 of 4 items passed, 144 s
           note: the project is over 3 GB, so its copies lack 134 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_sample=4 synth_cells=1.2179e+05 die_area_um2=6.0867e+06 core_area_um2=5.7756e+06 cell_area_um2=2.4307e+06 wire_length_um=8.8591e+06 power_mw=228.67 period_ns=6.45 setup_slack_ns=0.017825 hold_sl
   SIGNOFF PASS pcc_eco1: 32 passed; not applicable: rebuilt, levels

