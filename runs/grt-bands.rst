Global route: south band and delay-line channel
===============================================

The first global route of the enlarged outline had a south band of 160 um
under engine 1's tables and a delay-line channel of 100 um. It met setup
(+0.14 ns) and hold (0.1 ns margin at both corners) after repair, but left
overflow against the adjusted capacity: 387 gcell edges over it by 499
tracks in all, each with free tracks, and the tightest area, (1166.4, 417.6)
to (1195.2, 446.4) um, at 105% of what detailed routing can fill. The
global router's own lines are kept among the tools' log excerpts
(Global router and grid generator lines quoted by the run records).

Sorting the congestion report by floorplan band gave two places:

- 213 vertical edges (298 tracks) in the two gaps beside engine 1's tables.
  Their nets were mostly the table words ``early_word``, ``prompt_word`` and
  ``late_word``. The south band holds little (the AHB slave, resets and
  clock roots), so placement had filled it with 791 of engine 1's registers
  and about 2,900 gates, and their words crossed the table row through the
  100 um gaps.
- 99 horizontal edges (175 tracks) in the middle of the delay-line channel,
  on the banks' read data and the packer's word.

The south band went to 80 um and the channel to 140 um. The die is
unchanged, so the engine bands gained 40 um. Placement then left engine 1
above its tables, and the overflow fell to six single-track edges, all at
gap mouths and in the channel, each with free tracks in the gcell.

.. list-table::
   :header-rows: 1

   * - Figure (global route)
     - South band 160 um, channel 100 um
     - South band 80 um, channel 140 um
   * - overflow against adjusted capacity
     - 499 tracks on 387 edges
     - 6 tracks on 6 edges
   * - tightest area
     - 105%
     - 98%
   * - worst setup slack
     - +0.14 ns
     - +0.37 ns
   * - TNS
     - 0
     - 0
   * - hold
     - met with 0.1 ns margin
     - met with 0.1 ns margin
   * - design area (cells and macros)
     - 3,546,756 um2
     - 3,568,503 um2

``congestion-before.png`` and ``congestion-after.png`` show the congestion
map of each placement, routed again by OpenROAD's global router with the
flow's layers and adjustments. The remaining six edges were passed to
detailed routing, since the router reports free tracks in each. The RTL
changed between the two runs, so part of the change in slack is the RTL's.
