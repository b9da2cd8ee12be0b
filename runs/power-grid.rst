Power grid and IR drop
======================

The IR drop of the frozen layout, 0.15%, was measured with the supplies
ideal at every TopMetal2 pin shape of the block, which hides the drop along
the stripes themselves. The specification also said that Metal5 stripes
cross the core, while ``flow/pdn.tcl`` put Metal5 over the memories only.

Feed points
-----------

``[power] sources`` in the sign-off configuration now lists both ends of
each of the 26 VDD and 26 VSS TopMetal2 stripes, 2 um inside the west and
east die edges, where the chip's grid joins the block
(``scripts/power_sources.py`` writes the lists from the floorplan DEF, and
exits with an error on a layout without such stripes). The integration notes
ask the chip to feed the block there.

.. list-table::
   :header-rows: 1

   * - Layout, feed points
     - Static drop, worst rail
   * - frozen layout, every TopMetal2 pin shape
     - 0.15%
   * - run o11, stripe ends at the die edges
     - 0.92% (11.1 mV), limit 3%

The o11 figure is from ``signoff run --only power,ir,grid`` on that layout
(power 227.26 mW at the workload, grid passed). The final layout's figure
is in the whole sign-off run (runs/signoff-closure.rst).

Metal5 across the core
----------------------

Three placements of core Metal5 stripes (2 um wide, pitch 75.6 um, joined
to TopMetal1) were tried at the floorplan, and the grid generator stopped
on each. It left Metal1 rails unjoined in channels along each stripe, the
first two of them a VSS channel from (30.24, 30.02) to (2991.36, 45.58) um
and a VDD channel from (30.24, 64.04) to (2991.36, 79.60) um, and then
stopped because it could not repair every channel. The grid generator's own
lines are kept among the tools' log excerpts (Global router and grid
generator lines quoted by the run records).

.. list-table::
   :header-rows: 1

   * - Stripe placement
     - Result
   * - middle of a row, VSS half a pitch from VDD
     - 94 channels, VSS
   * - on a VSS rail, VDD ten rows above (a VSS rail)
     - 97 channels, VSS
   * - on a rail of the stripe's own net, VDD nine rows above
     - 97 channels, VSS and VDD, in 15.56 um bands round each stripe

The rails within about two rows of each stripe were left unjoined, whatever
the stripe's net and place. Since the drop is 0.92% without them and the
stripes would take about 6% of Metal5's horizontal tracks over the engine
bands, the core keeps no Metal5 stripes, and the specification's floorplan
section now says so with the derivation. This item of the grid was not
built as first specified.
