Extra DRC rules
===============

Sign-off runs the kit's main DRC rules on this block, because the extra
rules run on one core and take over an hour at this size, and a release of
over 10,000 cells leaves them out. ``make drc-extra`` runs the drc check
once from a copy of the sign-off configuration with ``extra_rules = true``,
in a folder of its own (``build/signoff/drc-extra``).

It ran on the routed GDS of the release layout (routed DEF sha256
5b896c5d..., GDS checksum with dates blanked 605021bf..., the same as the
release 1.0 build's and the release 1.1 build's, runs/release-1.1.rst).

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Markers
     - Time
   * - sign-off, main rules (release 1.0 build)
     - 590
     - 0
     - 1,874 s
   * - ``make drc-extra``, main and extra rules
     - 862
     - 0
     - 5,459 s with 4 jobs

Lines of the run::

   PASS  drc          3 of 3 items passed, 5459 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

Every part of the extra deck reported ``Number of DRC errors for maximum
rule set: 0``. No marker needed a fix, so the layout is unchanged.

Not run: the metal density rules, which need fill that the block does not
have, and the memories' insides, which the kit's rules take as black boxes.

ECO layout (release 1.2)
------------------------

``make eco1-drc-extra`` runs the same check on the ECO layout's GDS, from a
copy of ``signoff/pcc_eco1.toml`` with ``extra_rules = true``, in
``build/signoff/eco1-drc-extra``. It ran after the release 1.2 build, in
the working build folder on commit 293d773 with no layout stage rerun: the
GDS content checksum with dates blanked was be1a6153..., the ECO layout of
the release build (``runs/release-1.2.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - Markers
     - Time
   * - sign-off, main rules (release 1.2 build, whole run of level
       ``pcc_eco1`` in ``make signoff``)
     - the main deck (its count is not in that run's lines)
     - 0
     - 1,920 s
   * - ``make eco1-drc-extra``, main and extra rules
     - 862
     - 0
     - 5,024 s with 4 jobs, beside a CI run

Lines of the run::

   PASS  drc          3 of 3 items passed, 5024 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked

Each of the six parts of the extra deck reported ``Number of DRC errors
for maximum rule set: 0``. The GDS and the database agreed (0 missing
shapes, 0 differing cells). Not run, as on release 1.1: the density rules
and the memories' insides.
