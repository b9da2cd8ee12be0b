Release 1.0: the release build and its sign-off
===============================================

The release was built once, from a clean clone of commit 9477acd in an
empty folder, with ``build/`` a link to an empty cache folder, following
the README's steps in order. Every step ran with an empty environment
(``env -i``, HOME an empty folder, PATH as installed) and 8 jobs.

.. list-table::
   :header-rows: 1

   * - Step
     - Exit
     - Time
     - Result
   * - ``bash .ci/run`` (``make ci``)
     - 0
     - 1,642 s
     - 11 passed, 0 failed; the flow rebuilt the routed DEF with sha256
       5b896c5d..., the layout of the earlier sign-off runs
   * - ``make signoff``
     - 0
     - 2,058 s
     - layout checks, scan check, reset check, equivalence (exit 0),
       bad-netlist proof (exit 1 at ``hrdata[0]``, as required), then
       SIGNOFF PASS, 30 passed
   * - ``make handoff``
     - 0
     - 389 s
     - views, read-back and manifest (runs/handoff.rst); the layout checks
       were not run again, since ``make signoff`` had recorded them for
       this DEF
   * - ``make handoff-bad``
     - 0
     - 8 s
     - all four bad inputs rejected
   * - ``make release``
     - 0
     - 2,047 s
     - SIGNOFF PASS with the release bars, 30 passed
   * - ``make picture``
     - 0
     - 15 s
     - ``build/flow/pcc_final.png``, committed as ``doc/layout.png``

Release run
-----------

The release run's lines, as printed (long lines cut at 220 characters)::

   signoff run signoff/pcc.toml --release --out build/signoff/release -j 8
   signoff 1.6d: pcc (block, ihp-sg13g2); logs in /var/cache/pcc-rel/signoff/release
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  bench        16 of 16 items passed, 51 s
   PASS  structure    7 of 7 items passed, 75 s
           note: unread inputs that are listed: 1
   PASS  placement    3 of 3 items passed, 98 s
   PASS  antenna      1 of 1 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 237 s
           note: 11 points in constant functions, or in code that constants switch off, are not counted
   PASS  crossings    8 of 8 items passed, 258 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/hresetn
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 296 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  grid         7 of 7 items passed, 351 s
   PASS  parasitics   3 of 3 items passed, 475 s
   PASS  electrical   19 of 19 items passed, 475 s
           note: 768 listed macro pins are held to the SDC's limits in place of their own
   PASS  slack        39 of 39 items passed, 484 s
   PASS  corners      12 of 12 items passed, 485 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  macros       11 of 11 items passed, 535 s
   PASS  exceptions   3 of 3 items passed, 830 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/pcc_func.sdc:67
   PASS  constrained  19 of 19 items passed, 830 s
           note: timed by set_max_delay alone, with no port budget: hresetn, rst_n
   PASS  clocks       19 of 19 items passed, 831 s
   PASS  sdc          24 of 24 items passed, 831 s
   PASS  rtl          7 of 7 items passed, 908 s
           note: compared only with scan_en = 0, scan_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 2054 of 64832 compare points rest on 20000 random cycles (g_engine[0].u_engine.e18_derotate_high[10], g_engine[0].u_engine.e18_derotate_high[11], g_engine[0].u_engine.e18_derotate_high[12]
   PASS  power        5 of 5 items passed, 1095 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  lvs          11 of 11 items passed, 1596 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
   PASS  routing      6 of 6 items passed, 1600 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 1687 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  gatesim      22 of 22 items passed, 1738 s
   PASS  mutants      4 of 4 items passed, 1858 s
           note: no mutant inside pcc_clock_gate: the kit's clock gate model orders the gated clock after its source clock, which the registers on both sides of a gated domain rely on in simulation
           note: no mutant inside pcc_delay_line: Yosys writes the packer's word[2*slot +: 2] as a part-select with a negative base, which Verilator reads unshifted (SELRANGE warning), so every slot but 0 packs as 00 and th
           note: survivor 7 (all): rtl/pcc_clock_mux.sv:10: u_clkgen.u_core_mux.select stuck at 0 at pin S of u_reset.u_core_bypass.u_cell
           note: survivor 12 (all): rtl/pcc_sram_64x64.sv:18: g_engine[0].u_engine.u_table_late.write stuck at 0 in '!write', in the logic of g_engine[0].u_engine.u_table_late.read_data
           note: survivor 31 (all): rtl/pcc_finger_engine.sv:679: g_engine[1].u_engine.buffer_valid is never reset
           note: survivor 94 (control): rtl/pcc_finger_engine.sv:1464: the case match for 'if (held_write) begin' inverted, in the logic of g_engine[0].u_engine.bus_error
           note: survivor 100 (control): rtl/pcc_despreader_bank.sv:37: u_despreader.sample_valid stuck at 1
   PASS  ir           2 of 2 items passed, 2033 s
           note: static, with ideal supplies: VDD at the 52 points of power.sources; VSS at the 52 points of power.sources
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
           note: the design's goal.claimed (4.0) is not judged; this run gives 4
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles_per_sample=4 synth_cells=1.2182e+05 die_area_um2=6.0867e+06 core_area_um2=5.7756e+06 cell_area_um2=2.43e+06 wire_length_um=8.8391e+06 power_mw=228.63 period_ns=6.45 setup_slack_ns=0.018315 hold_slac
   SIGNOFF PASS pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``build/signoff/release/report.json`` has ``"verdict": "PASS"``,
``"release": true`` and an empty ``not_run``. The whole run of ``make
signoff`` on the same layout gave the same 30 passes and the same figures
(setup +0.018315 ns, hold +0.075108 ns, IR drop 0.894%, power 228.63 mW,
utilization 62.91%).

What the notes leave open
~~~~~~~~~~~~~~~~~~~~~~~~~

- drc: the kit's extra rules were not run, and metal density was not
  checked. The stricter antenna deck was not run either.
- mutants: five survivors are listed. Survivor 7 (the core reset bypass
  select in scan mode) has no test; the others are caught or argued in
  runs/mutants-and-equivalence.rst.
- rtl: 2,054 of 64,832 compare points rest on random cycles, not on a proof.
- exceptions: the one multicycle path (``fe_strobe``) needs the project's
  own evidence. The bench toggles the strobe at a random time 6.8 to
  10.2 ns after each sample edge and fails on any clk_div4 cycle that is
  stretched with no strobe move, which a strobe taken at the first core
  edge would cause (tb/README.rst, checks that are always on).

Rehearsal: what a new user needed
---------------------------------

The clean clone was driven by the README alone. What it needed and the
README did not name, and what changed:

- The order of ``make signoff`` and ``make handoff``: ``make handoff``
  stops unless a sign-off run judged the same DEF and GDS. The README
  names the order (commit 9477acd, before the rehearsal).
- The layout picture: the README named no target for it, and a target
  given as a path (``make build/flow/pcc_final.png``) is not found, since
  the build folder is named by its absolute path. The README now names
  ``make picture``.
- ``$FLOW_HOME`` (OpenROAD-flow-scripts), OpenROAD's ``sta``, which the
  read-back uses, and ImageMagick's ``convert``, which the picture uses:
  the README now names them with their defaults.
- The integration notes' pin table: ``make pin-table`` writes it from the
  hand-off abstract. It was added after the rehearsal's commit; its output
  from the release build's ``pcc.lef`` equals the committed table.

Nothing else needed a file, variable or folder that the README does not
name. The sign-off command compares the lock itself, as it does in CI.
