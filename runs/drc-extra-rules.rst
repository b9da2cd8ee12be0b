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
