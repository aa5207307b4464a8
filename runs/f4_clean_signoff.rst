F4: make signoff from an empty build folder
===========================================

Run F4 is ``make signoff THREADS=8`` in an empty ``build/flow``, started at
commit ``e43695c``. Make read each stage's scripts when it reached the stage,
so the ECO stage ran with ``flow/eco.tcl`` of commit ``238a4b5``, committed
while the run was routing. Every script that F4 used is therefore the one of
run F3, and F4 reproduced F3 exactly: its final netlist is byte for byte the
netlist of F3, and its sign-off figures equal F3's to the last digit. Synthesis
to GDS and the views took about 70 minutes on 8 threads, the sign-off run
another 25.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bseg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Here the record was compared against the row that F3 wrote, and every figure
was within its bar (setup +21.9 ps, hold +8.3 ps, 49,856 placed cells, 83.9 mW,
387,437 um of wire).

The project's checks did not run on F4's database. By the time the sign-off
run ended, the stitch change of commit ``889c98a`` was in, so the second make
of the target found the placement stage's inputs changed and began to place
the design again. That rebuild was stopped. Since F4's netlist equals F3's,
F3's results stand for it: scan shift, SLVT share, floorplan and scan targets,
grid tracks and the GDS layer audit pass, and the four-state reset check fails
on ``scan_out[4]``.
