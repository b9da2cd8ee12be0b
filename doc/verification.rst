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
has no parasitics, or a port path through a timing view reads more than
0.01 ns better or 0.1 ns worse than flat timing (``scripts/README.rst``,
Hand-off). ``make handoff-bad`` gives each of these checks a spoiled input
that it must reject: a view 0.05 ns optimistic on one port path, a flat
session with unannotated drivers, an abstract without a pin, and a sign-off
run of another layout.

Mutants
-------

The sign-off mutant check runs the testbench on the design as Yosys reads
it. The delay line is simulated there as written, because its flattened
reading fails the workload run with no mutant on while its RTL passes.
The packer's write of two bits into the word register
(``word[2*slot +: 2]``) is written out by Yosys as a part-select of the two
symbol bits with a negative base, ``pair[$signed(-2*slot) +: 64]``. The
language gives the in-range bits of such a select their values, but
Verilator warns ``SELRANGE`` and returns the two bits unshifted, so every
slot but slot 0 is packed as 00. The RTL has no race or unknown there, and
the same netlist with that one line written as a shift passes all runs.

The table answers every mutant that has survived the testbench. The last
run caught 27 of 30 mutants over all modules and 18 of 20 in control logic,
against bars of 85% and 70%, and proved two more in each draw equivalent.
Its five survivors are the last five rows, with their numbers in
``mutants/mutants.csv``.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - a table write in a row at a finger register's offset also writes
       F_PHASE
     - ``+test=ahb``: table rows at every finger register offset of each
       engine, then a read-back of every register
   * - symbol buffer valid bits of the neighbouring finger
     - ``+test=case +case=relock``: fingers restarted two symbols or more
       away while their neighbours run
   * - BUS_MEMORY match of the engine's error answer inverted (94)
     - equivalent, see below
   * - despreader bank sample valid held high (100)
     - equivalent, see below
   * - symbol buffer valid bits never reset (31)
     - equivalent, see below
   * - table write with its read enable high, a write-through (12)
     - equivalent, see below
   * - core reset bypass select held at func (7)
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
cycle after reset. Every held setting and every window copy is still 0
then, so the extra window start copies zeros over zeros and disables
fingers that are already disabled.

Both were confirmed in simulation. Every run was repeated with the
mutant's error bit and the extra window start computed beside the design.
The error bit differed in up to 2,217 cycles of a run and in none of the
answers. Each extra window start found every setting and copy at 0, with
37 of them in ``+test=sweep`` and 2 in ``+test=resets``, which reset the
design repeatedly, and one in each other run.

A finger's buffer valid bits are read only in its E2 pass while it runs.
A finger runs only from a start once ``rst_n`` has cleared the enable
copies, and the E2 pass of a start clears both bits, with no fetch
waiting. The reset value is therefore never used.

With the read enable high during a table write, the table's read data take
the written word instead of holding the last read. A table is written only
while its engine is idle with E1 and E2 empty. Its read register is used
by E3 of a live finger, whose E1 has read the table again, and by a bus
read, whose own read comes first. The written word is thus never used.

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
mutant (runs/start-guard.rst). The sign-off mutant check has not been run again since the run was
added, and the figures above are still those of the last run.
