pcc4 closure
============

The first layout of the derivative (runs/pcc4-first-pass.rst, commit
023c59a) missed sign-off in two classes: electrical on the read and write
data of delay-line banks 4 and 5, and setup on one endpoint. This record
gives the cause of each, the fix in the derivative's floorplan and flow
settings, the trials that failed, and the figures of the closed layout
(commit e77e976, ``make pcc4-detailed-route``). The copy's sources are
unchanged. Every trial was a full run from the same synthesized netlist to
GDS with 8 threads, about 200 s each, read on the flow's own extraction
and, where it decided something, with ``signoff run --only
electrical,slack`` on its layout.

Electrical class
----------------

Banks 4 and 5 face south onto the band between them and the early and
prompt tables. In the first layout that band held no cells, so the
capture registers of both banks were placed under the tables and no
buffer could stand at their pins. A register whose other loads pulled it
away was also free to stand anywhere: the capture registers of the upper
banks stood 700 to 1,300 um from their pins as well, where buffers in the
channel hid the distance. The table below was measured on each placement
(read data: the farthest cell on a read-data pin's net; write data: the
driver of a write-data pin's net), on the first layout by a one-off script
with that measure and on the closed layout by the floorplan check's item
that now holds it.

.. list-table::
   :header-rows: 1

   * - Memory
     - Read data, first layout
     - Read data, closed
     - Write data, first layout
     - Write data, closed
   * - banks 0 to 3
     - 179 to 215 um
     - 89 to 96 um
     - 355 to 430 um
     - 298 to 403 um
   * - bank 4
     - 422 um
     - 93 um
     - 814 um
     - 63 um
   * - bank 5
     - 543 um
     - 89 um
     - 698 um
     - 60 um
   * - tables
     - 144 to 243 um
     - 51 to 84 um
     - 469 to 531 um
     - 473 to 526 um

The fix has three parts, all in ``flow/pcc4/macros.tcl`` and
``flow/pcc4/config.mk``:

- The band keeps its placement blockage except for a strip of 30.24 um
  (eight rows) in front of the banks' pins (``PCC4_CAPTURE_STRIP``).
- Every memory's read registers are held in front of their own pins, in
  regions of eight bits that span those bits' pins and four rows. One
  region along the whole pin edge still let a register stand 780 um from
  its pin along the edge, with 253 fF on that pin.
- Each write-data pin of banks 4 and 5 is driven by a buffer placed in the
  region of its bit and kept from removal. Global placement removes
  unkept buffers, and repair then left these pins on wires from the far
  side of the band, with slews up to 1.19 ns at the slow corner.

The band's blockage still keeps the engine's logic out of the rest of the
band, which was its reason (runs/pcc4-floorplan.rst). The strip itself is
open to every cell. In the closed layout it holds, beside the two banks'
256 registers and write buffers, 414 other cells of the delay line, 606
repair, hold and clock buffers, 1,330 gates that synthesis left unnamed
and 185 of the engine's registers (22 of them queue registers). In the
first trial with a strip none of the 88 failing paths of the flow
crossed the band, and the closed layout meets setup (below). The floorplan check now holds
read data within ``PCC4_READ_REACH`` (120 um) and write data within
``PCC4_WRITE_REACH`` (600 um) of every memory's pins, and each read-data
pin must carry its register. ``make pcc4-check-floorplan-first-pass``
places the design with the strip closed, as in the first layout, and needs
the check to fail on it::

   check: FAIL  u_delay_line/g_bank[4].u_bank/u_macro: read data 515.3 um to its loads, 61 of 64 pins without a register on the pin, write data 843.1 um from its drivers, at most 120 and 600 um

Sign-off's electrical check, which failed on 68 pins of the first layout
(291.4 fF against 64 fF, and a write-data slew of 0.501 against 0.476 ns
at the typical corner), passes all 19 items on the closed layout.

Setup class
-----------

The first layout's one miss, ``e3_negate_i[22]`` to ``queue[1544]``, read
-0.083 ns on the flow's extraction. Its 24 gates stand within 80 x 120 um
in the engine below the early table, but the last net ran 641 um north
to the register, which the placer had put at (997.9, 1,266.3) um in the
delay-line channel::

   1    0.145    0.470    0.505    7.982 ^ _099475_/X (sg13g2_and2_2)
                 0.473    0.033    8.015 ^ g_engine[0].u_engine/queue[1544]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)

The channel was half empty in that layout, and the placer had spread 454
of the engine's queue registers and about 280 of its derotation and
product registers into it, behind the lower banks and reached only through the central gap.
With the upper banks' read registers in their regions, the channel holds
the delay line's own logic: the closed layout has no queue register in the
channel, ``queue[1544]`` stands at (970.1, 408.2) um, and the path's last
net is 48 um long.

Repair settings were also changed. Area recovery after global routing now
keeps 0.1 ns of setup slack (``PCC_RECOVER_MARGIN``), where the full size
keeps 0.05 ns, because the flow read setup up to 0.12 ns better than
sign-off on the full size (runs/rc-correlation.rst) and the outline has
room for the cells.

Trials
------

Each row is a full run. Setup and hold are the flow's, at the slow
corner, unless sign-off is named. Skew is the layout check's at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - strip of 22.68 um, banks 4 and 5's registers in one region each
     - setup -1.25 ns (a loop-gain register placed 800 um west of the
       multiplier), 63.19%, sign-off: read data up to 253 fF, write data
       slew 1.19 ns
   * - the strip as a region for the registers and write buffers alone
     - clock buffers pushed out of the strip: skew 0.48 ns (clk_core) and
       0.53 ns (scan_clk), global route 7,752 tracks over on 4,270 edges,
       63.21%
   * - the strip under a 35% density limit
     - detailed placement failed (DPL-0036) on the strip's registers
   * - every memory's registers in one region along its pins
     - sign-off: read data up to 166 fF on 4 pins, setup -0.114 ns
   * - regions of eight bits, write buffers not kept
     - sign-off electrical and slack passed; scan_clk skew 0.526 ns,
       62.56%
   * - the same with the write buffers kept
     - sign-off setup +0.253 ns, but hold buffers on bank 4's address and
       write data legalized 200 um away (slew 1.107 ns); 62.37%, under
       the 62.5% floor
   * - the same with recovery at 0.1 ns
     - 62.26%
   * - the same with recovery at 0.1 ns and the strip at 30.24 um
     - closed (below)

Global routing
--------------

The global router counts overflow as tracks demanded beyond the adjusted
capacity of each gcell edge. The adjusted capacity is what remains after
the layer adjustments of ``flow/routing_layers.tcl``, which hold back 65%
of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5 for pin access.
"Short of tracks" counts edges whose demand also exceeds their physical
tracks. The first layout's figure, 3,430 tracks on 1,275 edges with none
short, was therefore an overflow into that reserve only.

The closed layout ends global routing with 429 tracks over the adjusted
capacity on 332 edges and none short of tracks (358 on 256 before the
repairs that follow it), at most 114% of an edge's adjusted capacity, near
the central gap where the lowest banks' read and write wires turn south.
Detailed routing finished with 0 violations. Three further trials did not
reach zero: a placement density of 0.70 (702 tracks), of 0.65 (setup
-1.23 ns at placement), and a band of 100 um (3,242 tracks, the engine's
region squeezed). 100 congestion iterations in place of 30 gave the same
429 tracks. The closed layout's congestion map is
``runs/pcc4-congestion-closed.png``, and its placement
``runs/pcc4-place-closed.png``.

Clock trees
-----------

Two layouts of the first pass at the tree bound of 0.2 ns led the early
table by different amounts, although the flow repeats exactly. They came
from different floorplans. Rebuilt from their commits, the layout of
commit 5947c72 (a 120 um band that held cells) leads the early table by
at most 0.069 ns and that of commit ec00f7e (an 80 um band without cells)
by 0.435 ns at the slow corner. The routed layout of commit 24b8f88 before
its ECO stage is byte for byte that of ec00f7e, so the ECO stage did not
cause the lead. A reading of 0.063 ns for the first layout, taken before
these rebuilds and not kept, was not reproduced to the digit.

Flow against sign-off
---------------------

``make pcc4-correlation`` timed the 20 worst endpoints of each of sign-off's
path reports of the whole run below in the flow's own extraction of the
same layout. Slacks are in ns, and the gap is flow minus sign-off.

.. list-table::
   :header-rows: 1

   * - Check, corner
     - Worst sign-off slack
     - Mean gap
     - Gap range
   * - setup, slow
     - +0.121
     - -0.050
     - -0.089 to +0.016
   * - setup, fast
     - +2.045
     - +0.001
     - -0.050 to +0.041
   * - hold, slow
     - +0.202
     - -0.002
     - -0.048 to +0.069
   * - hold, fast
     - +0.057
     - +0.015
     - -0.015 to +0.048

A few rows of the slow setup table::

   endpoint                                                     group           sign-off      flow     gap
   g_engine[0].u_engine/e1_theta[29]$_DFF_PN0_/D                clk_core           0.121     0.133  +0.012
   g_engine[0].u_engine/start_code[82]$_DFFE_PN0P_/D            clk_core           0.122     0.052  -0.070
   g_engine[0].u_engine/e20_product_high[80]$_DFF_PN0_/RESET_B  asynchronous       0.260     0.277  +0.016

The flow reads setup at most 0.016 ns better than sign-off here, within
the 0.1 ns that repair keeps, and hold at most 0.069 ns better, where the
routed repair keeps 0.03 ns; the worst hold endpoints (write data of banks
4 and 5 at the fast corner) read 0.015 ns worse in the flow.

Whole sign-off
--------------

``make signoff SIGNOFF_RECORD=--record`` ran on commit d35a1ab in the
working build, with the layout above and the cases and testbench patch of
that commit, and took 5,685 s for the three levels with their own checks::

   SIGNOFF PASS pcc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pcc_eco1: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS pcc4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: SIGNOFF PASS at pcc pcc_eco1 pcc4

``sha256sum -c signoff/released-defs.sha256`` confirmed both released DEFs
in the same run, and ``runs/signoff.csv`` holds the three levels' figures
from it. Figures of pcc4: setup +0.121 ns and hold +0.055 ns (shift at the
fast corner), 0 electrical pins over, 0 router and 0 DRC violations, LVS
with 0 opens, 123.5 mW on the workload with a static drop of 0.61%, die
3,971,670 um2 against the goal of at most 3,975,000 um2, coverage 99.73%
of lines and 99.43% of branches, mutants 28 of 30 (93.3%) and 19 of 20 of
control (95%), gate simulation 24 of 24, clock skew 0.209 ns and clock
slew 54 ps at sign-off. Mutant 28 is caught by the seed-9 strobe run with
the loopshift case. Survivors 5, 13 and 92 keep their arguments
(runs/pcc4-first-pass.rst).

Closed layout
-------------

Figures of the closed layout, from ``make pcc4-layout-checks``:

.. list-table::
   :header-rows: 1

   * - Check
     - First layout
     - Closed
   * - placed cells
     - 75,788 (1,285,642 um2)
     - 76,195 (1,282,823 um2)
   * - utilization, 62.5% to 63%
     - 62.76%
     - 62.68%
   * - insertion, slow (clk_core, clk_div4, scan_clk)
     - 2.288, 2.443, 2.649 ns
     - 1.874, 1.944, 2.108 ns
   * - skew, slow (clk_core, clk_div2, clk_div4, scan_clk)
     - 0.196, 0.044, 0.425, 0.436 ns
     - 0.144, 0.102, 0.235, 0.235 ns
   * - table clock lead, slow
     - at most 0.167 ns
     - at most 0.077 ns
   * - sign-off setup and hold, func at the slow corner
     - -0.028 ns, +0.045 ns
     - +0.121 ns, +0.055 ns
   * - sign-off electrical
     - failed on 68 read-data pins and one write-data pin
     - 19 of 19 items

Decks
-----

The two decks that the full size's release ran beyond sign-off were run on
the closed layout's GDS (sha256 6d4a761d... with its dates blanked), with
the commands of ``make pcc4-antenna-strict`` and ``make pcc4-drc-extra``
given by hand beside ``make signoff``, so that no second make touched the
layout's stamps:

.. list-table::
   :header-rows: 1

   * - Deck
     - Result
   * - the strict antenna deck
     - 0 markers, 0 over a ratio of 220, in 1,043 s
   * - the kit's extra DRC rules, 4 jobs
     - 862 rules, 0 markers, in 2,329 s; the memories are black boxes
       and density was not checked, as at full size

CI
--

``bash .ci/run`` on a clean clone of commit f46b1cb with an empty HOME,
alone on the machine, gave 25 passed, 0 failed in 4,400 s with a build
folder of 24 GB. Its pcc4 lane (tests, function checks, flow with own
checks, early sign-off, floorplan checks with the first layout's settings
among the bad inputs, router and slack) passed its six steps in 1,516 s
and rebuilt the closed layout's DEF byte for byte (sha256 aec89cc4...).
CI of commit 952f2fe, beside the hand-off read-back and the release bars,
had given the same verdict in 4,456 s (runs/ci-disk.rst).
