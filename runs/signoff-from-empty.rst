Sign-off from an empty build folder
===================================

``make signoff`` is meant to run the whole sign-off from a clean build. In
release 1.0 it stopped at the equivalence step when it ran alone in an
empty build folder. The equivalence tool found no job file
``final.yaml`` and ended with exit 4, and make stopped::

   equiv: proving .../equiv/layout/final.v (final) against rtl/files.f on 8 threads
   make: *** [tools/equiv.mk:115: .../equiv/synth.pass] Error 1

Cause
-----

The stage to prove chose the most advanced database present, and it was a
recursive make variable. Make expands target and prerequisite names when
it reads the makefiles, and recipes only when it runs them. In an empty
folder no layout existed yet, so the targets were named for synth, while
the recipes, expanded after the flow had run, wrote and proved a job for
final. The release 1.0 build passed only because ``make ci`` had built the
layout first, in a make of its own.

Fix
---

The stage is now set once, when make starts, so names and recipes agree.
A new target, ``make own-checks``, builds the layout and runs the layout
checks, the scan and reset checks, and then proves the routed netlist by
naming its stage (``$(MAKE) equiv EQUIV_STAGE=final``) and runs the bad
netlists. ``make signoff`` runs ``own-checks`` and then the sign-off
command. CI's flow step is now ``make own-checks`` from its empty build
folder, so a name that depends on what exists at parse time fails there as
well. The other targets were read for the same fault: ``handoff``,
``handoff-bad``, ``release``, ``picture`` and ``pin-table`` name only
fixed paths, and the tool and library paths that they find by wildcard are
installed files.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time
   * - ``make signoff`` alone, empty folder (rehearsal)
     - ceececc
     - own checks passed (routed netlist proved, exit 0 in 29 s), SIGNOFF
       PASS, 30 passed
     - 52 min
   * - ``make signoff`` alone, empty folder (release 1.1 build)
     - 0c1ecc3
     - own checks passed (routed netlist proved, exit 0 in 26 s; both bad
       netlists rejected), SIGNOFF PASS, 30 passed
     - 46 min
   * - ``bash .ci/run``, clean clone, flow step ``make own-checks``
     - 28b7209
     - 11 passed, 0 failed
     - 41 min

Lines of the rehearsal::

   layout checks: all passed
   scan check: PASS, all 16 chains shift through their layout length
   reset check: PASS, RTL rtl/files.f and netlist build/checks/layout/pcc_final.v
   equiv: proving /var/cache/pcc-reh/equiv/layout/final.v (final) against rtl/files.f on 8 threads
   SIGNOFF PASS pcc: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make handoff``, ``make handoff-bad`` and ``make release`` then ran in
the same folder in the release 1.1 build.
