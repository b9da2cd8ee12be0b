Verification
============

Own checks
----------

Two checks cover what the sign-off command leaves open: the scan chains
of the routed layout and unknown control outputs after reset. You run them
from the repository root. Each prints its progress, ends with a PASS or
FAIL line and exits with a non-zero status on a failure or when a netlist,
a file list or a tool is missing.

.. list-table::
   :header-rows: 1

   * - Command
     - Design
     - Passes when
   * - ``make scan-check``
     - netlist of ``build/flow/pcc_final.def``, mode shift
     - the pattern shifted into every ``scan_in`` leaves the matching
       ``scan_out`` after exactly the length of that chain in the layout
   * - ``make reset-check``
     - RTL of ``rtl/files.f`` and the same netlist, mode func
     - no control output is unknown from the fourth core cycle of reset
       on, ``hreadyout`` is 1 and ``hresp`` 0, and the divided clocks start

Both checks read a copy of the current layout in ``build/checks/layout``
and print the checksum and date of the DEF that they copied, because the
layout can be rebuilt while they run. The scan check traces each chain from
``scan_out`` back to ``scan_in`` in that netlist and expects the same 16
chains that the flow's stitching reports. It then sets scan_mode and
scan_en, holds both resets inactive at their pins and starts every register
from a random value. Each chain is given a walking one, a walking zero and
random bits, 64 more than the longest chain, and the check finds the delay
at which the whole pattern appears at ``scan_out``.

The reset check asserts ``rst_n`` and ``hresetn`` at the start of the run,
while every register is unknown, and releases ``hresetn`` after 12 hclk
cycles and ``rst_n`` after 40 core cycles. After 24 more core cycles
``fe_strobe`` toggles once every 4 core cycles for 400 core cycles, and the
AHB stays idle. res_valid, dsp_valid, hreadyout, hresp, phase_west,
phase_east and scan_out (scan_en is 0) are checked in the middle of every
clk_core and hclk cycle.

You can point either check at another design to see it fail, with
``SCAN_NETLIST``, ``RESET_RTL_LIST`` or ``RESET_NETLIST`` on the make
command line. The scan check still takes its chain lengths from the
layout. The cases in ``tests/cases/scan`` and ``tests/cases/reset`` make
such designs and say what each check must report.

Flat timing across levels
-------------------------

Pcc is one flat level: it has no hardened block and no partition of its
own, and every register, gate and memory is timed together in the
sign-off command's slack check. A script for flat timing across levels
(each level's netlist linked into the top, each SPEF read with ``-path``)
would therefore have nothing to compare, and the project has none. The
sign-off command's ``levels`` check reports not applicable for the same
reason.

Where the block itself becomes a level of a chip, the hand-off read-back
(``make handoff``, runs/handoff.rst) times its netlist, SDC and SPEF flat
and compares 14 port paths at each corner with the same paths through its
timing views. A chip team's own flat timing then reads ``pcc.v`` with
``read_spef -path`` for the block's instance.

Hand-off read-back
------------------

``make handoff`` reads every view back with the tool that consumes it and
fails when a view cannot be read, a check of the abstract fails, a driver
other than an input that reaches no pin has no parasitics, or a port path through a timing view reads more than
0.01 ns better or 0.1 ns worse than flat timing (``scripts/README.rst``,
Hand-off). ``make handoff-bad`` gives each of these checks a spoiled input
that it must reject: a view 0.05 ns optimistic on one port path, a flat
session with a register output unannotated, an abstract without a pin, a sign-off
run of another layout, a hand-off SDC with a spoiled budget, the other
level's abstract, and a scan check's table with one chain a flop longer,
which the check of the scan-chain description must reject. Both
``pcc`` and ``pcc4`` go through these checks, each with its own list of
view misses.

Synthesis warnings
------------------

Every synthesis of the RTL prints four kinds of front-end warning, 322 in
all for the present RTL. The synthesis log shows at
most 20 lines of each kind. The findings file that ``make equiv`` writes
beside its reference (``build/equiv/ref/pcc.findings``) lists all of them
but the SDC line, since the reference reads no constraints. None of these
warnings marks a fault. Each is covered by a timing check, by the test
protocol or by an assertion, as the table gives. The synthesis messages of each
kind are listed with the tools (``tools/logs/synth-warnings.txt``). The timing figures are
those of the sign-off runs of the present layouts (runs/repairs.rst).

.. list-table::
   :header-rows: 1

   * - Warning
     - Count
     - Why it is safe in silicon
     - Run
   * - a read that can pass the end of an array
     - 4
     - the index never leaves the array, which the index assertions check in
       every cycle of every bench run
     - ``tests/cases/index/run.sh``: 12 runs pass with the assertions on,
       and the 4 forced runs fail
   * - a register whose reset lets go at the same change as its
       clock
     - 316
     - recovery and removal of the resets are timed in the functional
       mode; in shift the reset paths are bounded from the pin with no
       removal check, and the resets change only while ``scan_clk`` is
       stopped (Integration notes, section Scan); ``scan_mode``
       changes only with the clocks stopped
     - sign-off, slack; ``make scan-check``
   * - the reset synchronizer's release reaches registers of its
       own clock edge
     - 1
     - the release is a timed recovery and removal path
     - sign-off, slack
   * - ``set_max_capacitance`` on the memory read data pins not applied
     - 1
     - synthesis does not read a limit on macro pins, and the layout's
       repair and the sign-off electrical check apply it
     - sign-off, electrical

Reads past the end of an array
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Simulation gives x for such a read, while the netlist gives some value, and
the equivalence proof takes the reference's x as don't-care. A read out of
range would therefore be compared nowhere. The four reads are:

.. list-table::
   :header-rows: 1

   * - Read
     - Array
     - Index
     - Why it stays in range
   * - ``open[candidate[step]]``, delay line, fetch arbiter
     - FINGERS entries
     - 4 bits
     - ``pointer`` is reset to 0 and set to 0 after the last finger, so
       each candidate, ``pointer + step`` wrapped at FINGERS, is below
       FINGERS
   * - ``bank_data[read_bank_c]``, delay line, output select
     - 6 banks
     - 3 bits
     - the bank is bits 16 to 14 of a symbol number below 98,304
   * - ``result_i`` and ``result_q[select_finger][select_tap]``,
       despreader bank, output registers
     - FINGERS by 3 taps
     - 4 and 2 bits
     - the finger comes from a ready finger, and the tap counts 0, 1, 2

The RTL is not changed for these reads. Instead, ``tb/pcc_tb_index_check.sv``
binds four assertions into the delay line and the despreader bank, one for
each index, which hold it inside its array in every cycle out of reset.
They name signals inside the design, so they cannot run in the sign-off
bench, which also runs on netlists. ``tests/cases/index/run.sh`` builds the
testbench with them, runs every entry of ``tb/runs.txt`` with the
assertions on, and then runs the workload four times more with one index
forced out of range for 12 core cycles at sample 300
(``tests/cases/index/force_index.sv``). Each forced run must fail with the
assertion of its own index. The script ends with ``N passed, M failed``, and
on the RTL of release 1.1 it gave 16 passed, 0 failed, with lines such as::

   PASS  +test=workload +force_index=read_bank (failed as it must)
         [8485000] %Error: pcc_tb_index_check.sv:28: Assertion failed in pcc_tb.dut.u_delay_line.u_index_check.a_read_bank: INDEX CHECK read_bank_c is 6, bank_data has 6 entries

Registers that see their clock and reset change together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 312 lines, 308 name a register whose clock and whose asynchronous
reset both follow from one input:

.. list-table::
   :header-rows: 1

   * - Input
     - Registers
     - Where
   * - clk_core
     - 202
     - the divided domains (delay line, despreader, sample port,
       subtractor) and the engines' gated registers: their clocks are
       clock gates on clk_core, and their resets leave the synchronizers
       on a clk_core or clk_div4 edge
   * - scan_mode
     - 106
     - the ungated clk_core registers and the AHB slave: the root muxes
       switch their clocks, and the bypass muxes switch their resets, on
       ``scan_mode``

The other four are the reset synchronizer's output and the pulse that its
release gives, the clock gate's test pin on ``scan_mode`` and the clock pin
of the delay-line memory.

For the clk_core class, the release of a reset at a clock edge is the
usual synchronous release, whose recovery and removal against the next
edge are timed. The sign-off run of the release build (check slack,
runs/release-1.0.rst) gives a worst recovery slack of +0.018 ns and a worst
removal slack of +1.162 ns at the slow corner in func, both from the
clk_core synchronizer to engine 1's registers, and a worst recovery slack
of +0.428 ns in shift, from the ``rst_n`` pin through the bypass mux. The
same run's gate-level simulation passes every run of the release bench on
the synthesized and the final netlist from three random starts and from
all ones.

For the scan_mode class, ``scan_mode`` is a static mode input. The
constraints hold it at 0 in func and at 1 in shift, and the tester holds it
for the whole test with clk_core and hclk still, as the integration notes
require (Integration notes, section Scan). ``make scan-check``
shifts every chain of the routed netlist in that protocol.

The synchronizer's line names the second stage of the reset synchronizer, whose
output resets registers that are clocked by the same edge that sets it.
Its release is the recovery and removal path above.

Memory pin limits
~~~~~~~~~~~~~~~~~

The memories' Liberty gives their read data pins a capacitance limit that
no wire meets, so both SDCs hold these pins to 0.064 pF, the end of the
memories' delay tables. Synthesis ignores a limit on a macro pin, which is
the constraint line that synthesis reports. The layout's repair and the sign-off electrical check
read it, and the release build's sign-off run finds the worst of these
pins at 40.06 fF at the slow corner.

Mutants
-------

The sign-off mutant check runs the testbench on the design as Yosys reads
it, and every module but the clock gate is in the draw. Release 1.0 kept
the delay line out, because Yosys wrote the packer's ``word[2*slot +: 2]``
as a part-select with a negative base, which Verilator read unshifted, so
the workload run failed there with no mutant on. Release 1.1 writes the
packer's slot write and the output select as loops over the slots, which
both read alike (runs/rtl-freeze.rst and runs/mutants-1.1.rst).

The table answers every mutant that has survived the testbench. The last
run (``--only design,bench,coverage,mutants``, ``build/signoff/h1-mutants``)
caught 29 of 30 mutants over all modules and 18 of 20 in control logic,
against bars of 85% and 70%, and proved two more in each draw equivalent.
A number is that of the mutant in its ``mutants/mutants.csv``. Rows without
a number were answered in earlier draws, and the buffer-valid mutant is
not drawn in this one.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - a table write in a row at a finger register's offset also writes
       F_PHASE
     - ``+test=ahb``: table rows at every finger register offset of each
       engine, then a read-back of every register
   * - symbol buffer valid bits of the neighbouring finger
     - ``+test=case +case=relock,fetch``: fingers restarted two symbols or
       more away while their neighbours run
   * - delay line answer written into finger 7's ``fetch_data`` in cycles
       without an answer (103)
     - ``+test=case +case=relock,fetch``: fingers 3 and 7 stopped while
       they wait for a symbol, and started again on that symbol
   * - BUS_MEMORY match of the engine's error answer inverted (94)
     - equivalent, see below
   * - despreader bank sample valid held high (100)
     - equivalent, see below
   * - symbol buffer valid bits never reset
     - ``+test=resets``: ``rst_n`` alone in the middle of the workload, then
       a restart checked against the model; it passes with the mutant on,
       which is equivalent, see below
   * - table write with its read enable high, a write-through (13)
     - ``+test=ahb``: a table write and reads of both halves of the same row
       in the next transfers; it passes with the mutant on, which stays a
       survivor, see below
   * - core reset bypass select held at func (8)
     - ``+test=start_guard``: in scan capture, writes whose address phase
       ends on scan_clk edge 11 and 12 after ``rst_n`` rises, see below

The engine's error bit is read by the register file only in the cycle in
which the engine's done bit is high, and every answer sets both bits
together. With the BUS_MEMORY match inverted, the error bit is cleared in
BUS_MEMORY for a read as well as for a write, cleared in BUS_IDLE when the
last access was a write, and held in BUS_ANSWER. The answers from
BUS_DECODE and BUS_SELECT are unchanged, and a table write still answers 0
from BUS_MEMORY. A table read reaches BUS_ANSWER only through BUS_MEMORY
and BUS_CAPTURE, so the bit that BUS_ANSWER holds is the 0 written in
BUS_MEMORY. The bit thus differs only between answers, where nothing reads
it.

The despreader bank's sample valid register only qualifies the window
start, which also needs index position 0 in the first of the two cycles of
a residual. The residual index rests at position 127 from reset until the
residual of sample 0 arrives with its valid bit, since the sample port,
the subtractor and the bank leave the same reset together. With the valid
bit low, position 0 is therefore read only in the bank's first clk_div2
cycle after reset. In the RTL of release 1.1 every held setting and every
window copy was still 0 then, so the extra window start copied zeros over
zeros and disabled fingers that were already disabled. The repaired bank's
hold registers have no reset, since they take the copy before window 0,
so this argument holds for release 1.1 only; the mutant is not argued
equivalent for the present RTL.

Both were confirmed in simulation, in a copy of the RTL that computed the
mutant's error bit and the extra window start beside the design. The copy
was built once for the bench of release 1.0 and is not kept in the
repository. Each of the eleven runs of that bench was repeated in it:

.. list-table::
   :header-rows: 1

   * - Run
     - Error bit differs, engine 0 / 1 (cycles)
     - Answers that differ
     - Extra window starts, all with every setting and copy at 0
   * - ``+test=workload``
     - 0 / 0
     - 0
     - 1
   * - ``+test=drift``
     - 0 / 0
     - 0
     - 1
   * - ``+test=restart``
     - 2,171 / 918
     - 0
     - 1
   * - ``+test=resets +seed=3``
     - 0 / 0
     - 0
     - 2
   * - ``+test=sweep +seed=5``
     - 1 / 1
     - 0
     - 37
   * - ``+test=strobe +seed=7``
     - 0 / 0
     - 0
     - 1
   * - ``+test=ahb +seed=11``
     - 612 / 2,217
     - 0
     - 1
   * - ``+test=ahb +seed=12``
     - 612 / 2,217
     - 0
     - 1
   * - ``+test=strobe +seed=9 +case=workload``
     - 0 / 0
     - 0
     - 1
   * - ``+test=early +seed=13``
     - 0 / 0
     - 0
     - 1
   * - ``+test=case +case=relock``
     - 0 / 0
     - 0
     - 1

The later runs (the stopped-fetch case and ``+test=start_guard``) and the
new transfers of ``+test=resets`` and ``+test=ahb`` were not repeated in
that copy.

A finger's buffer valid bits are read only in its E2 pass while it runs.
A finger runs only from a start once ``rst_n`` has cleared the enable
copies, and the E2 pass of a start clears both bits, with no fetch
waiting. The reset value is therefore never used. ``+test=resets`` now
gives ``rst_n`` alone in the middle of the workload case, with every own
finger running, and checks the restart from sample 0 against the model. It
passes with the mutant on, as the argument expects.

With the read enable high during a table write, the table's read data take
the written word instead of holding the last read. A table is written only
while its engine is idle with E1 and E2 empty. Its read register is used
by E3 of a live finger, whose E1 has read the table again, and by a bus
read, whose own read comes first. The written word is thus never used.
The interface gives the tables one port, so ``+test=ahb`` puts a write and
the reads of the same row in back-to-back transfers, in every table of
every engine. It passes with the mutant on, and the mutant stays a
survivor.

The bypass select only matters with ``scan_mode`` at 1. Held at 0, the
clk_core domain leaves reset through its synchronizer, two scan_clk cycles
after ``rst_n`` rises instead of at once, and the start guard ends two
cycles later. The interface now fixes the guard in scan capture
(Vizela-PCC interface, section Start guard): an access whose address phase
ends on scan_clk edge 11 after the rise ends with ERROR, and one that ends
on edge 12 is performed. ``+test=start_guard`` checks both at five phases
of the rise within a scan_clk cycle. It holds ``scan_en`` at 0, so the
registers stay functional on the netlists too, and the run passes on the
RTL and on the synthesized and routed netlists from all four starts of the
gate simulation.

With the select held at 0 in a copy of the RTL, each of the five writes on
edge 12 ended with ERROR and the run failed, so the test catches the
mutant (runs/start-guard.rst), and the sign-off mutant check of release
1.1 counts it as caught.

Mutants of the repaired block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repairs left three new survivors of the sign-off bench. The port bench
``tests/bench/pcc_extra_tb.sv`` answers them. It is the ``[[extra_bench]]``
of both sign-off configurations, so the mutant and coverage checks run it
beside the locked bench, although at a release only the locked bench
counts. It drives one copy of the block through the AHB and front-end
models of ``tb/``, learns FINGERS from ID and makes six runs of about 0.1 s
each (``make extra-bench`` runs them at eight and four fingers).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - ``u_clkgen.lead_in`` never reset (2 at full size, 3 at pcc4)
     - ``+test=second_reset``: fingers committed before the first strobe
       change, run for five windows, then the same after ``rst_n`` alone,
       again after ``rst_n`` alone and after both resets. Each pass must
       start its fingers at sample 0 (F_GAIN_NOW, F_CODE_NOW, no replica
       in the first 32 samples) and give the first pass's residuals. With
       the mutant a second reset leaves the fingers unstarted, and the
       check fails at both sizes
   * - the copy strobe held at 1 for engine 0's ``ran`` flags (98 at full
       size, 95 at pcc4)
     - equivalent, see below; ``+test=ran_start`` checks the rule that it
       touches
   * - unit 0's ``taken`` at the prompt tap in place of the late tap (5 at
       pcc4)
     - equivalent, see below; ``+test=taken`` checks far fingers 0 and 1
       at equal and adjacent delays against the specification's
       despreader

``ran`` only decides whether F_GAIN_NOW and F_CODE_NOW show a finger's
state or 0. That state is cleared by ``rst_n`` like ``ran``, and it is
written only in slots of a finger whose run copy is set, which happens at
the copy instant at which ``ran`` is set too. Until then the state is 0,
so setting ``ran`` earlier shows the same zeros. ``+test=ran_start`` reads
both registers between a COMMIT and the finger's start, after ``rst_n``,
and for a finger enabled and withdrawn within one window, and fails on a
copy of the RTL that shows the pending gain before the start.

``taken`` clears a far finger's ready bit after its late tap is sent.
Cleared at the prompt tap instead, a result could only be lost if fingers
0 and 1 were both ready in a pick cycle right after finger 1 was sent.
Their windows end on different clk_div2 edges and any finger that is ready
alone is picked at once, so that never happens. ``make
extra-bench-mutants`` also runs the bank beside a copy with the mutant
(``tests/bench/bank_compare_tb.sv``), with random residuals, enables,
delays and restarts at the copy instants, for 1,000 windows from each of
three seeds at four and eight fingers. The two gave the same output in
every cycle, over 14,445 results at four fingers and 31,158 at eight,
while a copy that never clears finger 0's ready bit differed in about
744,000 cycles. This is a comparison on random input, not a proof.
``+test=taken`` fails on a copy of the RTL that drops finger 1's results.

``make extra-bench-mutants`` applies each of these mutants and the two
deliberate faults to a copy of the RTL. The lead-in mutant and both faults
must make a run fail. The two mutants argued equivalent are run as well,
and the script reports whether any run catches them. It ends with the
bank comparison above.

Clip flag and VERSION
---------------------

The clip flag ``STATUS.CLIP`` and the register VERSION are checked by the
sign-off bench, whose testbench is patched in the copy that ``make src``
writes into ``build/src/copy``, since the testbench itself stays as it was
locked.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - bench run ``+test=clip``, with parts ``version``, ``full_scale``,
       ``clear_phase``, ``set_after_clear``, ``same_cycle``, ``resets`` and
       ``latency``
     - the rows E1 to E5 of the design review; each access is placed
       against the clk_div4 edge that puts a full-scale sample on
       ``res_*``, and the bench checks at the ports that the edges fall
       where it intended
   * - the STATUS read at the end of every case
     - CLIP equals whether any residual of the model's ``res.hex`` lies at
       a code limit; the clip case alone has one, so it expects 1 and
       every other case 0
   * - the clip case ``tests/cases/clip``, last in the case run
       ``+test=case +case=drift,relock,fetch,clip``
     - a case from the reference model whose residual reaches +2047 and
       -2048 on I and on Q in a burst at the input codes' limits: every
       residual of the RTL matches the model's, saturation included, and
       CLIP reads 1 at the end of the case (``make bench`` fails
       otherwise). Being in the sign-off bench, it also runs under every
       mutant
   * - four planted faults in ``signoff/pcc.toml``
     - an unqualified clear, a clear that wins over a set, a wrong VERSION
       and a flag one clk_div4 cycle late, each a patch of the RTL; the
       sign-off faults check needs the bench to fail on each

The twelve-run limit of the sign-off bench holds these checks in one run
with a list of named parts, and the drift case joins the case run. The case
run starts its window and despread counts afresh for each case, which the
relock case needs after drift.

Port tests
----------

``tests/ports`` drives two copies of the block, A and B, from the same
clocks, resets and front end, each with an AHB master of its own, and
compares them at the ports. A despreader written from the specification
checks the far fingers' results. Each test places a bus access at an exact
core-cycle offset by stretching one hclk low phase, which an asynchronous
hclk can give at any time. ``make port-tests`` runs every test at eight and
four fingers, in Verilator and in four states.

.. list-table::
   :header-rows: 1

   * - Test
     - Rule checked at the ports
   * - ``refused_table``
     - table reads and writes of a running engine end with ERROR, and the
       residuals and despread results stay those of block B, which makes no
       access
   * - ``own_settings``
     - OWN_CODE, LOOP_A and LOOP_B committed at any core cycle around the
       copy instant change no output before the window start at which the
       COMMIT takes effect, and change it from there
   * - ``rst_access``
     - reads and writes of ID cut by ``rst_n`` 2 to 4 hclk cycles after
       their first data-phase cycle, at ten phases of hclk against clk_core:
       a read ends with ERROR or with OKAY and the ID, a write never with
       OKAY
   * - ``one_commit``
     - one COMMIT that changes a far finger's delay and restarts an own
       finger, swept over 30 core cycles around the clk_div4 edge that
       captures a window's first sample: both act at the same window start
   * - ``double_restart``
     - two or three COMMITs with the same far restart bit before one window
       start act as one
   * - ``early_own``
     - an own finger committed before the divided clocks start begins at
       sample 0: F_CODE_NOW matches the model from sample 70 on
   * - ``commit_bound``
     - COMMITs that restart an own finger or change a far delay, swept in
       quarter core cycles from 31 before to 6 after the clk_div4 edge that
       captures a window's first sample: each acts at that window when its
       first data-phase cycle ends 19 core cycles or more before the edge,
       and at the next when it ends 17 or fewer before it (interface,
       Pending and active settings)
   * - ``rst_okay_bound``
     - reads and writes of ID cut by ``rst_n`` over a sweep of fall times: a
       read ends OKAY with the ID only on one of the first three hclk edges
       after the fall, and a write to ID never ends OKAY

Each test fails on the RTL of commit 23efd11, before the repairs recorded in
runs/repairs.rst, and passes on the present RTL. The two bound tests also
fail when they are told a wrong bound (``+commit_bound_n=``,
``+rst_okay_bound=``).

``make sram-control-check`` elaborates the RTL at eight and four fingers
with Yosys and traces every input pin of every memory, the clocks aside,
back through logic to registers. It fails when a register in such a cone
has an asynchronous reset, when a reset input reaches a pin through logic
alone, or when a cone cannot be traced, and it must fail on the bad case
in ``tests/cases/sram_control``. A core reset can then change a memory's
inputs only at a clock edge, which no zero-delay simulation can show.

