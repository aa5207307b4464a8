B1: ``make eco_views`` alone builds release 1.0 from its own checkpoint
=======================================================================

The Makefile gave the ECO's final database its starting checkpoint as a
target-specific variable, ``$(ECO_FINAL): export ECO_ODB :=
$(ECO_ODB_SIZE_BINS)``. GNU make passes such a variable on to every
prerequisite that it builds for that target, and release 1.0's final
database is one, through the ECO's patch stage. When make reached release
1.0's finish stage through the ECO first, that stage loaded the ECO's
database instead of its own. ``make views`` and ``make -j 2 views
eco_views`` worked only because they reach it through ``views`` first.
``START_ODB``, ``CLEAR_FILL``, ``ECO_CONES``, ``ECO_NAME``,
``ROUTE_ITERATIONS`` and ``ROUTED_DEF`` of the ECO, and the grade's
``CTS_EXTRA_ARGS``, ``ECO_HOLD_CORNER`` and ``ECO_ODB``, travelled the same
way, although no script of another stage reads them today. The stage digests
saw none of them.

We reproduced the fault on the complete build folder of run T2 with the
Makefile of commit ``7640d06``: ``build/flow/final/`` removed, then ``make
eco_views THREADS=8``. Release 1.0's finish stage ran without error and wrote
release 1.1's database as its own, and the ECO's patch stage failed on it:

.. code-block:: text

   ad53f563ac47f90b200a4697e8cfe43338549c526425c1eec8bbbf3c3bd4c2d7  build/flow/final/bseg.odb
   Error: patch.tcl, 165 invalid command name "NULL"
   make: *** [Makefile:281: build/flow/size_bins/patch/bseg.odb] Error 1

Fix
---

Commit ``bef7748`` puts every such variable on the command line of the stage
that reads it, through a third argument of ``openroad_stage``, so it reaches
that stage's tools alone. The Makefile now sets no target-specific variable.
The values are the strings that each stage saw before when reached through
``make views``, so the databases were expected to come out unchanged.

At ``bef7748``, ``scripts/stage_checkpoints.py`` ran in ``make ci``. It
failed on a target-specific variable that is not private, and it read from dry runs of
make on an empty build folder which checkpoint each finish stage, the ECO's
patch stage and the ECO's load stage name on their command lines, for ``make
eco_views``, for both final databases named as goals, for ``make
verify_size_bins`` and for the grade's ``views``. On the mended Makefile:

.. code-block:: text

   make -n eco_views
   flow/finish.tcl build/dry_run/flow/final: ECO_ODB=build/dry_run/flow/eco/bseg.odb
   flow/finish.tcl build/dry_run/flow/size_bins/final: ECO_ODB=build/dry_run/flow/size_bins/eco/bseg.odb
   eco/size_bins/patch.tcl build/dry_run/flow/size_bins/patch: START_ODB=build/dry_run/flow/final/bseg.odb
   eco/size_bins/load.tcl build/dry_run/flow/size_bins/eco: ROUTED_DEF=build/dry_run/flow/size_bins/corners/bseg.def
   ...
   make -n GRADE=1ghz views
   flow/finish.tcl build/dry_run/1ghz/final: ECO_ODB=build/dry_run/1ghz/swap/bseg.odb
   PASS stage checkpoints: 0 failures

On the Makefile of ``7640d06`` it fails with 23 findings, the 10 exports and
13 stages that name no checkpoint on their command lines. Its self-test
writes a copy of the Makefile in which the ECO's finish target exports
``ECO_ODB`` again and release 1.0's finish reads it through make, and that
copy fails, with the dry run of ``make eco_views`` showing release 1.0's
finish loading ``build/dry_run/flow/size_bins/eco/bseg.odb``. The dry run of
both final databases named as goals passes even on that copy. Without
``-j``, make builds named goals in order and reaches release 1.0's database
through its own goal first, and a dry run does the same, so for that goal
the check rests on its scan for exports.

With commit ``bef7748`` on the same folder, after the faulty run, we removed
``build/flow/final/`` again and ran ``make eco_views THREADS=8``. Release 1.0's
finish stage loaded ``build/flow/eco/bseg.odb`` and wrote ``a4fa8ad7...``
again. The patch stage ran again on it and wrote the same patched database as
before, so the ECO's route and later stages were left as they were, in 2
minutes.

Rebuild
-------

With ``build`` linked to an empty folder, we ran ``make -j 2 eco_views
THREADS=8`` at commit ``bef7748``, with no other goal. It built release 1.0
from synthesis to its final database and the ECO after it in 1 h 28 min. Release 1.0's finish stage ran as

.. code-block:: text

   OUT_DIR=/work/main/build/flow/final ECO_ODB=build/flow/eco/bseg.odb openroad -no_init -exit flow/finish.tcl

and both final databases are the same, byte for byte, as those of runs F11,
F12, X2 and T2:

.. code-block:: text

   a4fa8ad7eb7957f11c4a38b895f8a758c3bc67c2557fbb662b2f2704bb25ccf9  build/flow/final/bseg.odb
   ad53f563ac47f90b200a4697e8cfe43338549c526425c1eec8bbbf3c3bd4c2d7  build/flow/size_bins/final/bseg.odb

``make -j 3 views THREADS=8`` then wrote release 1.0's GDS and views in 75
s, without redoing an earlier stage. The two GDS files differ from run T2's only in
their time stamps, and KLayout's layout comparison finds them equal. No ECO
or metal change was needed, and no script or patch of one became unused.

Sign-off
--------

Both releases were judged side by side on 4 threads each, with
``--record``, beside the own checks (``make -k -j 3 check_floorplan
verify_netlist verify_gds verify_size_bins THREADS=8``, all passing), and
``make scan_en_paths`` followed:

.. code-block:: text

   SIGNOFF PASS bseg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bseg_size_bins: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   flow: PASS scan_en SS setup: ... 0 untimed, worst +2570.6 ps at bank[3].queue.entry[1].word[34]$_DFF_P_/SE
   flow_size_bins: PASS scan_en FF hold: ... 0 untimed, worst +31.4 ps at bank[0].lane.read_data[5]$_DFF_P_/SE

``--record`` left ``runs/signoff.csv`` unchanged, so every figure that it
keeps for the two releases came out as in run T2.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Before (``7640d06``)
     - After (``bef7748``)
   * - ``make eco_views`` alone, empty build folder
     - not run here (release 1.0's finish stage would load the ECO's database before it exists)
     - both final databases, as run T2
   * - ``make eco_views`` after ``build/flow/final/`` is removed
     - release 1.0's final database is release 1.1's (``ad53f563...``)
     - ``a4fa8ad7...``, release 1.0's
   * - Target-specific variables in the Makefile
     - 10
     - 0
   * - Sign-off, release 1.0 / release 1.1
     - PASS, 28 / 29 groups (run T2)
     - PASS, 28 / 29 groups
   * - CI (``.ci/run``, empty ``HOME``)
     - passed at ``f2ccfab``, 16 min 14 s
     - passed at ``bef7748``, 19 min 57 s (``THREADS=2``, beside the rebuild)

What was not run
----------------

The old Makefile was not run on an empty build folder, since that takes
release 1.0's whole flow before the finish stage. The whole ``make signoff`` was not run; its parts for the two
releases were run by hand as above. The 1 GHz grade was not built or
judged, and ``make formal`` was not run again, since no RTL changed. The
check's dry runs show the command lines, not the environment that a stage
inherits, so a variable that a future recipe reads from make without
naming it on the command line is caught only by the scan for
target-specific variables.
