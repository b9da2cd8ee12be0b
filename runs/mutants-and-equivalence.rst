Mutants and the bad-netlist proof
=================================

Delay line in the mutant draw
-----------------------------

The delay line was kept out of the mutant draw because, read as the check
reads it, it failed the workload run with no mutant on while its RTL
passed. The flattened netlist was built in Verilator with the check's
options and compared with the RTL. The first difference was the packer's
``word`` register at sample 128 (the RTL packs slot 1, the netlist keeps
00), and the workload run then failed from::

   sample 13728 residual expected i -15 q 21, got i 40 q 293

Yosys writes ``word[2*slot +: 2]`` as a part-select with a negative base,
and Verilator reads it unshifted::

   %Warning-SELRANGE: flat.v:7760:27: Extracting 64 bits from only 2 bit number

With that one netlist line written as a shift, all runs pass, and no other
negative-base select occurs in the flattened design. The RTL has no race,
unknown or initial value there, so it was not changed, and the
``[[mutants.keep]]`` entry stays with this evidence as its reason.

Survivors
---------

The last whole run left seven survivors. Two new bench runs and new checks
in ``+test=ahb`` catch two of them, four are equivalent, and one stays
open. The arguments are in the verification guide, section Mutants.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - table row written at a finger register's offset (BUS_SELECT match)
     - caught by ``+test=ahb``
   * - symbol-buffer index bit (``e2_slot[0]``)
     - caught by ``+test=case +case=relock``
   * - engine error bit (``if (held_write)`` match)
     - equivalent, checked in simulation over all runs
   * - despreader bank sample valid held high
     - equivalent, checked in simulation over all runs
   * - buffer valid bits never reset
     - equivalent by argument
   * - table write-through
     - equivalent by argument
   * - core reset bypass select held at func
     - open: it shows only in scan mode as a later end of the 16-cycle start
       guard, whose cycle the interface does not fix

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - frozen RTL, last whole run
     - 26 of 30 (86.7%)
     - 17 of 20 (85%)
   * - with the new runs (``--only mutants``)
     - 27 of 30 (90%), 2 equivalent
     - 18 of 20 (90%), 2 equivalent

Bad netlist for the equivalence proof
-------------------------------------

The one bad case, a NAND changed into a NOR, ends in no answer (exit 2),
so the proof had never been seen to find a difference. A second case,
``invert_port``, puts an inverter between the output ``hrdata[0]`` and its
register. ``make equiv-bad`` passes only when the equivalence tool ends
with exit 1 and names that port (tests/cases/equiv). On the netlist of the
committed synthesis before the array names changed, it reported::

   the designs differ at hrdata[0] in frame 9; suspect cell inverter_hrdata_0 (sg13g2_inv_1)

and the target failed, as it must, on the unchanged netlist (exit 0) and
on a wrong expected point. The changed-gate case stays listed, with its
outcome, as a miss.

Release 1.1: a changed state machine gate
-----------------------------------------

The equivalence proof had found an inverted output and left one changed
gate among the registers undecided. The runs below were made on the
synthesized netlist of commit 280aad3, which the proof showed equal to
the RTL in 32 s, and the last ``make equiv-bad`` on the netlist of
1513f88, which changed the delay line again. Each used 4 threads for the
proof and a wall budget of 600 s for each bad netlist unless noted.

The undecided case, change_gate, turns the first NAND of the netlist into
a NOR. In this netlist that gate is ``_102690_`` (``_102253_`` in the
release netlist), one of the gates that choose the read data of the
register file core by ``u_regfile/u_core/target``. The report ends in no
answer (exit 2) after 570 s: the search for a relation between the
registers used up its share of the wall budget and found none, and no
trace from reset reached a difference. The report's diagnosis, which
pairs the registers by name and is not checked, places the change at the
data inputs of 16 bits of ``u_regfile/u_core/response_rdata`` (bits 3 and
5 to 19), where the core is in EXECUTE with a target of ID or COMMIT. Each
of these points also needs a bit of a pending register (own code, far
code or a loop setting) at 1. Those registers reset to 0 and change only
on an AHB write after the core's 16-cycle start count. A difference can
therefore reach hrdata only after a write and then a read, both through
the handshake with its two-flop synchronizers in each direction. The
proof matches registers freely, so it must either find that trace from
reset or prove a relation, and it did neither within the budget.

With the 2400 s budget of ``make equiv`` the case again ended in no
answer (exit 2), after 2388 s, with the same 16 points and the same
suspect. This time the search did reach a difference, but one that holds
only when the clocks do not tick in step at first after the reset. The
job's count of reset cycles covers only designs in which one clock drives
every register, which is not so here (clk_core and hclk), so the proof
did not claim that difference. A trial job outside the project, which
leaves the first round of every clock unseen, ended the same way after
1200 s: the difference it reached lay within those first rounds, and no
difference was found after more ticks. The search therefore has not
reached the write and read that make the change visible. At 600 s the
limit is the wall budget, spent on the search for a relation, and with
more time the search stops at differences that come only from the
clocks' start after the reset. The case stays a listed miss. ``make equiv-bad`` prints it with this reason and does not
run it, and ``EQUIV_BAD_CASE=change_gate`` runs it alone, which fails.

The new case, change_next_state, changes a gate of the AHB slave's state
machine. It takes the register whose Q pin is on
``u_regfile/u_ahb_slave/state[0]``, follows its D pin to the driving cell
and swaps that cell for its dual with the same pins. It finds the gate by
the register's name, which synthesis keeps, and stops when the net has a
reader other than the register or the cell has no dual. Here the cell is
``_165226_``, an sg13g2_o21ai_1 that becomes an sg13g2_a21oi_1, so the
state bit is cleared in cycles where the RTL sets or holds it. The proof
ends in exit 1 with a difference at hreadyout in frame 16 of a trace from
reset. It names the changed cell as the first suspect and the data input
of the state register as the point where the change shows. In the
netlist of 1513f88 the script found the same kind of cell under another
instance number (``_161124_``), and the proof again found hreadyout in
frame 16.

.. list-table::
   :header-rows: 1

   * - Netlist proved
     - Exit
     - Points that differ
     - Check time
     - Case
   * - invert_port
     - 1
     - hrdata[0]
     - 199 s
     - passed
   * - change_next_state
     - 1
     - hreadyout
     - 185 s
     - passed
   * - invert_port, netlist of 1513f88
     - 1
     - hrdata[0]
     - 241 s
     - passed
   * - change_next_state, netlist of 1513f88
     - 1
     - hreadyout
     - 186 s
     - passed
   * - change_next_state, hresp given as its point
     - 1
     - hreadyout
     - 154 s
     - failed
   * - unchanged netlist, as change_next_state
     - 0
     - none
     - 32 s
     - failed
   * - change_gate
     - 2
     - none
     - 570 s
     - failed
   * - change_gate, budget 2400 s
     - 2
     - none
     - 2388 s
     - failed

The first two rows are one ``make equiv-bad`` from an empty equivalence
folder, which took 6 min 55 s and passed. The next two are the same
target with its final listing of change_gate, again from an empty
folder, which took 7 min 41 s and printed::

   equiv-bad: case change_next_state, listed outcome: difference at hreadyout (exit 1)
   equiv-bad: proof exit 1
   equiv-bad: points that differ: hreadyout
   equiv-bad: PASS, .../bad/change_next_state.v rejected at hreadyout
   equiv-bad: change_gate is a listed miss and is not run: no answer (exit 2) on the register file's
   read data (u_regfile/u_core/response_rdata): no relation between the registers was found in 600 s,
   and in 2400 s only a difference that needs the clocks out of step after the reset
   equiv-bad: run it alone with EQUIV_BAD_CASE=change_gate
   equiv-bad: PASS, invert_port change_next_state rejected

The listing of change_gate is one line in the output and is broken here.

The hresp row was the first run of the new case, with its point read off
the RTL. By the RTL hresp would also differ on the error path, but the
trace that the proof found shows hreadyout, and the case failed on the
point, as it must. The unchanged row shows it failing on the exit.

.. list-table::
   :header-rows: 1

   * - make equiv-bad
     - Release 1.0
     - Release 1.1
   * - Cases run
     - invert_port
     - invert_port and change_next_state
   * - change_gate
     - run by name, exit 2, fails
     - listed with its reason and not run; run by name, exit 2, fails
   * - Point required
     - only where one was listed
     - for every case

The whole target was not run inside ``make signoff`` from an empty build
folder, only from an empty equivalence folder on an existing synthesis.
The routed netlist was not used as the source of the cases, which copy
the synthesized one as before.
