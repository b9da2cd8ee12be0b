First synthesis and the finger count
====================================

The planned size is about 100,000 instances, and FINGERS is chosen at the
first synthesis from 4, 8 and 12 to come nearest to it. The whole RTL was
synthesized at the slow corner with the project's synthesis script
(registers kept by name, instantiated clock gates and muxes kept), once for
each size, on the RTL of commit 18bc807. The register and area figures at four
fingers come from a run on the RTL shortly before that commit.

.. list-table::
   :header-rows: 1

   * - FINGERS
     - Cells
     - Registers
     - Area (mm2, macros included)
     - Run
   * - 4
     - 62,159
     - 10,285 (earlier RTL)
     - 2.038 (earlier RTL)
     - ``make synth FINGERS=4``
   * - 8
     - 120,607
     - 19,295
     - 3.094
     - ``make synth``
   * - 12
     - 179,944
     - not recorded
     - not recorded
     - ``make synth FINGERS=12``

Eight fingers give 120,607 cells, 20% over the plan, and four give 62,159,
38% under it, so FINGERS stays at 8. The count is within the ceiling of
200,000 cells in the limits. Twelve fingers would exceed the 150,000 cells
that sign-off fits on this machine at 130 nm.

The cell area at eight fingers is 1.890 mm2 (3.094 mm2 less 1.204 mm2 of
macros), against 1.8 mm2 in the plan. Placement adds scan flops and repair
buffers and gave 2.288 mm2 of cells, 72.8% of the planned 4.796 mm2 core. The
outline is therefore enlarged (see the floorplan section of the
specification).

The two engines take most of the area. Each has about 51,000 cells, with its
largest register groups in the replica queue (1,512 flops), the pending and
active finger settings (1,128) and the correlation accumulators (720).
