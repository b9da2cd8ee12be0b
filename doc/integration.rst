Integration notes
=================

Vizela-PCC is delivered as one hard block, ``pcc``, for a chip floorplan in
IHP SG13G2. This page gives what the chip team needs to place it, feed it,
clock it, time it and test it. Ports, registers and reset behaviour are
defined in the interface specification (Vizela-PCC interface), and the
block's architecture in the specification (Vizela-PCC specification).

Where the figures come from
---------------------------

Every figure below names its run. Three runs are used, all in the working
build on the layouts of the repaired block, which both sizes now lay out
anew from synthesis (runs/repairs.rst); the routed DEF of the eight-finger
level ``pcc`` has sha256 78df6542... and that of pcc4 29495738..., as
``signoff/released-defs.sha256`` names them. The derivative pcc4 has a
section of its own at the end:

- **sign-off**: the level's whole run of the sign-off command, as ``make
  signoff`` calls it, which extracts the layout itself and times it at the
  slow, typical and fast corners in modes func and shift;
- **layout checks**: ``make layout-checks``, the project's own measurement
  of insertion delay, skew and crossing skew on the flow's extraction (the
  reports ``pcc_clock_tree.rpt`` and ``pcc_crossing_skew.rpt`` of the
  hand-off);
- **read-back**: ``make handoff``, which reads each hand-off view back and
  writes ``readback.txt``. It ran on both layouts at commit f6d539a.

Views
-----

``make handoff``, run after ``make signoff`` on the same layout, writes the
views to ``build/handoff/``. ``MANIFEST.txt`` there names the commit, the
layout's checksum, the sign-off run and its verdict, and the step that
wrote each file.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pcc.gds``
     - the layout, with the supply pins on TopMetal2
   * - ``pcc.lef``
     - abstract: signal pins on Metal2 and Metal3 at the edges, VDD and
       VSS as TopMetal2 stripes, obstructions over the whole block on
       Metal1 to TopMetal2
   * - ``pcc.v``
     - the routed netlist with scan stitched, without fill and decap cells;
       the layout's 33 antenna diodes stay, since they sit on signal nets
       and the SPEF holds their pins
   * - ``pcc_slow.spef``, ``pcc_fast.spef``
     - the routed block's parasitics at the slow and fast corners, from
       sign-off's own extraction of the layout (capacitance 1.12 and 0.88
       times nominal)
   * - ``pcc_func_slow.lib``, ``pcc_func_fast.lib``,
       ``pcc_shift_slow.lib``, ``pcc_shift_fast.lib``
     - timing views of the ports in modes func and shift, each written
       with its mode and corner alone
   * - ``pcc_func_slow.sdc``, ``pcc_func_fast.sdc``,
       ``pcc_shift_slow.sdc``, ``pcc_shift_fast.sdc``
     - the block's constraints of each mode for each corner, for flat chip
       timing, with every port budget as a number against its clock; they
       are generated from the block's own constraints
       (``scripts/handoff_sdc.tcl``) and source nothing
   * - ``pcc_clock_tree.rpt``
     - insertion delay and skew of every clock, both modes, slow and fast
   * - ``pcc_crossing_skew.rpt``
     - clock skew between launch and capture registers of every path
       between clk_core and each divided clock, slow and fast
   * - ``pcc_scan_chains.txt``
     - scan-chain description for the test integrator: each chain's
       scan-in and scan-out port, its length, the clock and edge that
       shift it and the clock of its flops in func, and its first and last
       flop; written by ``scripts/scan_chains.py`` from ``pcc.v`` and the
       clocks that the timer finds with the hand-off SDCs, and checked
       against the chains that the scan check shifted through the same
       layout (``make handoff-bad`` sees that check fail on a chain one
       flop longer)
   * - ``readback.txt``
     - the read-back of the views, summed up

Using the views
~~~~~~~~~~~~~~~

- **Flat timing** (netlist, SDC, SPEF): read the SDC of the mode and
  corner, with the SPEF of the same corner. Read the SPEF, then the SDC,
  then the SPEF again, since the timer takes the ports' loads from the SDC
  only with a SPEF read after it. The read-back times the hand-off
  netlist with OpenROAD's ``sta`` in this way, and its worst slacks equal
  sign-off's in every mode and corner (see Timing). The input
  ``htrans[0]`` reaches no pin inside the block, so its net has no
  parasitics and the timer reports it as an unannotated driver.
- **Timing views** (Liberty): derate the ``pcc`` instance like your own
  cells, 5% early and late on cell delays. The views' clock-to-output arcs
  hold the block's delays without derate, while their setup and hold arcs
  already hold the block's derated delays, and a cell-delay derate leaves
  those arcs alone. The views were written without ``set_driving_cell``,
  so the chip's own clock drivers are not counted twice. Take the port
  budgets from the SDC of the same mode and corner (see Port budgets).
- **Divided clocks through a view**: every arc of the ports on clk_div2
  and clk_div4 goes to the view's ``clk_core`` pin. Create both clocks as
  generated clocks of clk_core at the net that drives that pin, with the
  SDC's edges (``{1 2 5}`` and ``{1 2 9}``) and ``-add``, and keep for
  each port group only the clocks of the next table. The read-back does
  exactly this.

  .. list-table::
     :header-rows: 1

     * - Ports
       - Launched by
       - Captured by
     * - ``fe_i``, ``fe_q``, ``mod_*``
       - clk_div4, clk_core (hold only)
       - clk_div4
     * - ``fe_strobe``
       - clk_div4, clk_core (hold only)
       - clk_core, setup at the second edge (``set_multicycle_path -setup 2``)
     * - ``res_*``
       - clk_div4
       - clk_div4
     * - ``dsp_*``
       - clk_div2, clk_div4 (the reset synchronizer into ``dsp_valid``)
       - clk_div2
     * - ``phase_west``, ``phase_east``
       - clk_core
       - clk_core

- **Abstract** (LEF): the obstructions cover the whole block on every
  layer, so the chip routes no signal over it. The TopMetal2 supply
  stripes are the only pins above Metal3.

Clip flag and VERSION
---------------------

Firmware reads VERSION (0x0004), which answers 0x0000_0102; releases up to
1.1 answer the same read with ERROR. ``STATUS.CLIP`` (bit 2) is set by a
residual that leaves at a code limit, +2047 or -2048, and is cleared by
writing 1 to bit 2. A STATUS read whose first data-phase cycle ends three
core cycles before the clk_div4 edge that puts such a sample on ``res_*``,
or later, returns it. ``rst_n`` clears CLIP, and ``hresetn`` alone keeps
it.

Placement
---------

The block is 3,021.6 x 2,014.4 um (6.087 mm2). Its signal pins lie on
three edges:

- **west**: the front end (``fe_i``, ``fe_q``, ``fe_strobe``) and the
  modulator (``mod_i``, ``mod_q``, ``mod_valid``), with ``phase_west``.
  Place the front end and the modulator west of the block.
- **east**: the demodulator (``res_*``, ``dsp_*``), with ``phase_east``.
  Place the demodulator east of the block.
- **south**: the AHB-Lite bus, the clocks, the resets and scan. Place the
  bus fabric, the clock generator and the test controller south of it.

The north edge has no pin and can face the chip's edge or any neighbour.
The port budgets assume short wires to the neighbours on each edge: a
wire of a few hundred um at the slow corner costs a few tenths of a
nanosecond, which comes out of the neighbour's share.

The tables below are generated from the hand-off abstract by
``scripts/pin_table.py`` (``make pin-table``); positions are pin centres in
um from the block's lower left corner. The flow places the pins within
their edges, so their positions and order can change with each layout.

.. include:: integration_pins.rst

Supply
------

VDD and VSS are horizontal TopMetal2 stripes across the whole block, 4 um
wide at a pitch of 75.6 um, 26 of each net (the floorplan's grid, which
the repaired layout keeps). Below them the block has vertical TopMetal1
stripes, Metal5 stripes over every memory and Metal1 rails. The core has
no Metal5 stripes (see Known limitations).

Join the chip's grid to both ends of every TopMetal2 stripe at the west
and east edges. The block's static IR drop is measured with exactly these
104 feed points, 2 um inside each edge (the ``[power] sources`` of the
sign-off configuration):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power at the testbench workload, typical corner
     - 233.3 mW
     - sign-off
   * - Worst static drop per rail inside the block
     - 0.93% of the supply (11.2 mV, VDD)
     - sign-off
   * - Drop budget of the specification, feed point to cell
     - 3%
     -
   * - Left for the chip's grid up to the feed points
     - 2.07%
     - budget less the block's share

A chip grid that feeds the stripes from one edge only, or from above, has
to be measured again with its own feed points, since the block's share
then rises.

Clocks
------

clk_core, hclk and scan_clk enter on the south edge near its centre. The
block divides clk_core by 2 and 4 itself; the chip provides no divided
clock. Insertion delay and skew, from each clock pin to the block's
registers and memory clock pins:

.. list-table::
   :header-rows: 1

   * - Clock (mode)
     - Slow: first to last, skew (ns)
     - Slow: mean arrival (ns)
     - Fast: first to last, skew (ns)
     - Fast: mean arrival (ns)
   * - clk_core (func)
     - 2.200 to 2.447, 0.247
     - 2.251
     - 0.904 to 0.982, 0.078
     - 0.966
   * - clk_div2 (func)
     - 2.202 to 2.257, 0.055
     - 2.191
     - 0.924 to 0.948, 0.024
     - 0.960
   * - clk_div4 (func)
     - 2.177 to 2.342, 0.165
     - 2.283
     - 0.912 to 0.980, 0.068
     - 1.019
   * - hclk (func)
     - 2.422 to 2.432, 0.010
     - 2.311
     - 0.991 to 0.995, 0.004
     - 0.958
   * - scan_clk (shift)
     - 2.346 to 2.616, 0.270
     - 2.404
     - 0.970 to 1.058, 0.089
     - 1.029

The ranges come from the layout checks (``pcc_clock_tree.rpt``), the mean
arrivals from sign-off, which measures them midway between early and late
arrival at the registers only. The two differ a little, since the
extractions differ and the layout checks count the memory clock pins as
well. The divided clocks' latencies run from the clk_core pin, through
the root mux and the divider gate. The limits of the specification are
3.0 ns insertion and 0.5 ns skew in a domain; the crossing skew between
clk_core and each divided clock at the crossing registers is at most
0.114 ns at slow and 0.056 ns at fast (limit 0.5 ns, layout checks,
``pcc_crossing_skew.rpt``).

Balance the chip's registers that talk to the block's ports against the
mean arrival of the clock that their budget counts from: every budget in
the next section counts from that mean arrival. The timing views also give
each clock pin's insertion delay as ``max_clock_tree_path`` and
``min_clock_tree_path`` arcs, for a clock tree builder that reads them.

Port budgets
------------

All budgets are from the functional SDC and count from the mean clock
arrival at the block's registers; the minimum delays are 0 ns unless
given.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``fe_i``, ``fe_q``
     - clk_div4
     - input delay 10.3 ns; hold also checked from clk_core at 0 ns
   * - ``fe_strobe``
     - clk_div4 sample edge
     - changes only 6.7 to 10.3 ns after the sample edge (window below)
   * - ``mod_i``, ``mod_q``, ``mod_valid``
     - clk_div4
     - input delay 12.9 ns; hold also checked from clk_core at 0 ns
   * - ``phase_west``, ``phase_east``
     - clk_core
     - output delay 3.2 ns, half a core period for the neighbour
   * - ``res_i``, ``res_q``, ``res_valid``
     - clk_div4
     - output delay 11.6 ns
   * - ``dsp_*``
     - clk_div2
     - output delay 5.8 ns
   * - AHB inputs, AHB outputs
     - hclk
     - input and output delay 10.0 ns
   * - ``scan_in[0]``, ``scan_out[0]`` (func)
     - hclk
     - 10.0 ns
   * - ``scan_in[15:1]``, ``scan_out[15:1]`` (func)
     - clk_core
     - 3.2 ns
   * - ``hresetn``
     - hclk
     - input delay 10.0 ns; recovery and removal are timed at the
       address-phase registers, which it resets directly
   * - ``rst_n``
     - none
     - bounded to 6.45 ns from the pin (``set_max_delay``), no hold check

In the hand-off SDCs each budget is a number against its clock. For an
input it is the budget plus the clock's arrival at the block's register
nearest the mean arrival of its domain, and for an output the budget less
that arrival. The late arrival is taken for ``-max`` and the early one for
``-min``, because the sign-off timer counts a budget from that register in
this way. For an output on clk_div2 or clk_div4, the part of the arrival up
to the divider gate is taken from the other side (early for ``-max``, late
for ``-min``), again as the timer counts it. The arrivals run from the
block's clock pins, so every delay carries ``-source_latency_included``,
and the header of each SDC lists the arrivals it used. The numbers count
from the clock's edge at the block's pin: in chip timing, shift them by the
chip's insertion delay up to that pin, added for inputs and subtracted for
outputs.

The fe_strobe window
~~~~~~~~~~~~~~~~~~~~

The front end's sample edge is a clk_core edge at which it launches
``fe_i`` and ``fe_q``; it toggles ``fe_strobe`` on the next core edge. The
strobe therefore changes only between 6.7 and 10.3 ns after the sample
edge. The block
samples it on clk_core and sees the change at the second core edge after
the sample edge, so the constraints move its setup check to that edge
(a two-cycle multicycle, with its reason in the SDC) and keep the hold check
at the first edge, where the window opens. ``phase_west`` and
``phase_east`` are high in the core cycle before each clk_div4 rising edge:
the front end and the demodulator can read the block's phase at the
boundary. A strobe change that disagrees with the phase stretches one
divided cycle by one to three core cycles and sets ``STATUS.RESYNC``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release
   * - ``rst_n``
     - 16 clk_core cycles
     - any time; released inside through a two-flop synchronizer for
       clk_core and at a later clk_div4 edge for the divided domains
   * - ``hresetn``
     - 8 hclk cycles
     - synchronous to hclk: the AHB slave's address-phase registers are
       reset straight from the pin so that an access in the first cycle
       after the release is captured

Sequence at power-up: hold both resets low while the clocks start. Release
``hresetn`` on hclk and ``rst_n`` at any time. Keep ``rst_n`` high for at
least 8 core cycles before the front end's first ``fe_strobe`` change,
which starts the divided clocks; sample 0 is captured 12 core cycles after
that sample edge. Let the address phase of the first AHB access end 14
core cycles or more after ``rst_n`` rises (with hclk at 20 ns), or it may
end with ERROR (Vizela-PCC interface, section Start guard). Both resets are asserted asynchronously at any time.

Scan
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 16, from ``scan_in[n]`` to ``scan_out[n]``
   * - Chain lengths
     - chain 0 (the hclk registers): 114 flops; chains 1 to 15: 797 to
       1,471 flops (20,651 flops in all)
   * - Shift clock
     - ``scan_clk``, 25 MHz (40 ns), timed in mode shift
   * - Shift mode
     - ``scan_mode`` = 1 and ``scan_en`` = 1
   * - Functional mode
     - ``scan_mode`` = 0 and ``scan_en`` = 0

The chain lengths come from tracing the routed netlist (``make
scan-check``, which also shifts a pattern through every chain). Chain 0
is on hclk, chains 1 and 2 on clk_div2, chain 3 on clk_div4 and chains 4
to 15 on clk_core in func, as sign-off times both end flops of each chain,
and all shift on the rising edge of scan_clk. The hand-off's
``pcc_scan_chains.txt`` gives each chain's ports, length, clocks in both
modes and end flops. In shift the
root muxes select scan_clk for the clk_core and hclk trees, the
divider gates are held open, and every register shifts on scan_clk. The
resets bypass their synchronizers and reach the registers from their pins
through a mux on ``scan_mode``. The tester must therefore:

- hold ``scan_mode`` at 1 for the whole test;
- hold ``rst_n`` and ``hresetn`` high while it shifts, and change them only
  while ``scan_clk`` is stopped (a low reset clears the registers at once);
- hold clk_core and hclk still, since the root muxes switch between them
  and scan_clk on ``scan_mode``;
- hold the functional inputs still while it shifts; the scan outputs are
  held low while ``scan_en`` is 0.

Shift timing (sign-off, mode shift): setup +1.032 ns at the slow corner,
hold +0.064 ns at the fast corner, with 10 ns in and out on the scan and
functional ports against scan_clk. A capture cycle (``scan_mode`` = 1,
``scan_en`` = 0) is not a timed mode of this release, and no ATPG
patterns are delivered.

Timing
------

Sign-off against the flat read-back of the hand-off views (OpenROAD's
``sta`` with ``pcc.v``, each SDC and each SPEF; ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, sign-off
     - Setup, read-back
     - Hold, sign-off
     - Hold, read-back
   * - func, slow
     - +0.053
     - +0.053
     - +0.172
     - +0.172
   * - func, fast
     - +1.934
     - +1.934
     - +0.031
     - +0.031
   * - shift, slow
     - +1.032
     - +1.032
     - +0.247
     - +0.247
   * - shift, fast
     - +4.288
     - +4.288
     - +0.064
     - +0.064

The worst sign-off setup path runs between two clk_core registers of
engine 1 (+0.053 ns at slow in func). The worst hold at the fast corner is
the removal check of ``hresetn`` at the output stage of the hclk reset
synchronizer in func (+0.031 ns), and a write into a coefficient table in
shift (+0.064 ns).

The hand-off SPEF is sign-off's own extraction, so flat timing with the
hand-off files reads what sign-off read. The hand-off SDCs agree with the
block's own constraints within 0.0001 ns on every port bit and worst
slack (read-back, same netlist and SPEF).

Through the timing views, the read-back compares each port group with
flat timing. Most groups agree within 0.01 ns better to 0.1 ns worse.
These do not:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Ports
     - Flat (ns)
     - View (ns)
     - View against flat
   * - func, slow, setup
     - ``fe_i``
     - +13.456
     - +13.310
     - 0.146 worse
   * - func, slow, setup
     - ``fe_q``
     - +13.244
     - +13.063
     - 0.181 worse
   * - func, slow, hold
     - ``fe_i``
     - +0.464
     - +0.528
     - 0.063 better
   * - func, slow, hold
     - ``fe_q``
     - +0.486
     - +0.536
     - 0.050 better
   * - func, slow, hold
     - ``mod_*``
     - +0.401
     - +0.423
     - 0.021 better
   * - func, fast, hold
     - ``fe_i``
     - +0.124
     - +0.154
     - 0.030 better
   * - func, fast, hold
     - ``fe_q``
     - +0.121
     - +0.148
     - 0.027 better
   * - func, fast, hold
     - ``mod_*``
     - +0.071
     - +0.086
     - 0.015 better
   * - shift, slow, hold
     - ``scan_in``
     - +0.350
     - +0.361
     - 0.011 better
   * - func, slow, hold
     - ``dsp_*``
     - +0.860
     - +0.748
     - 0.112 worse

The input buffers of ``fe_i`` and ``fe_q`` stand 1,300 to 1,430 um from
their pins, those of ``mod_*`` about 900 um and some of ``scan_in`` up to
1,600 um. A view gives such a net as one lumped pin capacitance, while
flat timing drives the extracted net, so hold reads better and setup
worse through the view. Flat timing also removes the pessimism of the
clock path that launch and capture share up to the divider gate (0.073 ns
for clk_div4, 0.111 ns for clk_div2), which the view cannot carry. Time
``fe_i``, ``fe_q``, ``mod_*`` and ``scan_in`` flat, or keep 0.07 ns of
extra hold margin on them at chip level when you use the views.

Derivative pcc4
---------------

The level ``pcc4`` is the same block at four fingers on its own layout,
first handed off in release 1.3. It is built from the same sources at
FINGERS = 4 and laid out from synthesis like the eight-finger level.
Everything above holds for it except what this section gives. Its views
are written by ``make pcc4-handoff``, which ``make handoff`` also runs,
into ``build/pcc4/handoff/``, with the same files and names as the
eight-finger level's (the top module is ``pcc`` in both). The figures of
this section come from pcc4's layout in the working build (DEF sha256
29495738...), from its sign-off, its layout checks and its read-back.

Function
~~~~~~~~

ID reads 0x5043_4304 and VERSION 0x0000_0102. The ports are the
eight-finger level's, bit for bit. ``dsp_*`` keeps its frame, and its
finger field takes the values 0 to 3, so each symbol gives 3 x 4 results.
The finger registers above finger 3 answer with ERROR (specification,
section Derivative pcc4).

Placement and pins
~~~~~~~~~~~~~~~~~~

The block is 2,440.8 x 1,627.2 um (3.972 mm2). Its pins keep the
eight-finger level's edges: 29 on the west edge, 65 on the east edge and
127 on the south edge, none on the north. Their order within an edge
differs. The front-end pins (``fe_*``) stand at y = 408 to 453 um, and
their input buffers 1,060 to 1,370 um inside the block (see Port
timing). The tables below are generated from the abstract by ``make
pcc4-pin-table``.

.. include:: integration_pins_pcc4.rst

Supply and power
~~~~~~~~~~~~~~~~

VDD and VSS are horizontal TopMetal2 stripes across the whole block, 21 of
each net (the floorplan's grid, which the layout keeps), with the
eight-finger level's widths and pitches. The IR drop was measured with
both ends of every stripe fed, 2 um inside the west and east edges (84
feed points, the ``[power] sources`` of ``signoff/pcc4.toml``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power at the testbench workload, typical corner
     - 123.5 mW
     - sign-off
   * - Worst static drop inside the block
     - 0.59% of the supply (7.1 mV, VDD)
     - sign-off
   * - Left for the chip's grid up to the feed points
     - 2.41%
     - budget less the block's share

Clocks
~~~~~~

Insertion delay and skew from each clock pin to the registers and memory
clock pins, from the layout checks of pcc4's layout:

.. list-table::
   :header-rows: 1

   * - Clock (mode)
     - Slow: first to last, skew (ns)
     - Fast: first to last, skew (ns)
   * - clk_core (func)
     - 1.874 to 2.221, 0.347
     - 0.766 to 0.914, 0.148
   * - clk_div2 (func)
     - 1.892 to 2.010, 0.117
     - 0.794 to 0.834, 0.040
   * - clk_div4 (func)
     - 1.904 to 2.247, 0.343
     - 0.788 to 0.890, 0.103
   * - hclk (func)
     - 2.047 to 2.050, 0.002
     - 0.837 to 0.839, 0.002
   * - scan_clk (shift)
     - 2.036 to 2.409, 0.373
     - 0.830 to 0.977, 0.148

The crossing skew between clk_core and each divided clock is at most
0.155 ns at slow and 0.066 ns at fast (limit 0.5 ns, layout checks). The
latest arrival of each clock is 0.1 to 0.4 ns earlier than at eight
fingers at the slow corner, so a chip clock tree balanced to the
eight-finger block must be balanced again for pcc4.

Port timing
~~~~~~~~~~~

The port budgets are the eight-finger level's. The worst slack over the
port groups in the flat read-back of the hand-off netlist, SDC and SPEF
(ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst input setup
     - Worst output setup
     - Worst input hold
     - Worst output hold
   * - func, slow
     - +1.481 (``fe_strobe``)
     - +1.522 (``phase_east``)
     - +0.390 (``hwdata``)
     - +0.556 (``hrdata``)
   * - func, fast
     - +2.045 (``fe_strobe``)
     - +2.520 (``phase_east``)
     - +0.119 (``hwdata``)
     - +0.196 (``hrdata``)
   * - shift, slow
     - +27.437 (``scan_in``)
     - +26.028 (``res_*``)
     - +0.213 (``scan_in``)
     - +0.556 (``hrdata``)
   * - shift, fast
     - +28.304 (``scan_in``)
     - +27.799 (``scan_out``)
     - +0.059 (``scan_in``)
     - +0.174 (``hrdata``)

Sign-off times the same ports against the same budgets: its worst slacks
over the whole block are +0.092 ns setup at slow and +0.004 ns hold at
fast, both in func, and +0.389 ns setup at slow and +0.004 ns hold at fast
in shift. The flat read-back equals them. Through the timing views these
groups read outside 0.01 ns better to 0.1 ns worse than flat, for the
reasons given under Timing:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Ports
     - Flat (ns)
     - View (ns)
     - View against flat
   * - func, slow, setup
     - ``fe_i``
     - +12.530
     - +12.416
     - 0.114 worse
   * - func, slow, setup
     - ``fe_q``
     - +12.583
     - +12.453
     - 0.130 worse
   * - func, slow, hold
     - ``fe_i``
     - +0.399
     - +0.429
     - 0.030 better
   * - func, slow, hold
     - ``fe_q``
     - +0.517
     - +0.549
     - 0.032 better
   * - func, slow, hold
     - ``mod_*``
     - +0.763
     - +0.783
     - 0.020 better
   * - func, fast, hold
     - ``fe_i``
     - +0.122
     - +0.141
     - 0.020 better
   * - func, fast, hold
     - ``fe_q``
     - +0.154
     - +0.174
     - 0.020 better
   * - shift, fast, hold
     - ``scan_in``
     - +0.059
     - +0.076
     - 0.017 better

Time ``fe_i``, ``fe_q``, ``mod_*`` and ``scan_in`` flat, or keep 0.04 ns
of extra hold margin on them at chip level when you use the views.

Scan
~~~~

Sixteen chains, as at full size, each on one clock in func and all on
scan_clk in shift. Chain N runs from ``scan_in[N]`` to ``scan_out[N]``.
The lengths come from the scan check of pcc4's layout (``make
pcc4-scan-check``), which traces the chains in the routed netlist and
shifted every chain through it, and each chain's clock is that of both its
end flops in sign-off's timing. The hand-off's ``pcc_scan_chains.txt``
gives every flop's clock and is checked against the scan check:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock in func
     - Flops
   * - 0
     - hclk
     - 114
   * - 1, 2
     - clk_div2
     - 565, 566
   * - 3
     - clk_div4
     - 709
   * - 4 to 15
     - clk_core
     - 750 or 751 each

Known limitations of pcc4
~~~~~~~~~~~~~~~~~~~~~~~~~

- The flow's global routing of the layout ends 670 tracks over the
  router's adjusted capacity on 503 gcell edges, each of which still has
  free tracks. Sign-off finds no routing rule violation, short or open.
- The block has no metal fill. The kit's extra DRC rules and the strict
  antenna deck found no marker on this layout.
- The views read hold on ``fe_i``, ``fe_q``, ``mod_*`` and ``scan_in``
  up to 0.032 ns better than flat timing, because their nets inside the
  block are long (see Port timing above).
- Hold at sign-off is met by +0.004 ns at the fast corner.

Known limitations
-----------------

- The core has no Metal5 stripes, because the grid generator could not
  join the rails near each stripe and stopped. The block's IR drop is
  measured with the feed points as given.
- The worst setup slack at sign-off is +0.053 ns, and the routed
  utilization is 62.94% against the specification's 63% (layout checks).
- The hand-off SDCs hold numbers for this layout and corner. A changed
  layout needs SDCs generated again.
- The input buffers of ``fe_i``, ``fe_q``, ``mod_*`` and some of
  ``scan_in`` stand 900 to 1,600 um inside the block, so the views read
  hold on them up to 0.063 ns better than flat timing (see Timing).
- The block has no metal fill, so the kit's density rules were not run.
  The chip's fill and density check must cover it. The kit's extra DRC
  rules and the stricter copy of its antenna deck found no marker on this
  layout.
