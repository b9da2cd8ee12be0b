pcc4 hand-off views
===================

``make pcc4-handoff`` wrote the views of the closed pcc4 layout (DEF sha256
aec89cc4...) into ``build/pcc4/handoff`` with the released level's recipes,
read them back, and wrote the manifest against the pcc4 run of ``make
signoff`` on commit d35a1ab (SIGNOFF PASS, on this layout). It took 728 s on
four threads beside CI, and stopped once on the three misses below until
they were listed in ``tests/handoff/pcc4_view_misses.txt``.

Read-back
---------

The flat sessions time the hand-off netlist with the hand-off SDC and the
flow's extraction. Against sign-off's own extraction they read:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Flat
     - Sign-off
   * - func, slow, setup
     - +0.052
     - +0.121
   * - func, fast, hold
     - +0.035
     - +0.057
   * - shift, fast, hold
     - +0.035
     - +0.055

The flow's extraction has 1.82% more wire capacitance than sign-off's at
both corners, and the worst setup path, ``start_code[82]``, reads 0.070 ns
worse in it, as in runs/pcc4-closure.rst. Every hand-off SDC times every
port bit within 0.0001 ns of the constraints it came from. The abstract is
the die (2,440.8 x 1,627.2 um) with 221 signal pins for the 221 port bits
(29 west, 65 east, 127 south), 21 TopMetal2 stripes of each supply and
obstructions on every layer.

Through the timing views every port group reads within 0.01 ns better and
0.1 ns worse than flat timing, except hold at the fast corner on three
input groups, which read 0.013 ns better::

   func fast   hold   fe_i[*]        0.1120  0.0000   0.1250 +0.0130  fe_i[3] -> u_sample_port/sample_i[3]$_DFF_PN0_/D
   func fast   hold   fe_q[*]        0.1101  0.0000   0.1236 +0.0135  fe_q[5] -> u_sample_port/sample_q[5]$_DFF_PN0_/D
   func fast   hold   fe_strobe      0.3422  0.0000   0.3554 +0.0132  fe_strobe -> u_clkgen/strobe_sample$_DFF_PN0_/D

Their input buffers stand by the sample port and the clock generator, 830
to 1,090 um from the pins, on nets of 0.13 to 0.15 pF, and the view's top
drives that load lumped. At full size ``fe_strobe`` and ``mod_*`` have the
same miss. ``fe_i`` and ``fe_q`` are new here because their input buffers
stand 1,070 to 1,090 um inside the block, by the sample port. The three
groups are listed with a bound of 0.020 ns. The full
size's divided-clock misses (``fe_q`` setup, ``dsp_*`` hold) do not appear.

Bad inputs
----------

``make handoff-bad`` runs each level's bad inputs, and each now includes
the other level's abstract, which the view read-back must reject on the
die's size. Both levels rejected all six::

   handoff bad input other-level: rejected as expected (the layout's die is)
   handoff bad inputs: all rejected

Release bars
------------

``make pcc4-release`` ran ``signoff run signoff/pcc4.toml --release`` on
the same layout in the working build, in 1,090 s::

   SIGNOFF PASS pcc4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report has ``release`` true and nothing not run. The record check
compared the run's figures with those that ``make signoff`` wrote into
``runs/signoff.csv`` and passed.

The same release run in the release 1.3 build is in runs/release-1.3.rst.

Release 1.3 build
-----------------

In the release 1.3 build (clean clone of commit 146ce59, runs/release-1.3.rst),
``make handoff`` wrote the views of the same layout (DEF sha256
aec89cc4...) into ``build/pcc4/handoff`` against the pcc4 run of ``make
signoff`` there, read them back with the same three misses (``read-back:
all views read back; ...; 3 listed misses aside``), and wrote the
manifest naming commit 146ce59 with no uncommitted change. ``make
handoff-bad`` rejected all seven bad inputs of pcc4, among them the
released level's abstract and a scan check's table with chain 5 one flop
longer.

The views now include ``pcc_scan_chains.txt`` (see runs/handoff.rst,
section Release 1.3, for how it is written and checked). For pcc4 it reads,
without end flops::

   0   scan_in[0]   scan_out[0]   114  scan_clk/rise:114  hclk/rise:114
   1   scan_in[1]   scan_out[1]   567  scan_clk/rise:567  clk_div2/rise:567
   2   scan_in[2]   scan_out[2]   568  scan_clk/rise:568  clk_div2/rise:568
   3   scan_in[3]   scan_out[3]   709  scan_clk/rise:709  clk_div4/rise:709
   4   scan_in[4]   scan_out[4]   742  scan_clk/rise:742  clk_core/rise:742
   5   scan_in[5]   scan_out[5]   742  scan_clk/rise:742  clk_core/rise:742
   6   scan_in[6]   scan_out[6]   742  scan_clk/rise:742  clk_core/rise:742
   7   scan_in[7]   scan_out[7]   743  scan_clk/rise:743  clk_core/rise:743
   8   scan_in[8]   scan_out[8]   742  scan_clk/rise:742  clk_core/rise:742
   9   scan_in[9]   scan_out[9]   742  scan_clk/rise:742  clk_core/rise:742
   10  scan_in[10]  scan_out[10]  742  scan_clk/rise:742  clk_core/rise:742
   11  scan_in[11]  scan_out[11]  743  scan_clk/rise:743  clk_core/rise:743
   12  scan_in[12]  scan_out[12]  742  scan_clk/rise:742  clk_core/rise:742
   13  scan_in[13]  scan_out[13]  742  scan_clk/rise:742  clk_core/rise:742
   14  scan_in[14]  scan_out[14]  742  scan_clk/rise:742  clk_core/rise:742
   15  scan_in[15]  scan_out[15]  743  scan_clk/rise:743  clk_core/rise:743

