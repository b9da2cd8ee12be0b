Release 1.3: the release build and its sign-off
===============================================

Release 1.3 was built once, from a clean clone of commit 146ce59 in an
empty folder, with ``build/`` a link to an empty cache folder, in the
order of the README: ``make signoff``, ``make handoff``, ``make
handoff-bad`` and ``make release``, each alone and after the one before
had ended, all on commit 146ce59. Every step ran with an empty
environment (``env -i``, HOME an empty folder, PATH as installed), with
make's default of one job (the tools and the sign-off command take 8
threads). ``make signoff`` ran beside a CI run of the same commit on
another clone for its first 75 minutes.

The clone had no copy of the locked limits beside it while ``make
signoff`` ran, so the sign-off command's ``lock`` check found no copy to
compare with ("nothing was compared") at every level and counted as not
applicable. The copy was put beside the clone before ``make release``,
whose runs compared the lock at all three levels (below). The whole runs
of ``make signoff`` therefore count one check fewer than the release runs.

A first start of ``make signoff`` with ``make -j 8`` on commit f16fcef
stopped at once: the own checks' netlist step ran before the flow had
written its DEF ("checks: no layout ...; FAIL"), since make does not order
the two. It ran again with one make job, as the README gives it, and was
then stopped after 14 minutes so that the build could start on commit
146ce59, which adds the scan-chain description to the hand-off. Neither
start is part of the build below.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
     - Result
   * - ``make signoff``
     - 0
     - 6,322 s
     - the flow rebuilt release 1.1's routed DEF (sha256 5b896c5d...), the
       ECO layout (772a24f4...) and pcc4's closed layout (aec89cc4...);
       ``sha256sum -c`` confirmed both released DEFs; the own checks of
       all three layouts passed; SIGNOFF PASS at ``pcc`` (29 passed),
       ``pcc_eco1`` (31) and ``pcc4`` (29), ``lock`` not applicable
   * - ``make handoff``
     - 0
     - 1,980 s
     - views of the ECO layout in ``build/handoff`` and of pcc4 in
       ``build/pcc4/handoff``, each with its scan-chain description, its
       read-back with the listed misses (six and three) and its manifest,
       which names commit 146ce59 with no uncommitted change and the
       level's sign-off run on the same DEF and GDS
   * - ``make handoff-bad``
     - 0
     - 182 s
     - each level's seven bad inputs rejected, among them the other
       level's abstract and a scan check's table with chain 5 one flop
       longer
   * - ``make release``
     - 0
     - 4,722 s
     - SIGNOFF PASS with the release bars at ``pcc`` (30 passed; not
       applicable: frozen, rebuilt, levels, faults), ``pcc_eco1`` (32;
       rebuilt, levels) and ``pcc4`` (30; frozen, rebuilt, levels,
       faults), the lock compared and passed at each, ``release`` true
       and nothing not run in any report

The build folder held 36 GB at the end.

Checksums of every level
------------------------

The routed DEFs (sha256 of the file) and GDS files (sha256 of the records
with their dates blanked, ``scripts/gds_checksum.py``) of the release
build, each equal to the value the level was signed off with before:

.. list-table::
   :header-rows: 1

   * - Level
     - Layout
     - DEF sha256
     - GDS sha256, dates blanked
   * - ``pcc``
     - release 1.1, ``build/flow``
     - 5b896c5de55fa669c463026e3041c66d489ffc670e0c12a53493997592074332
     - 605021bf618c8df8bef0ba5f6b738601a06b2cba0599b62895b7f7baf279d237
   * - ``pcc_eco1``
     - ECO 1, ``build/eco1/flow``, handed off
     - 772a24f41cbfc2eb7de77a894441fda723907c1e541ae58a32022a3d39938824
     - be1a6153244d39bfba329e58cb2123297759f349dfe90215b72beabaaf26a213
   * - ``pcc4``
     - derivative, ``build/pcc4/flow``, handed off
     - aec89cc4b9339ec0c26e1b25371260c4f848138fe5ed094a9a87baa6e99881e0
     - 6d4a761d51518e2184278ffa87ff046e8f7552017146f5f5fbdbd23c3578b657

Own checks
----------

The own checks of ``make signoff``, as printed, with the proofs' result
lines, which name the equivalence tool, given in words::

   utilization: pass  utilization 62.91% of the core, limit 63.0%
   layout checks: all passed
   scan check: PASS, all 16 chains shift through their layout length
   reset check: PASS, RTL rtl/files.f and netlist build/checks/layout/pcc_final.v
   (equivalence proof of release 1.1's routed netlist: exit 0 after 19 s)
   equiv-bad: PASS, invert_port change_next_state rejected
   eco1 record: 51 new cells on 407 sites, 216 filler cells taken out, 13 put back, 115 nets routed
   eco1 record: PASS
   utilization: pass  utilization 62.92% of the core, limit 63.0%
   layout checks: all passed
   scan check: PASS, all 16 chains shift through their layout length
   reset check: PASS, RTL build/eco1/src/rtl/files.f and netlist build/eco1/checks/layout/pcc_final.v
   (equivalence proof of the ECO's routed netlist: exit 0 after 223 s)
   equiv-bad: PASS, invert_port change_next_state rejected
   utilization: pass  utilization 62.68% of the core, limit 63.0%, floor 62.5%
   layout checks: all passed
   scan check: PASS, all 16 chains shift through their layout length
   reset check: PASS, RTL build/pcc4/src/rtl/files.f and netlist build/pcc4/checks/layout/pcc_final.v
   (equivalence proof of pcc4's routed netlist: exit 0 after 12 s)
   equiv-bad: PASS, invert_port change_next_state rejected
   SIGNOFF PASS pcc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pcc_eco1: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS pcc4: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: SIGNOFF PASS at pcc pcc_eco1 pcc4

The sign-off figures of the three whole runs (``figures:`` lines, cut)::

   pcc       synth_cells=1.2182e+05 power_mw=228.63 setup_slack_ns=0.018315 hold_slack_ns=0.075108
   pcc_eco1  synth_cells=1.2179e+05 power_mw=228.67 setup_slack_ns=0.017825 hold_slack_ns=0.075227
   pcc4      synth_cells=62949 power_mw=123.47 setup_slack_ns=0.12126 hold_slack_ns=0.054504

Each level's ``record`` check compared its figures with ``runs/signoff.csv``
and passed (17 of 17 items).

Scan-chain descriptions
-----------------------

``make handoff`` wrote ``pcc_scan_chains.txt`` for both handed-off levels
and checked each chain's length and end flops against the scan check of
the same layout in this build. The columns are chain, scan-in, scan-out,
length, the shift clock and edge with its count of flops, and the clock
and edge in func with its count (end flops cut here).

``pcc_eco1`` (``build/handoff/pcc_scan_chains.txt``)::

   0   scan_in[0]   scan_out[0]   114   scan_clk/rise:114   hclk/rise:114
   1   scan_in[1]   scan_out[1]   1048  scan_clk/rise:1048  clk_div2/rise:1048
   2   scan_in[2]   scan_out[2]   1049  scan_clk/rise:1049  clk_div2/rise:1049
   3   scan_in[3]   scan_out[3]   797   scan_clk/rise:797   clk_div4/rise:797
   4   scan_in[4]   scan_out[4]   1453  scan_clk/rise:1453  clk_core/rise:1453
   5   scan_in[5]   scan_out[5]   1454  scan_clk/rise:1454  clk_core/rise:1454
   6   scan_in[6]   scan_out[6]   1454  scan_clk/rise:1454  clk_core/rise:1454
   7   scan_in[7]   scan_out[7]   1454  scan_clk/rise:1454  clk_core/rise:1454
   8   scan_in[8]   scan_out[8]   1453  scan_clk/rise:1453  clk_core/rise:1453
   9   scan_in[9]   scan_out[9]   1455  scan_clk/rise:1455  clk_core/rise:1455
   10  scan_in[10]  scan_out[10]  1454  scan_clk/rise:1454  clk_core/rise:1454
   11  scan_in[11]  scan_out[11]  1454  scan_clk/rise:1454  clk_core/rise:1454
   12  scan_in[12]  scan_out[12]  1453  scan_clk/rise:1453  clk_core/rise:1453
   13  scan_in[13]  scan_out[13]  1454  scan_clk/rise:1454  clk_core/rise:1454
   14  scan_in[14]  scan_out[14]  1454  scan_clk/rise:1454  clk_core/rise:1454
   15  scan_in[15]  scan_out[15]  1454  scan_clk/rise:1454  clk_core/rise:1454

``pcc4`` (``build/pcc4/handoff/pcc_scan_chains.txt``)::

   0   scan_in[0]   scan_out[0]   114  scan_clk/rise:114  hclk/rise:114
   1   scan_in[1]   scan_out[1]   567  scan_clk/rise:567  clk_div2/rise:567
   2   scan_in[2]   scan_out[2]   568  scan_clk/rise:568  clk_div2/rise:568
   3   scan_in[3]   scan_out[3]   709  scan_clk/rise:709  clk_div4/rise:709
   4   scan_in[4]   scan_out[4]   742  scan_clk/rise:742  clk_core/rise:742
   5   scan_in[5]   scan_out[5]   742  scan_clk/rise:742  clk_core/rise:742
   6   scan_in[6]   scan_out[6]   742  scan_clk/rise:742  clk_core/rise:742
   7   scan_in[7]   scan_out[7]   743  scan_clk/rise:743  clk_core/rise:743
   8   scan_in[8]   scan_out[8]   742  scan_clk/rise:742  clk_core/rise:742
   9   scan_in[9]   scan_out[9]   742  scan_clk/rise:742  clk_core/rise:742
   10  scan_in[10]  scan_out[10]  742  scan_clk/rise:742  clk_core/rise:742
   11  scan_in[11]  scan_out[11]  743  scan_clk/rise:743  clk_core/rise:743
   12  scan_in[12]  scan_out[12]  742  scan_clk/rise:742  clk_core/rise:742
   13  scan_in[13]  scan_out[13]  742  scan_clk/rise:742  clk_core/rise:742
   14  scan_in[14]  scan_out[14]  742  scan_clk/rise:742  clk_core/rise:742
   15  scan_in[15]  scan_out[15]  743  scan_clk/rise:743  clk_core/rise:743

Whole run of level ``pcc4``
---------------------------

The pcc4 run's lines in ``make signoff``, as printed (long lines cut at
220 characters, and the lock line's folder name left out)::

   signoff 1.6d: pcc4 (block, ihp-sg13g2); logs in /var/cache/pcc-rel13/build/signoff/pcc4
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no copy of the locked limits, so nothing was compared
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 11 s
           note: the design has 59942 of the 134000 cells planned
   PASS  structure    7 of 7 items passed, 35 s
           note: unread inputs that are listed: 1
   PASS  placement    3 of 3 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 102 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  antenna      1 of 1 items passed, 102 s
   PASS  bench        17 of 17 items passed, 115 s
   PASS  crossings    8 of 8 items passed, 119 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/hresetn
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 125 s
   PASS  parasitics   3 of 3 items passed, 233 s
   PASS  electrical   19 of 19 items passed, 233 s
           note: 576 listed macro pins are held to the SDC's limits in place of their own
   PASS  corners      12 of 12 items passed, 234 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        39 of 39 items passed, 234 s
   PASS  coverage     3 of 3 items passed, 235 s
           note: 12 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       11 of 11 items passed, 337 s
   PASS  constrained  19 of 19 items passed, 438 s
           note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
   PASS  clocks       19 of 19 items passed, 438 s
   PASS  exceptions   3 of 3 items passed, 439 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/pcc_func.sdc:67
   PASS  sdc          24 of 24 items passed, 439 s
   PASS  routing      6 of 6 items passed, 498 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        5 of 5 items passed, 559 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  lvs          11 of 11 items passed, 669 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 841 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed, 843 s
           note: static, with ideal supplies: VDD at the 42 points of power.sources; VSS at the 42 points of power.sources
   PASS  gatesim      24 of 24 items passed, 861 s
   PASS  rtl          7 of 7 items passed, 880 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 1023 of 35234 compare points rest on 20000 random cycles (g_engine[0].u_engine.e18_derotate_high[10], g_engine[0].u_engine.e18_derotate_high[11], g_engine[0].u_engine.e18_derotate_high[12]
   PASS  mutants      3 of 3 items passed, 928 s
           note: no mutant inside pcc_clock_gate: the kit's clock gate model orders the gated clock after its source clock, which the registers on both sides of a gated domain rely on in simulation
           note: survivor 5 (all): ../build/pcc4/src/rtl/pcc_despreader_bank.sv:170: 'tap == 2'd2' inverted, in the logic of u_despreader.g_unit[0].u_unit.taken
           note: survivor 13 (all): ../build/pcc4/src/rtl/pcc_sram_64x64.sv:18: g_engine[0].u_engine.u_table_late.write stuck at 0 in '!write', in the logic of g_engine[0].u_engine.u_table_late.read_data
           note: survivor 92 (control): ../build/pcc4/src/rtl/pcc_finger_engine.sv:1464: the case match for 'if (held_write) begin' inverted, in the logic of g_engine[0].u_engine.bus_error
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
           note: the design's goal.claimed (4.0) is not judged; this run gives 4
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_sample=4 synth_cells=62949 die_area_um2=3.9717e+06 core_area_um2=3.725e+06 cell_area_um2=1.2828e+06 wire_length_um=5.1224e+06 power_mw=123.47 period_ns=6.45 setup_slack_ns=0.12126 hold_slack_ns=
   SIGNOFF PASS pcc4: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release run of level ``pcc4``
-----------------------------

The pcc4 run's check lines in ``make release``, as printed, without the
notes. Its notes are those of the whole run above but one: the drc note
reads "the kit's extra rules were not run: this is a release of over
10,000 cells"::

   signoff 1.6d: pcc4 (block, ihp-sg13g2); logs in /var/cache/pcc-rel13/build/signoff/release-pcc4
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  placement    3 of 3 items passed, 50 s
   PASS  antenna      1 of 1 items passed, 85 s
   PASS  bench        17 of 17 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  grid         7 of 7 items passed, 113 s
   PASS  parasitics   3 of 3 items passed, 177 s
   PASS  electrical   19 of 19 items passed, 179 s
   PASS  crossings    8 of 8 items passed, 181 s
   PASS  corners      12 of 12 items passed, 182 s
   PASS  slack        39 of 39 items passed, 182 s
   PASS  coverage     3 of 3 items passed, 250 s
   PASS  exceptions   3 of 3 items passed, 387 s
   PASS  constrained  19 of 19 items passed, 388 s
   PASS  clocks       19 of 19 items passed, 388 s
   PASS  sdc          24 of 24 items passed, 388 s
   PASS  routing      6 of 6 items passed, 490 s
   PASS  power        5 of 5 items passed, 621 s
   PASS  macros       11 of 11 items passed, 679 s
   PASS  rtl          7 of 7 items passed, 801 s
   PASS  lvs          11 of 11 items passed, 825 s
   PASS  gatesim      24 of 24 items passed, 877 s
   PASS  ir           2 of 2 items passed, 932 s
   PASS  drc          3 of 3 items passed, 975 s
   PASS  mutants      3 of 3 items passed, 984 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pcc4: 30 passed; not applicable: frozen, rebuilt, levels, faults

What was not run
----------------

- The lock comparison in ``make signoff``: no copy of the locked limits
  stood beside the clone in that step. The release runs compared it.
- The strict antenna deck and the kit's extra DRC rules were not run in
  this build. They ran in the working build on GDS of the same content:
  pcc4's (6d4a761d..., 0 markers each, runs/pcc4-closure.rst), the ECO
  layout's (be1a6153..., runs/antenna-strict.rst,
  runs/drc-extra-rules.rst) and release 1.1's.
- The comparison of port timing with release 1.1 (``make
  port-timing-change``) was not run in this build.
- The density rules, gate-level simulation with delays, timing of the
  capture mode, ATPG, and the equivalence case that ends without an
  answer (``EQUIV_BAD_CASE=change_gate``), as in release 1.2.
