CI and free disk
================

A CI run (``bash .ci/run`` on a clean clone) of commit b72c7f7 failed after
3,558 s. The first fifteen steps passed. Then ``eco1-own-checks`` failed in
the layout checks, whose extraction for the clock-tree and crossing-skew
scripts stopped with an error, and ``eco1-early`` failed with every item
in error, the sign-off command ending with ``OSError: [Errno 28] No space
left on device``. The disk was full: the build folders of earlier release
builds and CI runs on the same machine (about 80 GB) and the working build
folder (26 GB) had left about 15 GB free, and the clone's build folder
grows beyond that.

Those folders were removed, and the same commit was run again on a clean
clone with an empty HOME, beside ``make eco1-drc-extra`` and ``make
eco1-test`` in the working build:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - CI of b72c7f7, disk full
     - 15 passed, 2 failed
     - 3,558 s
   * - CI of b72c7f7, 94 GB free at the start
     - 17 passed, 0 failed
     - 5,266 s
   * - CI of 346f3ba, with the disk step and the clip case, alone on the
       machine
     - 18 passed, 0 failed; "build folder holds 18 GB, 74 GB left free"
     - 4,410 s
   * - CI of 70fc65a, with the pcc4 lane, alone on the machine but for a
       sign-off run of pcc4's power and drop in its first ten minutes
     - 25 passed, 0 failed; "build folder holds 24 GB, 57 GB left free"
     - 4,567 s
   * - CI of 952f2fe, the closed pcc4 layout, beside pcc4's hand-off
       read-back (four threads), make handoff-bad and pcc4's release bars
     - 25 passed, 0 failed; "build folder holds 24 GB, 50 GB left free";
       the pcc4 lane's six steps passed and its DEF came out byte for byte
       as the working build's (aec89cc4...)
     - 4,456 s
   * - CI of f46b1cb, with pcc4's hand-off and release targets, alone on
       the machine
     - 25 passed, 0 failed; "build folder holds 24 GB, 50 GB left free";
       the pcc4 lane's six steps took 1,516 s, and its DEF came out byte
       for byte as before (aec89cc4...)
     - 4,400 s
   * - CI of 146ce59, with the scan-chain description of the hand-off,
       beside the release 1.3 build's ``make signoff`` (clean clone, empty
       HOME, memory available fell to 5 GB once while both ran)
     - 25 passed, 0 failed; "build folder holds 24 GB, 30 GB left free";
       the pcc4 lane's six steps passed; the clone's routed DEFs read
       sha256 5b896c5d... (release 1.1), 772a24f4... (ECO) and
       aec89cc4... (pcc4)
     - 4,497 s
   * - CI of 74e0ca3, release 1.3 with its records, no other run on the
       machine (the release build's folder stayed on the disk)
     - 25 passed, 0 failed; "build folder holds 24 GB, 18 GB left free";
       the pcc4 lane's six steps took 1,453 s; the routed DEFs read
       5b896c5d..., 772a24f4... and aec89cc4...
     - 4,333 s
   * - CI of 267e5c2, the repaired block at two levels, beside the
       sign-off runs of both levels in the working build
     - 22 passed, 0 failed; "build folder holds 17 GB, 59 GB left free";
       the routed DEFs read 78df6542... (pcc) and 29495738... (pcc4)
     - 4,414 s
   * - CI of cdb823f, with the extra bench, beside the release runs of
       both levels in the working build
     - 23 passed, 0 failed; "build folder holds 18 GB, 45 GB left free";
       the routed DEFs read 78df6542... (pcc) and 29495738... (pcc4)
     - 4,336 s
   * - CI of 092ea44, with the bank comparison of the mutant script, no
       other run on the machine
     - 23 passed, 0 failed; "build folder holds 18 GB, 46 GB left free";
       the routed DEFs read 78df6542... (pcc) and 29495738... (pcc4)
     - 4,624 s
   * - CI of b31eafa, documents and a shift-mode SDC comment changed,
       beside the clean ``make signoff`` of the same commit
     - 23 passed, 0 failed; "build folder holds 18 GB, 54 GB left free";
       the routed DEFs read 78df6542... (pcc) and 29495738... (pcc4)
     - 4,946 s

The clone's build folder, sampled once a minute with ``du`` during the
second run, grew to 17,814 MB and held 17,799 MB at the end. A sample a
minute can miss a short peak of temporary files, so the figure is a lower
bound on the peak.

CI now starts with a step ``disk`` (``scripts/disk_check.sh``), which needs
35 GB free under ``build`` since pcc4 joined it (25 GB before), and ends
the run at once when they are not
there, so that a full disk is reported as such and not as a layout or
sign-off failure an hour later. ``CI_DISK_NEED_GB`` sets another need. The
step was seen to fail::

   $ CI_DISK_NEED_GB=100000 bash scripts/ci.sh
   ci: disk: bash scripts/disk_check.sh build 100000
   ci: disk: FAIL (0 s), last lines of build/ci/disk.log:
       disk: 82 GB free under build, the run needs 100000 GB; FAIL
   ci: not started, the disk is too full for the run
   0 passed, 1 failed

and ``scripts/disk_check.sh`` fails as well on a missing folder and on a
need that is not a whole number. CI's last lines now also give the build
folder's size and the space left.

A whole ``make signoff`` needs more: the release 1.2 build folder held
about 28 GB after ``make release`` (both levels' whole runs, the hand-off
views and their read-back), and each whole sign-off run peaks near 24 GB
of memory.
