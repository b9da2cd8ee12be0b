Release 1.1: the release build and its sign-off
===============================================

Release 1.1 was built once, from a clean clone of commit 0c1ecc3 in an
empty folder, with ``build/`` a link to an empty cache folder, in the
order that the acceptance review of release 1.0 asked for: ``make
signoff`` first and alone, then ``make handoff``, ``make handoff-bad`` and
``make release``. Every step ran with an empty environment (``env -i``,
HOME an empty folder, PATH as installed) and 8 jobs.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
     - Result
   * - ``make signoff``
     - 0
     - 2,783 s
     - the flow rebuilt the routed DEF with sha256 5b896c5d..., the layout
       of release 1.0; layout checks, scan check, reset check, equivalence
       of the routed netlist (exit 0 in 26 s), both bad netlists rejected
       (exit 1 at ``hrdata[0]`` and at ``hreadyout``), then SIGNOFF PASS,
       30 passed
   * - ``make handoff``
     - 0
     - 1,635 s
     - views, self-contained SDCs, read-back with six listed misses, and
       the manifest (runs/handoff.rst)
   * - ``make handoff-bad``
     - 0
     - 145 s
     - all five bad inputs rejected
   * - ``make release``
     - 0
     - 2,223 s
     - SIGNOFF PASS with the release bars, 30 passed
   * - ``make picture``
     - 0
     - 17 s
     - ``build/flow/pcc_final.png``, committed as ``doc/layout.png``

The GDS of this build has the checksum 605021bf... with its dates blanked
(``scripts/gds_checksum.py``), the same as release 1.0's and as the GDS on
which the strict antenna deck and the kit's extra DRC rules ran
(runs/antenna-strict.rst, runs/drc-extra-rules.rst). ``make release``
overlapped with a CI run and the strict antenna deck, so its time is
longer than release 1.0's.

The own checks of ``make signoff``::

   layout checks: all passed
   scan check: PASS, all 16 chains shift through their layout length
   reset check: PASS, RTL rtl/files.f and netlist build/checks/layout/pcc_final.v
   equiv-bad: PASS, /var/cache/pcc-rel11/equiv/bad/invert_port.v rejected at hrdata[0]
   equiv-bad: PASS, /var/cache/pcc-rel11/equiv/bad/change_next_state.v rejected at hreadyout
   SIGNOFF PASS pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release run
-----------

The release run's lines, as printed (long lines cut at 220 characters)::

   signoff run signoff/pcc.toml --release --out build/signoff/release -j 8
   signoff 1.6d: pcc (block, ihp-sg13g2); logs in /var/cache/pcc-rel11/signoff/release
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  bench        17 of 17 items passed, 53 s
   PASS  structure    7 of 7 items passed, 79 s
           note: unread inputs that are listed: 1
   PASS  placement    3 of 3 items passed, 108 s
   PASS  antenna      1 of 1 items passed, 189 s
   PASS  coverage     3 of 3 items passed, 250 s
           note: 11 points in constant functions, or in code that constants switch off, are not counted
   PASS  crossings    8 of 8 items passed, 266 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/hresetn
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 363 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  parasitics   3 of 3 items passed, 563 s
   PASS  electrical   19 of 19 items passed, 564 s
           note: 768 listed macro pins are held to the SDC's limits in place of their own
   PASS  corners      12 of 12 items passed, 633 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        39 of 39 items passed, 634 s
   PASS  macros       11 of 11 items passed, 798 s
   PASS  power        5 of 5 items passed, 1023 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  rtl          7 of 7 items passed, 1096 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 2048 of 64832 compare points rest on 20000 random cycles (g_engine[0].u_engine.e18_derotate_high[10], g_engine[0].u_engine.e18_derotate_high[11], g_engine[0].u_engine.e18_derotate_high[12]
   PASS  exceptions   3 of 3 items passed, 1134 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/pcc_func.sdc:67
   PASS  clocks       19 of 19 items passed, 1134 s
   PASS  constrained  19 of 19 items passed, 1135 s
           note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
   PASS  sdc          24 of 24 items passed, 1135 s
   PASS  routing      6 of 6 items passed, 1735 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          11 of 11 items passed, 1787 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 2020 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed, 2064 s
           note: static, with ideal supplies: VDD at the 52 points of power.sources; VSS at the 52 points of power.sources
   PASS  gatesim      24 of 24 items passed, 2097 s
   PASS  mutants      3 of 3 items passed, 2209 s
           note: no mutant inside pcc_clock_gate: the kit's clock gate model orders the gated clock after its source clock, which the registers on both sides of a gated domain rely on in simulation
           note: survivor 13 (all): rtl/pcc_sram_64x64.sv:18: g_engine[0].u_engine.u_table_late.write stuck at 0 in '!write', in the logic of g_engine[0].u_engine.u_table_late.read_data
           note: survivor 94 (control): rtl/pcc_finger_engine.sv:1464: the case match for 'if (held_write) begin' inverted, in the logic of g_engine[0].u_engine.bus_error
           note: survivor 100 (control): rtl/pcc_despreader_bank.sv:37: u_despreader.sample_valid stuck at 1
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
           note: the design's goal.claimed (4.0) is not judged; this run gives 4
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_sample=4 synth_cells=1.2182e+05 die_area_um2=6.0867e+06 core_area_um2=5.7756e+06 cell_area_um2=2.43e+06 wire_length_um=8.8391e+06 power_mw=228.63 period_ns=6.45 setup_slack_ns=0.018315 hold_slac
   SIGNOFF PASS pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``build/signoff/release/report.json`` has ``"verdict": "PASS"``,
``"release": true`` and an empty ``not_run``. The whole run of ``make
signoff`` gave the same 30 passes and the same figures: setup +0.018315 ns
(shift +0.427654 ns), hold +0.075108 ns, IR drop 0.894% (10.7 mV), power
228.63 mW, utilization 62.91%, coverage 99.73% of lines and 99.42% of
branches, mutants 96.7% and 90% of control.

What the notes leave open
~~~~~~~~~~~~~~~~~~~~~~~~~

- drc: the release run leaves the kit's extra rules out at this size. They
  ran on the same GDS content with ``make drc-extra`` and found nothing
  (runs/drc-extra-rules.rst). Density was not checked, because the block
  has no fill.
- mutants: three survivors. 94 and 100 were checked beside every bench
  run, and 13 stays argued equivalent (runs/mutants-1.1.rst). The delay
  line is in the draw, and only the clock gate is kept out.
- rtl: 2,048 of 64,832 compare points rest on random cycles, not on a
  proof (2,054 in release 1.0).
- exceptions: the one multicycle path (``fe_strobe``) rests on the
  bench's strobe check, as in release 1.0 (tb/README.rst).

CI
--

``bash .ci/run`` on a clean clone of commit 28b7209, with an empty HOME
and the lock folder beside it, gave 11 passed, 0 failed in 2,468 s, and its
flow rebuilt the same routed DEF. Its flow step is ``make own-checks``,
which reached the equivalence step in one make from the empty build
folder. Commits after 28b7209 change only documents, records and logs
kept with the tools.
