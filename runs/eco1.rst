ECO 1: clip flag and version register
=====================================

ECO 1 adds ``STATUS.CLIP`` and the VERSION register of release 1.2 as a
functional ECO on the routed database of release 1.1. The released RTL,
model, testbench and layout scripts stay as they are, and ``make`` still
rebuilds the release 1.1 layout from them (routed DEF sha256 5b896c5d...).
The change is the patches of ``eco/eco1`` and the scripted stage
``flow/eco1.tcl`` on that database, with its own sign-off level
``pcc_eco1``.

Patch
-----

The RTL patch adds a comparison of the east output registers against both
code limits in the subtractor, and in the register file's core the sticky
register ``clip_status`` beside the resync flag, the decode of 0x0004 as
TARGET_VERSION, and both in the read data. The layout stage builds the same
function from named registers, which it finds by query:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Taps
   * - full-scale detector, I and Q
     - 20: AND and NOR trees on bits 10 to 0, a mux on bit 11, then OR
       and AND with the valid
     - ``res_i``, ``res_q`` output registers, the net behind port
       ``res_valid``
   * - state and target decode
     - 10, two of them inverters that read ``target[1]`` and ``target[2]``
       through their existing inverters, whose registers are at the
       fanout limit of 8
     - ``state``, ``target``
   * - VERSION decode in the decode state
     - 6
     - ``bus_address``, ``access_size``
   * - gates ahead of D pins
     - 7: ``target[0]``, ``[1]``, ``[3]``, ``access_error``,
       ``response_rdata[1]``, ``[2]``, ``[8]``
     - the existing next-state nets
   * - clear, set-wins next state, read enables, write inverter
     - 7
     - ``bus_write``, ``ready_count[4]``, ``access_error``,
       ``bus_wdata[2]``
   * - the flag, ``u_regfile/u_core/clip_status$_DFF_PN0_``
     - 1 scan register, on the resync flag's clock leaf
       (``clknet_leaf_265``, now 8 sinks), reset and scan enable nets, and
       stitched into chain 9 just ahead of the resync flag
     -

That makes 51 cells and 51 nets. Every tap is a net with room for the new
loads under the cells' fanout limit of 8.

Placement
---------

Every free site of the routed layout holds filler. Each new cell goes to
its place by relaxation on its wires, with the start cells fixed and the
flag fixed beside the resync flag. Tapped nets count only their driver, so
a register's far loads pull nothing. It then lands on the nearest run of
abutting filler that is wide enough. Only that filler is taken out, and
what the cell leaves of the run gets new filler. No start cell moves.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 51, covering 407 sites
   * - filler taken out, put back
     - 216, 13
   * - nets routed by the stage
     - 115: the 51 new nets and 64 start nets whose pins changed
   * - utilization (layout checks)
     - 62.92% (release 1.1: 62.91%)

.. image:: eco1-area.png
   :width: 600

The picture (``make eco1-picture``) shows the area from (780, 30) to
(2120, 900) um with each new cell marked. The detector lies between the
residual registers in the upper right, the decode next to the state,
target and address registers, and the flag beside the resync flag.

Three placements were judged on placement estimates before routing:

.. list-table::
   :header-rows: 1

   * - Placement
     - Worst new path, slow
     - Cause
   * - middle of all placed pins of each net
     - -1.41 ns at the flag's D pin
     - a tapped register's far loads pulled the clear logic 500 um away
       from the flag; 3.2 ns of slew at the clear
   * - middle of the drivers and loads, in order
     - -0.01 ns at ``access_error``
     - the VERSION decode sat between the address registers and the
       target registers with X1 cells on 600 um wires
   * - relaxation, and X2 cells on wires over 250 um (37 cells)
     - +0.70 ns at ``access_error``
     - kept

No new net needed a buffer: after sizing, no new pin broke a slew,
capacitance or fanout limit.

Routing
-------

The stage starts the incremental global route before its first edit,
destroys the wires of the 64 start nets, routes globally and then in
detail. The detailed router began with 30 violations where new pins met
old wires, and cleared them in three passes. Its antenna check found no
net. Sign-off counts 136 rerouted nets: the 115 of the stage and 21
neighbours that the router moved.

Timing before and after
-----------------------

Worst slack in ns from the two whole sign-off runs of ``make signoff`` in
the release 1.2 build (runs/release-1.2.rst): release 1.1's routed DEF
(level ``pcc``) and the ECO's (level ``pcc_eco1``). The working build's
runs on the same layouts gave the same figures.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow
     - +0.0183
     - +0.0178
     - +0.2231
     - +0.2231
   * - func, typical
     - +1.6340
     - +1.6342
     - +0.1383
     - +0.1383
   * - func, fast
     - +1.9369
     - +1.9370
     - +0.0751
     - +0.0752
   * - shift, slow
     - +0.4277
     - +0.4266
     - +0.2231
     - +0.2231
   * - shift, typical
     - +2.6916
     - +2.6910
     - +0.1383
     - +0.1383
   * - shift, fast
     - +3.9776
     - +3.9772
     - +0.0751
     - +0.0752

The worst paths are those of release 1.1. The new loads on tapped nets
cost the worst func path 0.5 ps and the worst shift path 1.0 ps. On the
stage's own extraction the new paths have at least +0.88 ns of setup
(``access_error``, slow) and +0.28 ns of hold (``resync_status`` scan
input, fast). The one new crossing, from the clk_div4 residual registers
into the flag, is timed with no exception. Its clock skew is 0.07 to
0.20 ns at slow and 0.01 to 0.05 ns at fast (layout checks, watched
pairs), within the crossing bound of 0.5 ns.

Frozen check
------------

Sign-off's frozen check compares the ECO's DEF with release 1.1's routed
DEF::

   PASS  frozen       5 of 5 items passed, 774 s

Its report gives 0 changes for each of ports, placement, pins, pin_order
and outline, and the figures cells_added 51, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 136.

The check does not count filler as a start cell. A first run that listed
the 218 filler cells then taken out in ``[frozen] except`` failed with
"218 frozen.except names that match no change", so the level has no
exceptions. The ECO's record (``build/eco1/layout/removed_fill.txt``) lists
the filler taken out, and ``make eco1-own-checks`` bounds it by the sites
under the new cells. The goals hold cells_added at exactly 51, cells
removed, moved and resized at 0, and nets_rerouted at twice the stage's
115 nets.

Checks of the ECO layout
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence of the routed netlist with the patched RTL
     - exit 0 after 237 s; the bad netlists rejected at ``hrdata[0]`` and
       ``hreadyout``
   * - scan check
     - 16 chains shift through their layout length; chain 9 has 1,455
       flops (release 1.1: 1,454)
   * - reset check, RTL and netlist
     - passed
   * - layout checks
     - every clock's insertion delay and skew within limits, crossing skew
       within 0.5 ns with the new pairs watched, utilization 62.92%
   * - whole sign-off run, level ``pcc_eco1``
     - SIGNOFF PASS, 32 passed, in the release 1.2 build

The checks above ran in the working build and again in the release 1.2
build, with the same results; the equivalence proof took 288 s there. The
first whole run of ``pcc_eco1`` in the working build took its bench checks
from the first testbench patch and its faults check from the second,
since the patch changed while it ran. That run gave SIGNOFF PASS, 31
passed, and wrote the level's rows of the sign-off record; the release
build's run compared its figures with them.

Clip case in the sign-off bench
-------------------------------

After release 1.2 the clip case ran only in ``make eco1-bench``, so the
twelve runs of the sign-off bench, and the mutants run on them, never saw a
residual at a code limit. The testbench patch now plays the clip case last
in the case run, ``+test=case +case=drift,relock,fetch,clip``, and the bench
stays at twelve runs. The generator writes the case into ``tests/cases/clip``
beside the other eight-finger cases, since the case run reads one case
folder, and its files came out the same as before. ``make eco1-bench`` no
longer runs the case on its own. It fails unless the case run's log shows
the clip case ending with CLIP read as 1, a check that fails on the case
run's log of the earlier list and on the clip log of release 1.1's RTL.
``make eco1-bench-frozen`` runs the case alone (``+test=case +case=clip``)
on release 1.1's RTL, where it still fails on CLIP alone.

The runs were ``make eco1-test`` (10 s, every step passed) and::

   signoff run signoff/pcc_eco1.toml --only lock,design,bench,coverage,mutants -j 4

with its own output folder. The earlier figures come from the same checks
in the working build before the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Case run drift, relock, fetch
     - Case run drift, relock, fetch, clip
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - case run, simulated (watchdog 3,000 us)
     - 1,825 us
     - 2,415 us
   * - case run, wall time
     - 1.1 s
     - 1.6 s
   * - twelve runs together (rtl_simulation_s, 40 s allowed)
     - 5.6 s
     - 5.0 s
   * - end-of-case CLIP reads in the sign-off bench that expect 1
     - none
     - the clip case
   * - lines, branches
     - 99.7%, 99.4%
     - 99.7%, 99.4%
   * - mutants caught, all and control
     - 96.7% (29 of 30), 90% (18 of 20)
     - 96.7% (29 of 30), 90% (18 of 20)
   * - survivors
     - 13, 94, 100
     - 13, 94, 100

The draw holds the same mutants with the same verdicts. The clip case
adds no covered line and catches no further mutant, because the draw has
no mutant in the detector or the flag, and ``+test=clip`` already covers
them. What it adds is that a mutant that the earlier cases miss now meets
a full-scale residual and an end-of-case read that expects 1. The run
without a mutant reads CLIP as 1 at the end of the clip case, as do the
eight mutant runs that reach it.

The checks took 157 s (bench), 158 s (coverage) and 578 s (mutants), 9 min
39 s in all, against 63, 65 and 374 s before. The machine was shared with
other runs, so these times do not measure the change. Gate-level
simulation, the faults check and the rest of the level were not run. On
the netlists the case run now simulates 1.32 times as long, and it took
174 to 185 s per start on the final netlist in the release 1.2 build.
