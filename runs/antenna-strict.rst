Strict antenna check
====================

Sign-off's antenna check reads the ratios that the flow's own check sees,
and the kit's antenna deck credits a gate with a diode that only a higher
metal joins to it. Neither would show a long wire on a gate that the
routing joins to its driver only above the layer that charges it. The
strict deck is a run-time copy of the kit's deck that credits no diode and
takes the ratio layer by layer, and it reads the memories' own gates from
their layouts. ``make antenna-strict`` runs it on the routed GDS and fails
on any ratio over 220 (the limit is 200, and a ratio up to 220 may stand
with its figure listed).

Memory inputs
-------------

The acceptance review of release 1.0 expected the memories' LEF to give
their input pins no antenna values. The views of this kit do give them:
every input pin has ``ANTENNAGATEAREA`` (284 of 284 on the 512x64 memory,
278 of 278 on the 64x64 one, counted in the installed LEF files). The
flow's antenna repair therefore sees a long net into a memory pin, and
the routed layout carries 31 diodes from that repair.

Release layout
--------------

The deck ran on the release 1.0 GDS, from the layout of flow commit
acf918b (routed DEF sha256 5b896c5d...). The GDS's checksum with its
dates blanked (``scripts/gds_checksum.py``) is 605021bf..., the same for
the release build and for this run's copy.

.. list-table::
   :header-rows: 1

   * - Input
     - Markers
     - Worst ratio
     - Time
   * - release 1.0 GDS
     - 0
     - none over 200
     - 2,425 s on one core
   * - bad case (``make antenna-strict-bad``)
     - 24, at both places
     - 1,656 (inverter), 562 (memory pin)
     - 10 s

The bad case is a small layout from the kit's cells: an inverter whose
input carries a 10 x 40 um Metal2 plate and a 64x64 memory whose
``A_ADDR[0]`` carries a 400 um Metal2 wire. The deck flags both, the
memory's marker lying on its own gate inside the macro, so it reads the
memories' transistors and is not passed by an empty gate layer.
Lines of the report on the release GDS::

   antenna markers: 0 in all, 0 over a ratio of 220
   antenna markers: PASS

No protection was added, because the deck found nothing to protect, and
the layout is unchanged.

Release 1.1
-----------

``make antenna-strict`` ran again with the sources of release 1.1
(commit 0c1ecc3, later commits touch documents only). It was started
beside the release build but, by a slip in the command, in the working
checkout rather than in the release build's clone. There the flow first
rebuilt the layout from the changed RTL, which gave the same routed DEF
(sha256 5b896c5d...) and a GDS whose checksum with its dates blanked,
605021bf..., is that of the release 1.1 build's GDS. So the deck read the
release 1.1 layout.

.. list-table::
   :header-rows: 1

   * - Input
     - Markers
     - Time
   * - release 1.1 GDS content (605021bf...)
     - 0
     - 2,669 s for the deck, 2,919 s with the flow's rebuild

Lines of the run::

   antenna: deck ran 2669 s
   antenna markers: 0 in all, 0 over a ratio of 220
   antenna markers: PASS

Release 1.2: the ECO layout
---------------------------

``make eco1-antenna-strict`` ran the same strict deck on the GDS of the ECO
layout in the working build (content checksum be1a6153... with the dates
blanked, the GDS of release 1.2): 0 markers, 0 over a ratio of 220, after
2,967 s on one core. The ECO's longest new nets, from the residual
registers to the detector and from the decode to the target registers,
therefore need no protection.
