Mutants of release 1.1
======================

Delay line in the draw
----------------------

Release 1.0 simulated the delay line as written in the mutant check, because
the check's reading of ``word[2*slot +: 2]`` failed the workload run with no
mutant on (runs/mutants-and-equivalence.rst). Commit 280aad3 writes the
packer's slot write as a loop that compares the slot with each index and the
output select as a shift, and commit 1513f88 writes the select as a loop
over the slots too (runs/rtl-freeze.rst). The ``[[mutants.keep]]`` entry of
the delay line is removed, and the clock gate's stays.

The first run without the entry used the RTL of 280aad3 and the bench of
release 1.0::

   signoff run signoff/pcc.toml --only bench,mutants --out build/signoff/h1-base -j 4

   PASS  bench        16 of 16 items passed, 63 s
   PASS  mutants      3 of 3 items passed, 515 s

Every bench run passes on the delay line as the check reads it, so both
readers now agree and no ``tool:`` row is needed. Without the keep entry
the draw moved, and mutants are numbered anew. The buffer-valid mutant of
the release run (31) is no longer drawn, and the delay line adds one
survivor, 103. The last run used the RTL of 1513f88, the bench with the
tests below and the start-guard run (runs/start-guard.rst)::

   signoff run signoff/pcc.toml --only design,bench,coverage,mutants --out build/signoff/h1-mutants -j 4

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  mutants      3 of 3 items passed, 565 s
         note: survivor 13 (all): rtl/pcc_sram_64x64.sv:18: g_engine[0].u_engine.u_table_late.write stuck at 0 in '!write', in the logic of g_engine[0].u_engine.u_table_late.read_data
         note: survivor 94 (control): rtl/pcc_finger_engine.sv:1464: the case match for 'if (held_write) begin' inverted, in the logic of g_engine[0].u_engine.bus_error
         note: survivor 100 (control): rtl/pcc_despreader_bank.sv:37: u_despreader.sample_valid stuck at 1

The twelve runs take 5.8 s together.

.. list-table::
   :header-rows: 1

   * - Number
     - Mutant
     - h1-base
     - h1-mutants
   * - 8
     - core reset bypass select held at func (7 in release 1.0)
     - survived
     - caught by ``+test=start_guard``
   * - 13
     - table write with its read enable high, a write-through (12 in
       release 1.0)
     - survived
     - survived, see below
   * - 94
     - BUS_MEMORY match of the engine's error answer inverted
     - survived
     - survived, equivalent (verification guide, section Mutants)
   * - 100
     - despreader bank sample valid held high
     - survived
     - survived, equivalent
   * - 103
     - delay line: ``read_valid_c`` held at 1 where finger 7's
       ``fetch_data`` is loaded
     - survived
     - caught by ``+test=case +case=relock,fetch``

Survivor 103
------------

With the mutant, the delay line writes its selected symbol into finger 7's
answer register in every cycle in which the last read went to finger 7,
not only when a read completes. The fetch arbiter rests on the finger after
the last one served, so the register is overwritten while the delay line is
idle. A running finger takes its answer in the next E2 pass, before that
happens, so the workload runs cannot see it.

The specification lets a finger see an answer much later. A finger whose
enable is cleared keeps its state, and a fetch cannot be withdrawn, so when
a finger stops just after its code phase has entered a new symbol, its
request for the next symbol is answered while it is stopped. When it is
started again on that same symbol, it keeps that answer. The stopped-fetch
case (``tb/make_fetch_case.py``, ``tests/cases/fetch``) does this four
times with fingers 3 and 7, whose delays place their symbol boundary four
and three samples before a window start, while the other fingers keep
reading words more than 32 symbols away. The bench's case run now takes a
list, and the stopped-fetch case follows the relock case in the same run,
so the number of runs stays at twelve. With mutant 103 on::

   BENCH FAIL 1038972.4 ns case: sample 18535 residual expected i 22 q -151, got i 23 q -151
   BENCH FAIL 272 checks failed

A first draft of the case stopped the whole of engine 1, which left the
resting arbiter on finger 4, and it passed with the mutant on.

Survivors argued equivalent
---------------------------

The buffer-valid mutant is not in this draw. Its case is now a test in
``+test=resets``: ``rst_n`` alone in the middle of the workload, with the
own fingers running and the bus idle, then a restart from sample 0 checked
against the model. With the mutant on in the mutated design of an earlier
run that drew it (its number 31 there), the run still passes. A finger
runs only from a start, whose E2 pass clears both valid bits.

The write-through mutant (13) is met by new transfers in ``+test=ahb``. In
every table of every engine, a write of one half of a row is followed at
once by reads of both halves, then the same is done for the other half. The
interface has one port to the tables, so this is as close as a write and a
read of one row can come. Both ``+test=ahb`` runs pass with the mutant on,
because each read performs its own memory read before it answers, and the
mutant stays a survivor.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - release 1.0, delay line kept
     - 27 of 30 (90%), 2 equivalent
     - 18 of 20 (90%), 2 equivalent
   * - h1-base, delay line in the draw, bench of release 1.0
     - 28 of 30 (93.3%), 2 equivalent
     - 17 of 20 (85%), 2 equivalent
   * - h1-mutants, with the new tests
     - 29 of 30 (96.7%), 2 equivalent
     - 18 of 20 (90%), 2 equivalent

The same run gives 99.73% of lines and 99.42% of branches covered. The
gate-level simulation of the new bench on the synthesized and the release
netlists (``--only gatesim``, ``build/signoff/h1-gatesim``) passes::

   PASS  gatesim      24 of 24 items passed, 1069 s

Not checked
-----------

The mutants were drawn and judged on the RTL alone. The buffer-valid and
write-through mutants were not proved equivalent with the equivalence tool,
and the buffer-valid test was checked against the mutant only by hand, in
a build outside the project's targets.
