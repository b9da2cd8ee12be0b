Hand-off views and their read-back
==================================

Run: ``make handoff`` after ``make signoff`` in the release build, a clean
clone of commit 9477acd with an empty build folder (runs/release-1.0.rst).
The routed DEF has sha256 5b896c5d..., the layout of the sign-off runs
before it. The views, the reports and the read-back logs are in
``build/handoff``; the sign-off run that the manifest names gave SIGNOFF
PASS on the same DEF and GDS.

What each view was read by
--------------------------

.. list-table::
   :header-rows: 1

   * - View
     - Read back by
     - What the read-back checks
   * - ``pcc.v`` with ``pcc_func.sdc`` or ``pcc_shift.sdc`` and
       ``pcc_slow.spef`` or ``pcc_fast.spef``
     - OpenROAD's ``sta`` 3.1.0, one session for each mode and corner
       (``scripts/readback_flat.tcl``), 1.5 to 2 minutes each
     - links, every driver annotated (0 unannotated, 0 partly), worst setup
       and hold slack, mean clock arrivals and 14 port paths in mode func
   * - ``pcc.lef``
     - the layout tool, with the kit's technology and cell LEFs
       (``scripts/readback_view.tcl``)
     - size against the die, one pin for each of the 221 port bits on
       Metal2 to Metal5 at an edge, VDD and VSS as TopMetal2 stripes
       across the block, obstructions over the whole block on every layer,
       the block placed FIRM in a top 40 um larger on each side
   * - ``pcc_slow.lib``, ``pcc_fast.lib``
     - the layout tool, one session for each corner, with the cells' view
       of that corner, linked into ``pcc_top`` (``scripts/handoff_wrapper.py``)
     - the same 14 port paths, with the hand-off SDC's budgets counted from
       the flat session's mean clock arrivals

The GDS is the one that the sign-off run judged (the manifest checks its
checksum against the run's report); the sign-off run read it for DRC and
LVS. The SDC files are read in the flat sessions. The clock reports are
written from the layout checks of the same layout.

Summary (``build/handoff/readback.txt``)
-----------------------------------------

::

   Flat read-back: hand-off netlist, SDC and SPEF in the timer
   mode   corner check      flat  sign-off    diff  worst path (flat)
   func   slow   setup     0.058     0.018  +0.040  g_engine[0].u_engine/e3_negate_i[18]$_DFF_PN0_/Q -> g_engine[0].u_engine/shape_held[71]$_DFFE_PN0P
   func   slow   hold      0.218     0.223  -0.005  u_delay_line/word[18]$_DFFE_PN0P_/Q -> u_delay_line/g_bank[1].u_bank/u_macro/A_DIN[18]
                 timer warnings: 16 x 1010
   func   fast   setup     1.932     1.937  -0.005  scan_in[3] -> u_reset/u_div_sync/rst_n_out$_DFF_PN0_/SCD
   func   fast   hold      0.070     0.075  -0.005  u_delay_line/bank_write$_DFF_PN0_/Q -> u_delay_line/g_bank[1].u_bank/u_macro/A_WEN
                 timer warnings: 16 x 1010
   shift  slow   setup     0.498     0.428  +0.070  rst_n -> g_engine[1].u_engine/rate_state[11]$_DFFE_PN0P_/RESET_B
   shift  slow   hold      0.218     0.223  -0.005  u_delay_line/word[18]$_DFFE_PN0P_/Q -> u_delay_line/g_bank[1].u_bank/u_macro/A_DIN[18]
   shift  fast   setup     4.066     3.978  +0.088  rst_n -> g_engine[1].u_engine/rate_state[11]$_DFFE_PN0P_/RESET_B
   shift  fast   hold      0.070     0.075  -0.005  u_delay_line/bank_write$_DFF_PN0_/Q -> u_delay_line/g_bank[1].u_bank/u_macro/A_WEN
   
   SPEF total capacitance against the sign-off run's extraction
   slow   145783 nets    1617.59 pF, sign-off    1585.08 pF, +2.05%
   fast   145783 nets    1270.97 pF, sign-off    1245.42 pF, +2.05%
   
   View read-back: abstract and Liberty in the layout tool
   slow   pass  size 3021.6 x 2014.4 um, the die of the layout
   slow   pass  supply pin VDD (POWER): 26 TopMetal2 stripes across the block
   slow   pass  supply pin VSS (GROUND): 26 TopMetal2 stripes across the block
   slow   pass  221 signal pins, one for each port bit of the netlist
   slow   pass  obstructions over the whole block on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
   slow   pass  u_pcc placed at 40.0 40.0 to 3061.6 2054.4 um in the top
   slow   127 pins on the south/Metal2 edge
   slow   65 pins on the east/Metal3 edge
   slow   29 pins on the west/Metal3 edge
   fast   pass  size 3021.6 x 2014.4 um, the die of the layout
   fast   pass  supply pin VDD (POWER): 26 TopMetal2 stripes across the block
   fast   pass  supply pin VSS (GROUND): 26 TopMetal2 stripes across the block
   fast   pass  221 signal pins, one for each port bit of the netlist
   fast   pass  obstructions over the whole block on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
   fast   pass  u_pcc placed at 40.0 40.0 to 3061.6 2054.4 um in the top
   fast   127 pins on the south/Metal2 edge
   fast   65 pins on the east/Metal3 edge
   fast   29 pins on the west/Metal3 edge
   
   Port paths: slack flat (netlist and SPEF) and through the view (Liberty), in ns
   corner check  ports            flat     view    diff  flat path
   slow   budgets from the mean clock arrival: clk_core 2.294 ns, hclk 2.471 ns
   slow   setup  haddr[*]        7.782    7.784  +0.002  haddr[7] -> u_regfile/u_ahb_slave/captured_address[7]$_DFFE_PN0P_/D
   slow   setup  hwdata[*]       7.765    7.767  +0.002  hwdata[11] -> u_regfile/u_ahb_slave/request_wdata[11]$_DFFE_PP_/D
   slow   setup  hsel            6.669    6.669  +0.000  hsel -> u_regfile/u_ahb_slave/captured_address[2]$_DFFE_PN0P_/D
   slow   setup  hrdata[*]       7.681    7.636  -0.045  u_regfile/u_ahb_slave/hrdata[17]$_DFFE_PN0P_/Q -> hrdata[17]
   slow   setup  hreadyout       8.376    8.299  -0.077  u_regfile/u_ahb_slave/state[0]$_DFFE_PN0P_/Q -> hreadyout
   slow   setup  phase_west      0.898    0.885  -0.013  u_clkgen/phase_west$_DFF_PN0_/Q -> phase_west
   slow   setup  phase_east      1.383    1.347  -0.036  u_clkgen/phase_east$_DFF_PN0_/Q -> phase_east
   slow   hold   haddr[*]        0.627    0.629  +0.002  haddr[9] -> u_regfile/u_ahb_slave/captured_address[9]$_DFFE_PN0P_/D
   slow   hold   hwdata[*]       0.638    0.640  +0.002  hwdata[26] -> u_regfile/u_ahb_slave/request_wdata[26]$_DFFE_PP_/D
   slow   hold   hsel            0.851    0.812  -0.039  hsel -> u_regfile/u_ahb_slave/captured_address[12]$_DFFE_PN0P_/D
   slow   hold   hrdata[*]       0.861    0.785  -0.076  u_regfile/u_ahb_slave/hrdata[29]$_DFFE_PN0P_/Q -> hrdata[29]
   slow   hold   hreadyout       0.578    0.485  -0.093  u_regfile/u_ahb_slave/data_phase$_DFFE_PN0P_/Q -> hreadyout
   slow   hold   phase_west      1.709    1.685  -0.024  u_clkgen/phase_west$_DFF_PN0_/Q -> phase_west
   slow   hold   phase_east      1.319    1.276  -0.043  u_clkgen/phase_east$_DFF_PN0_/Q -> phase_east
   fast   budgets from the mean clock arrival: clk_core 0.931 ns, hclk 1.014 ns
   fast   setup  haddr[*]        8.768    8.769  +0.001  haddr[7] -> u_regfile/u_ahb_slave/captured_address[7]$_DFFE_PN0P_/D
   fast   setup  hwdata[*]       8.764    8.765  +0.001  hwdata[11] -> u_regfile/u_ahb_slave/request_wdata[11]$_DFFE_PP_/D
   fast   setup  hsel            8.319    8.318  -0.001  hsel -> u_regfile/u_ahb_slave/captured_address[2]$_DFFE_PN0P_/D
   fast   setup  hrdata[*]       8.800    8.777  -0.023  u_regfile/u_ahb_slave/hrdata[17]$_DFFE_PN0P_/Q -> hrdata[17]
   fast   setup  hreadyout       8.995    8.963  -0.032  u_regfile/u_ahb_slave/state[0]$_DFFE_PN0P_/Q -> hreadyout
   fast   setup  phase_west      2.329    2.317  -0.012  u_clkgen/phase_west$_DFF_PN0_/Q -> phase_west
   fast   setup  phase_east      2.469    2.450  -0.019  u_clkgen/phase_east$_DFF_PN0_/Q -> phase_east
   fast   hold   haddr[*]        0.217    0.218  +0.001  haddr[9] -> u_regfile/u_ahb_slave/captured_address[9]$_DFFE_PN0P_/D
   fast   hold   hwdata[*]       0.233    0.234  +0.001  hwdata[26] -> u_regfile/u_ahb_slave/request_wdata[26]$_DFFE_PP_/D
   fast   hold   hsel            0.315    0.300  -0.015  hsel -> u_regfile/u_ahb_slave/captured_address[12]$_DFFE_PN0P_/D
   fast   hold   hrdata[*]       0.284    0.251  -0.033  u_regfile/u_ahb_slave/hrdata[29]$_DFFE_PN0P_/Q -> hrdata[29]
   fast   hold   hreadyout       0.197    0.159  -0.038  u_regfile/u_ahb_slave/data_phase$_DFFE_PN0P_/Q -> hreadyout
   fast   hold   phase_west      0.544    0.528  -0.016  u_clkgen/phase_west$_DFF_PN0_/Q -> phase_west
   fast   hold   phase_east      0.433    0.412  -0.021  u_clkgen/phase_east$_DFF_PN0_/Q -> phase_east
   
   read-back: all views read back; port paths through the view between 0.1 ns below and 0.01 ns above flat timing

Findings
--------

- The flat read-back is within 0.09 ns of sign-off at every mode and
  corner. It reads setup up to 0.088 ns better than sign-off and hold
  0.005 ns worse. The hand-off SPEF is the flow's extraction, whose total
  capacitance is 2.05% above sign-off's own extraction of the same layout.
  Sign-off's worst setup path, a reset recovery path at +0.018 ns, is not
  the flat read-back's worst (+0.058 ns on a clk_core path).
- The 16 timer warnings in mode func (code 1010) say that clk_core
  (6.45 ns) and hclk (20 ns) have no common period. Every path between them
  is bounded by ``set_max_delay -ignore_clock_latency`` with no hold check,
  so no check depends on a common period.
- Through the timing views, input paths agree with flat timing within
  0.002 ns. Output paths read 0.013 to 0.093 ns worse at the slow corner
  and 0.012 to 0.038 ns worse at the fast corner. The cause of the output
  spread was not traced; the views err on the safe side.
- The first comparison derated the view's arcs in the top as well, and
  output paths then read 0.13 ns worse at the slow corner. The views were
  written with the block's 5% derates set, and without a derate in the top
  they match flat timing as above, so the integration notes say to give
  the instance none.
- The same first comparison placed the budgets at the mean clock arrival,
  not derated, and every input path read 0.05 times the mean arrival
  (0.124 ns at slow) better through the view. In the flat block a budget
  counts from a reference register's clock arrival, which the timer derates
  like any clock path. The read-back derates the mean arrival in the same
  way.
- Ports on the divided clocks (``fe_*``, ``mod_*``, ``res_*``, ``dsp_*``)
  were not compared: the views have no divided clock.

Bad inputs
----------

``make handoff-bad`` in the same build spoiled one input in each of four
ways, and each check rejected its input::

   handoff bad input optimistic-view: rejected as expected (outside the tolerance)
   handoff bad input unannotated: rejected as expected (12 unannotated drivers)
   handoff bad input lost-pin: rejected as expected (signal pins for)
   handoff bad input other-layout: rejected as expected (judged another layout)
   handoff bad inputs: all rejected

Manifest
--------

``build/handoff/MANIFEST.txt`` names commit 9477acd, the DEF's sha256
5b896c5d..., the sign-off run (signoff 1.6d, verdict PASS, on this layout)
and, for each of the 12 files, its size, checksum and producing step. Its
steps name the layout tool, so the release build's copy is kept with the
tools (``tools/logs/release-1.0-manifest.txt``). The checksums of the
views:

.. list-table::
   :header-rows: 1

   * - File
     - sha256 (first 16 digits)
   * - ``pcc.gds``
     - b8d7348c55408207
   * - ``pcc.lef``
     - 57cd3ea65b3deffe
   * - ``pcc.v``
     - 57561602d4ccb23c
   * - ``pcc_slow.lib``
     - 5cf43e3ea3fdc68d
   * - ``pcc_fast.lib``
     - f30c3b8cb812a23c
   * - ``pcc_slow.spef``
     - de77908da365a156
   * - ``pcc_fast.spef``
     - 600cbb0175b85904
   * - ``pcc_func.sdc``
     - de6b0536d2b44bf3
   * - ``pcc_shift.sdc``
     - 23414c98280a7de6
   * - ``pcc_clock_tree.rpt``
     - e3caaffd1b9dcd8f
   * - ``pcc_crossing_skew.rpt``
     - 8f360ed161d9dc7a
   * - ``readback.txt``
     - 33a0076250b4dbe2

Release 1.1: self-contained SDCs, shift views and divided-clock ports
=====================================================================

Run: ``make handoff`` and ``make handoff-bad`` with the scripts of release
1.1 on the same layout (DEF sha256 5b896c5d...), in a folder of their own,
with the flow's stamp held old so that no flow stage ran. The figures
below come from that run's ``readback.txt``.

Self-contained SDCs
-------------------

The hand-off SDCs of release 1.0 sourced the sign-off command's
port-budget helper, which a chip team does not have. Release 1.1 hands off
one SDC for each mode and corner (``pcc_func_slow.sdc`` and so on),
generated by ``scripts/handoff_sdc.tcl``. The generator reads the block's
own constraints on the hand-off netlist and SPEF in ``sta``, records every
port delay with the reference register that the helper picks, and copies
the constraints command by command with each budget turned into a number
against its clock. It writes ``set_propagated_clock`` where the helper was
sourced, since the helper sets it. The numbers follow the way the timer
counts a budget from a reference register, which was read from its path
reports:

- an input delay counts from the register's late arrival for ``-max``
  and its early arrival for ``-min``;
- an output delay does the same, the late arrival for setup and the early
  one for hold (for hclk at slow, 2.5948 and 2.3472 ns);
- for an output on clk_div2 or clk_div4, the part up to the divider gate
  is taken from the other side and the timer removes the pessimism of that
  part again. A first version that ignored this read ``res_*`` 0.080 ns
  and ``dsp_*`` 0.128 ns better than the source at slow.

Every delay carries ``-source_latency_included``, because the arrivals run
from the block's clock pins. The flat read-back times the netlist twice
for each mode and corner, with the hand-off SDC and with its source, and
compares the worst setup and hold slack, every port group and the worst
slack of every port bit (396 bits in func, 428 in shift). The largest
difference was 0.0001 ns in every set, against a bound of 0.001 ns::

   mode   corner compared largest diff  where
   func   slow        424      -0.0001  bit setup res_i[9] (396 port bits, worst slacks and port groups)
   func   fast        424      -0.0001  group setup fe_q[*] (396 port bits, worst slacks and port groups)
   shift  slow        444      +0.0001  bit hold dsp_i[0] (428 port bits, worst slacks and port groups)
   shift  fast        444      -0.0001  bit setup scan_out[13] (428 port bits, worst slacks and port groups)

The worst setup and hold slacks of the flat read-back did not change from
release 1.0 (table above).

Cause of the output pessimism
-----------------------------

Through the release 1.0 views, output paths read up to 0.093 ns worse than
flat timing. Two errors of the read-back's top, in opposite directions,
made up that figure. For ``hreadyout`` hold at slow:

.. list-table::
   :header-rows: 1

   * - Path, ns
     - Flat
     - View, release 1.0 top
   * - data arrival at ``hreadyout``
     - 2.9749
     - 3.1294
   * - required time
     - 2.3972
     - 2.6447
   * - slack
     - 0.5777
     - 0.4847

- The views' clock-to-output arcs hold the block's delays without the 5%
  derate: the late arc of ``hreadyout`` is 3.4359 ns where flat timing
  has 3.6048 ns, and the early arc 3.1165 ns against 2.9624 ns. The setup
  and hold arcs of the inputs do hold the derated delays (``haddr[9]``
  hold: 1.6636 ns in the view, 1.6635 ns from the flat path). Without a
  derate in the top, outputs therefore read about 5% of their
  clock-to-output delay optimistic.
- The top counted the output budgets from the mean arrival derated the
  other way round (early for setup, late for hold), while the timer counts
  them from the reference register's arrival on the same side. For hclk
  at slow that made the required time 0.247 ns tighter.

Release 1.1 derates the top like flat timing (the SDC's
``set_timing_derate`` lines are read into it, and a cell-delay derate does
not change the views' setup and hold arcs) and takes the budgets from the
hand-off SDC. The output paths of release 1.0 now read within 0.0034 ns of
flat timing at slow and 0.0006 ns at fast, and the inputs are as before.
Release 1.0's advice to give the instance no derate did not hold: it was
drawn with the second error still in the top.

Divided-clock ports
-------------------

Every arc of the ports on clk_div2 and clk_div4 goes to the view's
clk_core pin. The read-back's top creates both clocks on its clk_core port
with the SDC's edges and keeps for each port group the clocks that launch
or capture it in the block (integration notes, section Using the views).
Read so, the release 1.0 way of writing the views, with the divided clocks
defined, gave a ``dsp_valid`` arc that holds only the clk_div2 register's
path. The worst flat path to ``dsp_*`` comes from the clk_div4 reset
synchronizer, so ``dsp_*`` setup read 0.723 ns optimistic at slow
(3.9209 ns flat, 4.6438 ns view). The views are now written with clk_core
alone, the divided registers timed through their gates, which gives the
same arcs elsewhere and 3.8624 ns for ``dsp_*``.

Read-back of the views
----------------------

View against flat slack, by port group (ns; a negative figure is the view
being pessimistic). Release 1.0 compared only the hclk and clk_core groups
of mode func.

.. list-table::
   :header-rows: 1

   * - Set
     - Groups
     - Release 1.0
     - Release 1.1, setup
     - Release 1.1, hold
   * - func slow
     - AHB and phase (7)
     - +0.002 to -0.093
     - +0.0003 to -0.0034
     - +0.0003 to -0.0401 (hsel)
   * - func slow
     - fe, mod, res, dsp (6)
     - not compared
     - -0.0585 to -0.1019 (fe_q)
     - -0.0294 to -0.1294 (dsp)
   * - func fast
     - AHB and phase (7)
     - +0.001 to -0.038
     - +0.0005 to -0.0016
     - +0.0005 to -0.0161 (hsel)
   * - func fast
     - fe, mod, res, dsp (6)
     - not compared
     - -0.0241 to -0.0495
     - +0.0149 (fe_strobe) to -0.0539
   * - shift slow
     - scan, AHB, phase, res, dsp (7)
     - no view
     - -0.0012 to -0.0060
     - +0.0348 (scan_in) to -0.0012
   * - shift fast
     - scan, AHB, phase, res, dsp (7)
     - no view
     - -0.0001 to -0.0014
     - +0.0200 (scan_in) to +0.0002

Six groups lie outside the tolerance (0.01 ns better to 0.1 ns worse) and
stay in as listed misses, each with a bound (``tests/handoff/view_misses.txt``):

- ``fe_q`` setup (-0.102) and ``dsp_*`` hold (-0.129) at slow. Flat timing
  removes the pessimism of the clock path that launch and capture share up
  to the divider gate (0.080 ns for clk_div4, 0.128 ns for clk_div2, shown
  as crpr in ``readback.txt``), and the top has no such path.
- ``fe_strobe`` hold (+0.015) and ``mod_*`` hold (+0.011) at fast, and
  ``scan_in`` hold in shift (+0.035 slow, +0.020 fast). These inputs have
  long nets inside the block (0.10 to 0.17 pF at the pin). The top drives
  the view's pin as one lumped load and flat timing drives the extracted
  net, and the driving cell's delay came out shorter in the top (0.1698
  against 0.1966 ns on ``scan_in[10]`` at slow, 0.0451 against 0.0552 ns
  on ``mod_q`` at fast). The rest of those differences was not traced.
  The views read these holds optimistic, so a chip must keep that margin on
  them.

The hold of ``hsel`` reads 0.040 ns worse through the view at slow, as in
release 1.0; its cause was not traced.

Bad inputs
~~~~~~~~~~

``make handoff-bad`` spoiled five inputs, the last a hand-off SDC whose
AHB input budget is 0.05 ns over its source's, timed flat again::

   handoff bad input optimistic-view: rejected as expected (outside the tolerance)
   handoff bad input unannotated: rejected as expected (12 unannotated drivers)
   handoff bad input lost-pin: rejected as expected (signal pins for)
   handoff bad input other-layout: rejected as expected (judged another layout)
   handoff bad input sdc-budget: rejected as expected (from the source constraints)
   handoff bad inputs: all rejected

What failed or was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~

The manifest step stopped: the GDS in the build folder (sha256
c3f64349...) is not the one that the sign-off run judged (4210ee4c...),
although the DEF is. The GDS was written again after the sign-off run, and
this run neither wrote it nor ran sign-off again, so no manifest was
written and the views' checksums are not recorded here. ``make handoff``
from an empty build after ``make signoff`` was not run.

Release 1.1 build
~~~~~~~~~~~~~~~~~

In the release 1.1 build (clean clone of 0c1ecc3, runs/release-1.1.rst),
``make handoff`` ran after ``make signoff`` alone from an empty build
folder, took 1,635 s, and wrote the manifest: the sign-off run judged the
same DEF and GDS. Its read-back gave the figures of the table above, with
the same six listed misses, and ``make handoff-bad`` rejected all five
bad inputs in 145 s. The manifest names commit 0c1ecc3 and DEF sha256
5b896c5d....

Release 1.2: views of the ECO layout
------------------------------------

``make handoff`` now writes every view from the layout of ECO 1 (DEF
sha256 772a24f4...), with the read-back against the whole sign-off run of
level ``pcc_eco1``. In the working build it read every view back: the
abstract has 221 signal pins and the die of the layout, the hand-off SDCs
agree with their source within 0.0001 ns on every port bit, and the SPEF
holds 2.05% more capacitance than sign-off's extraction, as in release
1.1. The six listed misses, measured again on the ECO layout:

.. list-table::
   :header-rows: 1

   * - Set, check, ports
     - View less flat (ns), release 1.2
     - Release 1.1
   * - func slow, setup, ``fe_q[*]``
     - -0.1018
     - -0.102
   * - func slow, hold, ``dsp_*``
     - -0.1294
     - -0.129
   * - func fast, hold, ``fe_strobe``
     - +0.0147
     - +0.015
   * - func fast, hold, ``mod_*``
     - +0.0112
     - +0.011
   * - shift slow, hold, ``scan_in[*]``
     - +0.0348
     - +0.035
   * - shift fast, hold, ``scan_in[*]``
     - +0.0200
     - +0.020

Every other port group lies within the read-back's tolerance. Against the
same flat read-back of release 1.1's layout (``make port-timing-change``,
which writes release 1.1's flat logs in ``build/handoff-released``), only
``res_*`` moved by more than 0.016 ns: its setup slack fell by 0.549 ns at
slow and 0.175 ns at fast (to +10.470 and +12.404 ns in func), and its hold
slack rose by 0.369 and 0.153 ns. The full-scale detector loads the east
output registers and the net behind the ``res_valid`` port.

The first manifest of this hand-off stopped: the manifest matched the
sign-off run's inputs by file name, and level ``pcc_eco1`` reads two files
named ``pcc_final.def`` (its layout and release 1.1's, the start of its
frozen check). The script now matches them by real path. Four views left
over from an older hand-off in the working build's folder then stopped it
once more as files without a step, and were removed; a clean build does
not have them.

Release 1.3: scan-chain description
-----------------------------------

Release 1.3 hands off the same views of the ECO layout, with one file
added: ``pcc_scan_chains.txt``, each chain's scan-in and scan-out port,
length, shift clock and func clock with their edges, and end flops.
``scripts/scan_chains.py --describe`` traces the chains in ``pcc.v``, takes
each flop's clock from ``sta`` with ``pcc_func_slow.sdc`` and
``pcc_shift_slow.sdc`` (``scripts/scan_clocks.tcl``; a generated clock is
taken before its master, which reaches the same 2,900 divided-clock
registers), and fails unless every flop has one clock in each mode, every
chain shifts on the rising edge of scan_clk alone, and every chain's
length and end flops equal those of the scan check of the same layout. In
the release 1.3 build (commit 146ce59, runs/release-1.3.rst) it passed;
without end flops the file reads::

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

``make handoff-bad`` spoils the scan check's table with chain 5 one flop
longer, and the description's check rejected it ("the scan check
shifted") at both levels in the same build. The manifest lists the file
with its step. The other views, the read-back with its six listed misses
and the manifest's checks are as for release 1.2 above, on the same
layout (DEF sha256 772a24f4...).
